# Enid-CHE hand-off views

VIEWS_DIR := build/views
VIEWS_CHECK_DIR := build/views_check
VIEW_CORNERS := slow fast
view_library_slow := slow_1p08V_125C
view_library_fast := fast_1p32V_m40C
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(view_library_$(corner)).lib)

.PHONY: views check-views check-views-timing check-views-selftest

# The views take the final layout as it stands. They list no file that make knows how to build, so that a
# changed flow script never starts the layout again from here: make finish or make eco-patch does that.
VIEW_LAYOUT := $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final_slow.spef \
  $(LAYOUT_DIR)/final_fast.spef

views: $(VIEW_LIBERTY)
	@for file in $(VIEW_LAYOUT); do test -s $$file || { echo "views: $$file is missing, build the layout first"; exit 1; }; done
	cp $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds
	cp $(LAYOUT_DIR)/final.v $(VIEWS_DIR)/$(TOP).v
	cp $(LAYOUT_DIR)/final_slow.spef $(VIEWS_DIR)/$(TOP)_slow.spef
	cp $(LAYOUT_DIR)/final_fast.spef $(VIEWS_DIR)/$(TOP)_fast.spef
	$(foreach grade,$(GRADES),cp $(grade_sdc_$(grade)) $(VIEWS_DIR)/$(grade_level_$(grade))_func.sdc;)
	cp constraints/shift.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc
	@ls -l $(VIEWS_DIR)
	@$(MAKE) --no-print-directory check-views

# The functional constraints of each grade are views of their own (LEVEL_func.sdc); the layout, the timing views
# and the rest are the same for both grades.
VIEW_SDCS = $(foreach grade,$(GRADES),$(VIEWS_DIR)/$(grade_level_$(grade))_func.sdc) $(VIEWS_DIR)/$(TOP)_shift.sdc

# constraints of the timing views: the layout's functional mode without its port drivers; a model's arcs do not
# depend on the clock periods, so one model serves both grades
$(VIEWS_DIR)/timing_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	@grep -q '^set_driving_cell' $< || { echo "views: $< has no set_driving_cell line to leave out"; exit 1; }
	grep -v '^set_driving_cell' $< > $@

# one timing view a corner, each in a session of its own, the abstract beside the slow one
view_corner = $(firstword $(subst _, ,$*))
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/timing_model.sdc flow/views.tcl flow/settings.tcl $(LAYOUT_DIR)/final.odb \
  $(LAYOUT_DIR)/final_slow.spef $(LAYOUT_DIR)/final_fast.spef
	@rm -f $@
	VIEW_CORNER=$(view_corner) VIEW_LIBRARY=$* VIEW_SDC=$< VIEW_SPEF=$(LAYOUT_DIR)/final_$(view_corner).spef \
	  $(if $(filter slow,$(view_corner)),VIEW_LEF=$(VIEWS_DIR)/$(TOP).lef) \
	  $(call layout_step,flow/views.tcl,$(LAYOUT_DIR)/final.odb,$(VIEWS_DIR)/$(TOP)_$*)
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

# both parts run to their end; a missing layout part fails, since the abstract and the GDS would go unchecked
check-views:
	@status=0; \
	$(MAKE) --no-print-directory check-views-timing || status=1; \
	if [ -f mk/views_layout.mk ]; then \
	  $(MAKE) --no-print-directory check-views-layout || status=1; \
	else \
	  echo "check-views: FAIL, mk/views_layout.mk is missing, so the abstract and the GDS are unchecked"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "check-views: passed"; else echo "check-views: FAILED"; fi; \
	exit $$status

# timing views check
# The tolerance on a port slack between the model in a one-instance wrapper and the block's own timing is
# derived in the views run record.
VIEWS_SLACK_TOLERANCE := 0.06
views_liberty_slow := $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
views_liberty_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# run step $(1) of the check at corner $(2) in mode $(3) into folder $(4), with more settings $(5) (a grade's
# VIEWS_SDC among them); it passes on exit status 0 and a last line PASS
views_timing = mkdir -p $(4); \
  VIEWS_STEP=$(1) VIEWS_CORNER=$(2) VIEWS_MODE=$(3) VIEWS_WORK=$(4) VIEWS_LIBERTY="$(views_liberty_$(2))" \
  VIEWS_DRIVER_LIBERTY=$(firstword $(views_liberty_$(2))) VIEWS_MODEL=$(VIEWS_DIR)/$(TOP)_$(view_library_$(2)).lib \
  VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_$(3).sdc \
  VIEWS_TOLERANCE=$(VIEWS_SLACK_TOLERANCE) $(5) \
  sta -no_init -no_splash -threads $(THREADS) -exit scripts/check_views_timing.tcl > $(4)/$(1)_$(3)_$(2).log 2>&1; \
  status=$$?; cat $(4)/$(1)_$(3)_$(2).log; \
  test $$status -eq 0 && test "$$(tail -n 1 $(4)/$(1)_$(3)_$(2).log)" = "check_views_timing: PASS"

# at each grade, the netlist with each corner's parasitics and the grade's functional constraints, then each
# corner's model against it; the shift mode once, since its constraints serve both grades
views_timing_runs := $(foreach grade,$(GRADES),$(foreach corner,$(VIEW_CORNERS),\
  netlist:$(corner):func:$(grade_level_$(grade)) model:$(corner):func:$(grade_level_$(grade)))) \
  $(foreach corner,$(VIEW_CORNERS),netlist:$(corner):shift:$(TOP))

check-views-timing:
	@for file in $(VIEW_LIBERTY) $(VIEWS_DIR)/$(TOP).v $(VIEW_SDCS) \
	  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef); do \
	  test -s $$file || { echo "check-views-timing: FAIL, $$file is missing, make views first"; exit 1; }; \
	done
	@rm -rf $(VIEWS_CHECK_DIR)/timing_*
	@failed=""; \
	$(foreach run,$(views_timing_runs),$(call views_timing_run,$(subst :, ,$(run)))) \
	if [ -n "$$failed" ]; then echo "check-views-timing: FAIL in$$failed"; exit 1; fi; \
	echo "check-views-timing: passed"

views_timing_run = echo "check-views-timing: $(word 1,$(1)), $(word 3,$(1)) mode, $(word 2,$(1)) corner, $(word 4,$(1))"; \
  ( $(call views_timing,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)),$(VIEWS_CHECK_DIR)/timing_$(word 4,$(1)),\
    VIEWS_SDC=$(VIEWS_DIR)/$(word 4,$(1))_$(word 3,$(1)).sdc) ) || \
  failed="$$failed $(word 1,$(1))-$(word 3,$(1))-$(word 2,$(1))-$(word 4,$(1))";

# The selftest's model cases take the ports and wrapper of the last check at the specification's grade.
VIEWS_SELFTEST_DIR := $(VIEWS_CHECK_DIR)/selftest
views_damage = tclsh tests/cases/views_damage.tcl
views_case_inputs = $(foreach file,block_$(1).ports wrapper.v wrapper_$(1).sdc,$(VIEWS_CHECK_DIR)/timing_$(TOP)/$(file))

# run case $(1) as step $(2) at corner $(3) in mode $(4) with settings $(5); it must fail and report $(6)
views_expect_failure = echo "check-views-selftest: $(1), expected to fail"; \
  if ( $(call views_timing,$(2),$(3),$(4),$(VIEWS_SELFTEST_DIR)/$(1),$(5)) ) > $(VIEWS_SELFTEST_DIR)/$(1).out 2>&1; then \
    cat $(VIEWS_SELFTEST_DIR)/$(1).out; echo "check-views-selftest: FAIL, $(1) passed"; exit 1; \
  fi; \
  grep -F 'check_views_timing: FAIL' $(VIEWS_SELFTEST_DIR)/$(1).out | head -3; \
  grep -qF '$(6)' $(VIEWS_SELFTEST_DIR)/$(1).out || \
    { echo "check-views-selftest: FAIL, $(1) did not report '$(6)'"; exit 1; }; \
  echo "check-views-selftest: $(1) failed on '$(6)', as it must"

# copy the last check's ports and wrapper of corner $(2) into case folder $(1)
views_case_folder = rm -rf $(1) && mkdir -p $(1) && cp $(call views_case_inputs,$(2)) $(1)/

# the model case $(1) at corner $(2), whose Liberty stands in its folder, must fail and report $(3)
views_model_case = $(call views_expect_failure,$(1),model,$(2),func,VIEWS_MODEL=$(VIEWS_SELFTEST_DIR)/$(1)/model.lib,$(3))
views_slow_model := $(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.lib

# the netlist case $(1), with setting $(2) naming file $(3) of its folder, must fail at the slow corner and report $(4)
views_netlist_case = $(call views_expect_failure,$(1),netlist,slow,func,$(2)=$(VIEWS_SELFTEST_DIR)/$(1)/$(3),$(4))

check-views-selftest:
	@for file in $(call views_case_inputs,slow) $(call views_case_inputs,fast); do \
	  test -s $$file || { echo "check-views-selftest: FAIL, $$file is missing, make check-views first"; exit 1; }; \
	done
	@rm -rf $(VIEWS_SELFTEST_DIR) && mkdir -p $(VIEWS_SELFTEST_DIR)
	@$(call views_case_folder,$(VIEWS_SELFTEST_DIR)/missing_setup_arc,slow)
	@$(views_damage) drop_arc $(views_slow_model) est_ready setup_rising $(VIEWS_SELFTEST_DIR)/missing_setup_arc/model.lib
	@$(call views_model_case,missing_setup_arc,slow,est_ready has no setup arc to clk)
	@$(call views_case_folder,$(VIEWS_SELFTEST_DIR)/missing_output_arc,slow)
	@$(views_damage) drop_arc $(views_slow_model) s_axi_rvalid rising_edge $(VIEWS_SELFTEST_DIR)/missing_output_arc/model.lib
	@$(call views_model_case,missing_output_arc,slow,s_axi_rvalid has no clock-to-output arc from axi_clk)
	@$(call views_case_folder,$(VIEWS_SELFTEST_DIR)/unreadable,slow)
	@$(views_damage) truncate $(views_slow_model) $(VIEWS_SELFTEST_DIR)/unreadable/model.lib
	@$(call views_model_case,unreadable,slow,model.lib does not read)
	@$(call views_case_folder,$(VIEWS_SELFTEST_DIR)/moved_arc,slow)
	@$(views_damage) shift_arc $(views_slow_model) cell_valid setup_rising 0.15 $(VIEWS_SELFTEST_DIR)/moved_arc/model.lib
	@$(call views_model_case,moved_arc,slow,cell_valid setup: the model gives)
	@$(call views_case_folder,$(VIEWS_SELFTEST_DIR)/wrong_corner,fast)
	@cp $(views_slow_model) $(VIEWS_SELFTEST_DIR)/wrong_corner/model.lib
	@$(call views_model_case,wrong_corner,fast,over the tolerance of $(VIEWS_SLACK_TOLERANCE) ns)
	@mkdir -p $(VIEWS_SELFTEST_DIR)/missing_net
	@$(views_damage) drop_net $(VIEWS_DIR)/$(TOP)_slow.spef est_ready $(VIEWS_SELFTEST_DIR)/missing_net/parasitics.spef
	@$(call views_netlist_case,missing_net,VIEWS_SPEF,parasitics.spef,unannotated driven nets in parasitics.spef: 1)
	@mkdir -p $(VIEWS_SELFTEST_DIR)/unconstrained
	@$(views_damage) drop_delay $(VIEWS_DIR)/$(TOP)_func.sdc est_ready $(VIEWS_SELFTEST_DIR)/unconstrained/func.sdc
	@$(call views_netlist_case,unconstrained,VIEWS_SDC,func.sdc,func mode leaves paths untimed)
	@echo "check-views-selftest: passed"
