# Enid-CHE build

TOP := enid_che
DESIGN_JSON ?= design.json
THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# sizing runs: make synth N=3 builds in build/flow/N3; FLOW_DIR=... on the command line names any other folder
ifeq ($(origin N),command line)
FLOW_DIR := build/flow/N$(N)
RTL_PARAMETERS := N=$(N)
else
FLOW_DIR := build/flow
RTL_PARAMETERS :=
endif

# The layout is built once, with the 133.33 MHz grade's functional constraints, which hold the specification's
# 103 MHz grade too. Nothing that builds it reads the grade being signed off.
FUNC_SDC := constraints/func_133.sdc

# Speed grades. The one layout is signed off at each grade by the grade's own configuration (signoff/LEVEL.toml),
# design description (clock periods and bench runs) and functional constraints; the port budgets are the same in
# ns. GRADE picks the grade of the targets that judge one (early, clock-report, gating-slack, path-classes,
# power-ratio, power-breakdown, check-current-density); make signoff, make release and make eco-trial run both.
# A result that depends on the grade carries its level's name.
GRADES := 103 133
GRADE ?= 103
grade_level_103 := enid_che
grade_level_133 := enid_che_133
grade_period_103 := 9.708
grade_period_133 := 7.5
grade_design_103 := design.json
grade_design_133 := designs/enid_che_133.json
grade_sdc_103 := constraints/func.sdc
grade_sdc_133 := constraints/func_133.sdc
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is '$(GRADE)', not one of $(GRADES))
endif
LEVEL = $(grade_level_$(GRADE))
GRADE_SDC = $(grade_sdc_$(GRADE))
GRADE_DESIGN = $(grade_design_$(GRADE))
GRADE_PERIOD_NS = $(grade_period_$(GRADE))
SIGNOFF_OUT = build/signoff/$(LEVEL)

# Release 1.4 is an all-layer layout, built by the flow in FLOW_DIR. LAYOUT_DIR is the layout that the checks judge.
# A metal-only patch starts from the finished layout in ECO_BASE and writes ECO_DIR. Release 1.3's layout, the
# base of the 1.3.1 patch, can still be rebuilt from its commit (make check-base).
BASE_COMMIT := 566e7a73f3d14a24f4e3045c9c8b07af994f1cfa
BASE_DIR := build/base
BASE_FLOW_DIR := $(BASE_DIR)/source/build/flow
BASE_GDS_SHA256 := eco/base_1_3.sha256
BASE_THREADS := 8
ECO_BASE ?= $(FLOW_DIR)
ECO_DIR ?= build/patched
PATCH ?= eco/coef_access_once.patch
ECO_HELD_LAYERS ?= Metal5 TopMetal1
ECO_SYNTH ?= $(FLOW_DIR)/synth.v
LAYOUT_DIR ?= $(FLOW_DIR)
design_list = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1)))
RTL_FILES = $(call design_list,files)
RTL_INCLUDES = $(call design_list,inc)

include tools/tools.mk
include mk/checks.mk
include mk/formal.mk
include mk/coef_store.mk
include mk/ci.mk
include mk/power.mk
include mk/power_breakdown.mk
include mk/drc_full.mk
include mk/views.mk
include mk/views_layout.mk
include mk/current_density.mk
.DEFAULT_GOAL := all

FLOW_SCRIPTS := flow/settings.tcl flow/setup.tcl
# the floorplan; FLOORPLAN_ARRANGEMENT=side_by_side builds the alternative that was judged against it
FLOORPLAN_ARRANGEMENT ?= stacked
FLOORPLAN_SCRIPTS := $(FLOW_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/regions.tcl
PLACE_SCRIPTS := $(FLOW_SCRIPTS) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl

.PHONY: all synth floorplan place early check-floorplan check-floorplan-test check-spares check-spares-selftest equivalence ci-flow clean-flow FORCE
.PHONY: cts route eco finish views clock-report clock-report-test picture power-sources signoff release
all: place

# A stamp holds the hash of its inputs and is rewritten only when that changes, so a stage is redone on a change
# of content and never on a date alone.
# The new stamp is written under a name of its own (the shell's process number), so that makes which run side by
# side never take each other's.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; echo "inputs changed: $@"; fi
endef

# synthesis
synth: $(FLOW_DIR)/synth.v
$(FLOW_DIR)/synth.inputs: FORCE
	@test -f $(DESIGN_JSON) || { echo "no $(DESIGN_JSON)"; exit 1; }
	$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(TOP) $(RTL_FILES) $(RTL_INCLUDES) $(RTL_PARAMETERS) $(SYNTH_EFFORT) $(SYNTH_SETUP_MARGIN))
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	rm -rf $(FLOW_DIR)/stages
	$(call synthesize,$(FLOW_DIR))

# floorplan, scan swap and power grid
floorplan: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/floorplan.inputs: $(FLOW_DIR)/synth.v FORCE
	$(call content_stamp,$< $(FLOORPLAN_SCRIPTS) $(FUNC_SDC) tools/tools.mk,$(THREADS) $(FLOORPLAN_ARRANGEMENT))
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	FLOORPLAN_ARRANGEMENT=$(FLOORPLAN_ARRANGEMENT) $(call layout_step,flow/floorplan.tcl,$(FLOW_DIR)/synth.v,$(FLOW_DIR)/floorplan)

# global placement, scan stitching and detailed placement
place: $(FLOW_DIR)/place.def
$(FLOW_DIR)/place.inputs: $(FLOW_DIR)/floorplan.odb FORCE
	$(call content_stamp,$< $(PLACE_SCRIPTS) $(FUNC_SDC) tools/tools.mk,$(THREADS))
$(FLOW_DIR)/place.def: $(FLOW_DIR)/place.inputs
	$(call layout_step,flow/place.tcl,$(FLOW_DIR)/floorplan.odb,$(FLOW_DIR)/place)
	tools/run_record.sh $(FLOW_DIR) >> $(FLOW_DIR)/runs.txt
	tail -8 $(FLOW_DIR)/runs.txt

# constraints and taps of the placed design at one grade, or at each (early-grades)
.PHONY: early-grades
early: $(FLOW_DIR)/place.def
	signoff run signoff/$(LEVEL).toml --early $< --out $(FLOW_DIR)/early_$(LEVEL) -D design_json=$(GRADE_DESIGN) \
	  -D flow_dir=$(FLOW_DIR)
early-grades: $(FLOW_DIR)/place.def
	@status=0; for grade in $(GRADES); do $(MAKE) --no-print-directory early GRADE=$$grade || status=1; done; exit $$status

# floorplan and scan targets of the placed design
check-floorplan: $(FLOW_DIR)/place.def
	$(call layout_step,scripts/check_floorplan.tcl,$(FLOW_DIR)/place.odb,$(FLOW_DIR)/check_floorplan)

# the same check on the placed database behind the signed-off layout, which for a patched layout is the base's,
# since a metal-only patch moves no cell
PLACED_DIR = $(if $(wildcard $(LAYOUT_DIR)/place.odb),$(LAYOUT_DIR),$(ECO_BASE))
.PHONY: check-floorplan-placed
check-floorplan-placed: $(LAYOUT_DIR)/final.def
	$(call layout_step,scripts/check_floorplan.tcl,$(PLACED_DIR)/place.odb,$(LAYOUT_DIR)/check_floorplan)

# the check must fail on a damaged layout
check-floorplan-test: $(FLOW_DIR)/place.def
	@for case in tests/cases/floorplan_*.tcl; do \
	  echo "check-floorplan on $$case, expected to fail"; \
	  if FLOOR_CHECK_DAMAGE=$$case FLOW_INPUT=$(FLOW_DIR)/place.odb FLOW_OUTPUT=$(FLOW_DIR)/check_case SDC_FILE=$(FUNC_SDC) \
	     $(PNR_CHECK) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_case.out 2>&1; then \
	    echo "FAIL: the check passed $$case"; exit 1; \
	  fi; \
	  grep -E '^check_floorplan: FAIL' $(FLOW_DIR)/check_case.out | head -3; \
	  grep -qE '^check_floorplan: FAIL' $(FLOW_DIR)/check_case.out || { echo "FAIL: $$case stopped the check early"; exit 1; }; \
	  echo "ok: $$case failed the check"; \
	done

# spare cells of the final layout against the clusters that placement made, the patch's spares against the patch,
# and the reach of the spare flip-flops that are left
SPARE_PATCH = $(wildcard $(LAYOUT_DIR)/patch.txt)
check-spares: $(LAYOUT_DIR)/final.def
	SPARE_PLAN=$(LAYOUT_DIR)/place.spares SPARE_SYNTH=$(LAYOUT_DIR)/synth.v SPARE_PATCH=$(SPARE_PATCH) $(call layout_step,scripts/check_spares.tcl,$(LAYOUT_DIR)/final.odb,$(LAYOUT_DIR)/check_spares)
	@grep -E '^check_spares:' $(LAYOUT_DIR)/check_spares.log

# the check must fail on a layout without the channel's clusters, on their count and on their reach
check-spares-selftest: $(LAYOUT_DIR)/final.def
	@echo "check-spares on tests/cases/spares_channel_removed.tcl, expected to fail"
	@if SPARE_CHECK_DAMAGE=tests/cases/spares_channel_removed.tcl SPARE_PLAN=$(LAYOUT_DIR)/place.spares SPARE_SYNTH=$(LAYOUT_DIR)/synth.v \
	   SPARE_PATCH=$(SPARE_PATCH) \
	   FLOW_INPUT=$(LAYOUT_DIR)/final.odb FLOW_OUTPUT=$(LAYOUT_DIR)/spares_case SDC_FILE=$(FUNC_SDC) \
	   $(PNR_CHECK) scripts/check_spares.tcl > $(LAYOUT_DIR)/spares_case.out 2>&1; then \
	  echo "FAIL: the check passed the damaged layout"; exit 1; \
	fi
	@grep -E '^(took out|check_spares: FAIL)' $(LAYOUT_DIR)/spares_case.out | head -6
	@grep -qE '^check_spares: FAIL [0-9]+ clusters in the layout' $(LAYOUT_DIR)/spares_case.out || \
	  { echo "FAIL: the check did not find the missing clusters"; exit 1; }
	@grep -qE '^check_spares: FAIL [0-9]+ registers within' $(LAYOUT_DIR)/spares_case.out || \
	  { echo "FAIL: the check did not find the registers out of reach"; exit 1; }
	@echo "ok: the damaged layout failed the check on count and reach"
	@if [ -n "$(SPARE_PATCH)" ]; then \
	  echo "check-spares on tests/cases/spares_patch_undone.tcl, expected to fail"; \
	  if SPARE_CHECK_DAMAGE=tests/cases/spares_patch_undone.tcl SPARE_PLAN=$(LAYOUT_DIR)/place.spares \
	     SPARE_SYNTH=$(LAYOUT_DIR)/synth.v SPARE_PATCH=$(SPARE_PATCH) FLOW_INPUT=$(LAYOUT_DIR)/final.odb \
	     FLOW_OUTPUT=$(LAYOUT_DIR)/spares_case SDC_FILE=$(FUNC_SDC) \
	     $(PNR_CHECK) scripts/check_spares.tcl > $(LAYOUT_DIR)/spares_patch_case.out 2>&1; then \
	    echo "FAIL: the check passed a layout without the patch's first edit"; exit 1; \
	  fi; \
	  grep -E '^(took|check_spares: FAIL)' $(LAYOUT_DIR)/spares_patch_case.out | head -4; \
	  grep -qE '^check_spares: FAIL [0-9]+ pin edits of the patch stand in the layout, 1 not' \
	    $(LAYOUT_DIR)/spares_patch_case.out || { echo "FAIL: the check did not find the missing edit"; exit 1; }; \
	  echo "ok: the layout without the patch's first edit failed the check"; \
	fi

# placed netlist against the RTL
equivalence: $(FLOW_DIR)/place.def
	$(call prove_equal,$(FLOW_DIR)/place.v,$(FLOW_DIR)/equivalence,$(FLOW_DIR)/stages)

# final netlist of the layout against the RTL, with synthesis's stages as hints
EQUIVALENCE_HINTS = $(firstword $(wildcard $(LAYOUT_DIR)/stages $(FLOW_DIR)/stages))
.PHONY: equivalence-final equivalence-final-case equivalence-final-selftest
equivalence-final: $(LAYOUT_DIR)/final.def
	$(call prove_equal,$(LAYOUT_DIR)/final.v,$(LAYOUT_DIR)/equivalence_final,$(EQUIVALENCE_HINTS))

# the same proof must fail on the final netlist with one NAND2 made an AND2
EQUIVALENCE_CASE_DIR = $(LAYOUT_DIR)/equivalence_case
equivalence-final-case:
	@mkdir -p $(LAYOUT_DIR)/equivalence_case_netlist
	python3 tests/cases/netlist_gate_swap.py --netlist $(LAYOUT_DIR)/final.v --out $(LAYOUT_DIR)/equivalence_case_netlist/final.v
	$(call prove_equal,$(LAYOUT_DIR)/equivalence_case_netlist/final.v,$(EQUIVALENCE_CASE_DIR),$(EQUIVALENCE_HINTS))

equivalence-final-selftest: $(LAYOUT_DIR)/final.def
	@echo "equivalence-final-selftest: the final netlist with one gate changed, expected to fail"
	@if $(MAKE) --no-print-directory equivalence-final-case > $(LAYOUT_DIR)/equivalence_case.out 2>&1; then \
	  tail -5 $(LAYOUT_DIR)/equivalence_case.out; echo "equivalence-final-selftest: FAIL, the changed netlist passed"; exit 1; fi
	@grep -E '^netlist_gate_swap:' $(LAYOUT_DIR)/equivalence_case.out
	@$(call proof_found_difference,$(EQUIVALENCE_CASE_DIR)) || \
	  { tail -5 $(LAYOUT_DIR)/equivalence_case.out; echo "equivalence-final-selftest: FAIL, no difference was found"; exit 1; }
	@echo "equivalence-final-selftest: the changed netlist failed as it must"

# design descriptions of the grades other than the specification's, written from design.json by
# scripts/grade_design.py; check-designs fails when a committed one is not what design.json gives
.PHONY: designs check-designs check-designs-selftest
designs:
	$(foreach grade,$(filter-out 103,$(GRADES)),python3 scripts/grade_design.py --period-ns $(grade_period_$(grade)) \
	  --out $(grade_design_$(grade));)
check-designs:
	@status=0; $(foreach grade,$(filter-out 103,$(GRADES)),python3 scripts/grade_design.py --check \
	  --period-ns $(grade_period_$(grade)) --out $(grade_design_$(grade)) || status=1;) exit $$status

# the check must fail on a description that lacks one of design.json's RTL files
check-designs-selftest:
	@mkdir -p build/designs
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"].pop(1); \
	  open(sys.argv[2], "w").write(json.dumps(d, indent=1) + "\n")' designs/enid_che_133.json build/designs/stale.json
	@echo "check-designs-selftest: a description without $(word 2,$(RTL_FILES)), expected to fail"
	@if python3 scripts/grade_design.py --check --period-ns 7.5 --out build/designs/stale.json \
	  > build/designs/stale.log 2>&1; then cat build/designs/stale.log; echo "check-designs-selftest: FAIL, it passed"; exit 1; fi
	@cat build/designs/stale.log
	@grep -q '^grade_design: FAIL: build/designs/stale.json differs' build/designs/stale.log || \
	  { echo "check-designs-selftest: FAIL, the check stopped without its message"; exit 1; }
	@echo "check-designs-selftest: the stale description failed, as it must"

# what CI runs
ci-flow: place check-floorplan check-floorplan-test early-grades equivalence

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.inputs

# one line of a stage's figures in the run record
define record_run
	@{ printf '%s  %-6s' "$$(date -u +%Y-%m-%dT%H:%MZ)" $(1); \
	  awk '{ printf "  %s %s", $$1, $$2 }' $(FLOW_DIR)/$(1).summary; echo; } >> $(FLOW_DIR)/runs_pd.txt
	@tail -1 $(FLOW_DIR)/runs_pd.txt
endef

TIMING_SCRIPTS := $(FLOW_SCRIPTS) flow/corners.tcl flow/clock_tree.tcl flow/report.tcl

# clock trees, with timing repair behind them
cts: $(FLOW_DIR)/cts.def
$(FLOW_DIR)/cts.inputs: $(FLOW_DIR)/place.def FORCE
	$(call content_stamp,$(FLOW_DIR)/place.odb $(TIMING_SCRIPTS) flow/clock.tcl $(FUNC_SDC) tools/tools.mk,$(THREADS))
$(FLOW_DIR)/cts.def: $(FLOW_DIR)/cts.inputs
	$(call layout_step,flow/clock.tcl,$(FLOW_DIR)/place.odb,$(FLOW_DIR)/cts)
	$(call record_run,cts)

# global and detailed routing, antenna repair and fill
route: $(FLOW_DIR)/route.def
$(FLOW_DIR)/route.inputs: $(FLOW_DIR)/cts.def FORCE
	$(call content_stamp,$(FLOW_DIR)/cts.odb $(TIMING_SCRIPTS) flow/detail_route.tcl flow/route.tcl $(FUNC_SDC) tools/tools.mk,$(THREADS))
$(FLOW_DIR)/route.def: $(FLOW_DIR)/route.inputs
	$(call layout_step,flow/route.tcl,$(FLOW_DIR)/cts.odb,$(FLOW_DIR)/route)
	$(call record_run,route)

# repairs on the routed layout, timed on its extracted parasitics
eco: $(FLOW_DIR)/eco.def
$(FLOW_DIR)/eco.inputs: $(FLOW_DIR)/route.def FORCE
	$(call content_stamp,$(FLOW_DIR)/route.odb $(TIMING_SCRIPTS) flow/detail_route.tcl flow/eco.tcl $(FUNC_SDC) tools/tools.mk,$(THREADS))
$(FLOW_DIR)/eco.def: $(FLOW_DIR)/eco.inputs
	$(call layout_step,flow/eco.tcl,$(FLOW_DIR)/route.odb,$(FLOW_DIR)/eco)
	$(call record_run,eco)

# final layout: database, DEF, netlist, parasitics and the GDS
# The GDS takes the kit's cell and SRAM layouts by path, as the platform carries them.
GDS_SOURCES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/gds/$(m).gds)
finish: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.inputs: $(FLOW_DIR)/eco.def FORCE
	$(call content_stamp,$(FLOW_DIR)/eco.odb $(TIMING_SCRIPTS) flow/finish.tcl flow/stream_gds.py $(FUNC_SDC) tools/tools.mk,$(THREADS))
$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.inputs
	$(call layout_step,flow/finish.tcl,$(FLOW_DIR)/eco.odb,$(FLOW_DIR)/final)
	$(call record_run,final)
# merge the layout of DEF $(1) with the cells' and SRAMs' into GDS $(2)
define stream_gds
	$(PYTHON_EXE) flow/stream_gds.py --def $(1) --top $(TOP) --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  $(foreach lef,$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS),--lef $(lef)) $(foreach gds,$(GDS_SOURCES),--gds $(gds)) \
	  --out $(2).new > $(2).log 2>&1 || { cat $(2).log; exit 1; }
	cat $(2).log
	mv -f $(2).new $(2)
endef
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def
	$(call stream_gds,$<,$@)

# release 1.3's layout, built from its own commit in a folder of its own, with the make settings of this call
# left out so that none of them reaches the old build
.PHONY: base check-base
base: $(BASE_FLOW_DIR)/final.gds
$(BASE_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@echo '$(BASE_COMMIT) $(BASE_THREADS)' | cmp -s - $@ || echo '$(BASE_COMMIT) $(BASE_THREADS)' > $@
$(BASE_FLOW_DIR)/final.gds: $(BASE_DIR)/commit
	rm -rf $(BASE_DIR)/source && mkdir -p $(BASE_DIR)/source
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/source
	cd $(BASE_DIR)/source && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory finish \
	  THREADS=$(BASE_THREADS) > ../build.log 2>&1 || { tail -30 ../build.log; exit 1; }
	@test -s $@ || { echo "base: no GDS was written"; exit 1; }

# the rebuilt base must equal release 1.3's GDS
check-base: $(BASE_FLOW_DIR)/final.gds
	@expected=$$(awk '{ print $$1 }' $(BASE_GDS_SHA256)); \
	built=$$(sha256sum $(BASE_FLOW_DIR)/final.gds | awk '{ print $$1 }'); \
	echo "check-base: release 1.3 GDS  $$expected"; \
	echo "check-base: rebuilt base GDS $$built"; \
	if [ -n "$$expected" ] && [ "$$built" = "$$expected" ]; then echo "check-base: PASS, the base equals release 1.3"; \
	else echo "check-base: FAIL, the rebuilt base differs from release 1.3"; exit 1; fi

# metal-only patch: the edits of PATCH on the final layout of ECO_BASE, rerouted and written to ECO_DIR, with
# ECO_SYNTH as the netlist that the patched layout implements
.PHONY: eco-patch eco-trial eco-patch-selftest
eco-patch: $(ECO_DIR)/final.gds
$(ECO_DIR)/final.inputs: $(ECO_BASE)/final.gds $(ECO_SYNTH) FORCE
	@test -f "$(PATCH)" || { echo "eco-patch: no patch file '$(PATCH)'"; exit 1; }
	@test -f $(ECO_BASE)/final.odb || { echo "eco-patch: no base layout $(ECO_BASE)/final.odb"; exit 1; }
	$(call content_stamp,$(ECO_BASE)/final.odb $(ECO_SYNTH) $(PATCH) flow/patch.tcl $(TIMING_SCRIPTS) $(FUNC_SDC) tools/tools.mk,$(THREADS) $(ECO_HELD_LAYERS))
$(ECO_DIR)/final.def: $(ECO_DIR)/final.inputs
	cp $(ECO_SYNTH) $(ECO_DIR)/synth.v
	cp $(ECO_BASE)/place.spares $(ECO_DIR)/place.spares
	cp $(PATCH) $(ECO_DIR)/patch.txt
	PATCH_FILE=$(PATCH) PATCH_HELD_LAYERS="$(ECO_HELD_LAYERS)" $(call layout_step,flow/patch.tcl,$(ECO_BASE)/final.odb,$(ECO_DIR)/final)
	@grep -E '^patch:' $(ECO_DIR)/final.log
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def
	$(call stream_gds,$<,$@)

# the nets and layers that the patch changed against the base: the masks to order
.PHONY: eco-masks
eco-masks: $(LAYOUT_DIR)/final.def
	python3 scripts/mask_diff.py $(ECO_BASE)/final.def $(LAYOUT_DIR)/final.def | tee $(LAYOUT_DIR)/masks.txt

# what the patch must change: the points at which the base's synthesized netlist and that of the current RTL differ
.PHONY: eco-diff
eco-diff: $(ECO_BASE)/final.gds $(FLOW_DIR)/synth.v
	$(call diff_cones,$(ECO_BASE)/synth.v,$(FLOW_DIR)/synth.v,build/eco_diff)

# trial of the patch stage on a patch that changes no function: a spare buffer put into one net of the base,
# judged by each grade's patch configuration, with its frozen check against the base layout, in a scratch copy
# of this checkout
ECO_TRIAL_DIR := build/eco_trial
ECO_TRIAL_PATCH := tests/cases/eco_trial_buffer.patch
eco-trial: $(ECO_BASE)/final.gds
	$(MAKE) --no-print-directory eco-patch ECO_DIR=$(ECO_TRIAL_DIR)/layout PATCH=$(ECO_TRIAL_PATCH) ECO_SYNTH=$(ECO_BASE)/synth.v
	rm -rf $(ECO_TRIAL_DIR)/scratch && mkdir -p $(ECO_TRIAL_DIR)/scratch
	git archive HEAD | tar -x -C $(ECO_TRIAL_DIR)/scratch
	ln -s $(abspath $(ECO_TRIAL_DIR)) $(ECO_TRIAL_DIR)/scratch/build
	mkdir -p $(ECO_TRIAL_DIR)/base && cp $(ECO_BASE)/final.def $(ECO_TRIAL_DIR)/base/final.def
	@status=0; for level in $(foreach grade,$(GRADES),$(grade_level_$(grade))); do \
	  echo "eco-trial: signoff/$${level}_eco.toml"; \
	  ( cd $(ECO_TRIAL_DIR)/scratch && signoff run signoff/$${level}_eco.toml --only frozen,equiv,slack \
	    --out build/frozen_$$level -v -j $(SIGNOFF_JOBS) -D flow_dir=build/layout -D base_dir=build/base ) || status=1; \
	done; exit $$status
	python3 scripts/mask_diff.py $(ECO_TRIAL_DIR)/base/final.def $(ECO_TRIAL_DIR)/layout/final.def

# the patch stage must refuse a patch that leaves a spare input open
eco-patch-selftest: $(ECO_BASE)/final.gds
	@echo "eco-patch on tests/cases/eco_open_input.patch, expected to fail"
	@if PATCH_FILE=tests/cases/eco_open_input.patch FLOW_INPUT=$(ECO_BASE)/final.odb FLOW_OUTPUT=$(ECO_TRIAL_DIR)/open_case \
	   SDC_FILE=$(FUNC_SDC) $(PNR_CHECK) flow/patch.tcl > $(ECO_TRIAL_DIR)/open_case.out 2>&1; then \
	  echo "FAIL: the patch stage took the patch"; exit 1; \
	fi
	@grep -E '^patch: input .* is left open' $(ECO_TRIAL_DIR)/open_case.out || \
	  { echo "FAIL: the patch stage stopped without naming the open input"; exit 1; }
	@echo "ok: the patch stage refused the open input"

# clock insertion, skew between the clocks and SRAM lead on the final layout, at the slow corner, with each bank's
# read slack at the grade's clock
CLOCK_INSERTION_LIMIT ?= 2.65
clock-report: $(LAYOUT_DIR)/final.def
	GRADE_SDC=$(GRADE_SDC) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_REPORT_SPEF=$(LAYOUT_DIR)/final_slow.spef \
	  $(call layout_step,scripts/clock_report.tcl,$(LAYOUT_DIR)/final.odb,$(LAYOUT_DIR)/clock_report_$(LEVEL))
	@cat $(LAYOUT_DIR)/clock_report_$(LEVEL).txt
	@grep -E '^clock_report:' $(LAYOUT_DIR)/clock_report_$(LEVEL).log

# the report must fail on a limit that the trees miss, on a limit that is no time and without parasitics
clock-report-test: $(LAYOUT_DIR)/final.def
	@for case in "1.0 $(LAYOUT_DIR)/final_slow.spef" "none $(LAYOUT_DIR)/final_slow.spef" "2.7 $(LAYOUT_DIR)/missing.spef"; do \
	  set -- $$case; \
	  echo "clock-report with limit $$1 and parasitics $$2, expected to fail"; \
	  if CLOCK_INSERTION_LIMIT=$$1 CLOCK_REPORT_SPEF=$$2 FLOW_INPUT=$(LAYOUT_DIR)/final.odb FLOW_OUTPUT=$(LAYOUT_DIR)/clock_case \
	     SDC_FILE=$(FUNC_SDC) $(PNR_CHECK) scripts/clock_report.tcl > $(LAYOUT_DIR)/clock_case.out 2>&1; then \
	    echo "FAIL: the report passed"; exit 1; \
	  fi; \
	  grep -E 'clock_report: (FAIL|no parasitics|the insertion limit)' $(LAYOUT_DIR)/clock_case.out | head -3; \
	  grep -qE 'clock_report: (FAIL|no parasitics|the insertion limit)' $(LAYOUT_DIR)/clock_case.out || \
	    { echo "FAIL: the report stopped without its message"; exit 1; }; \
	  echo "ok: the report failed"; \
	done

# worst setup path of each class of paths at one stage of the layout (place, cts, route, eco or final) and the
# grade's clock, timed on estimated wires before routing and on the stage's extracted parasitics after it
PATH_STAGE ?= final
.PHONY: path-classes
path-classes: $(LAYOUT_DIR)/$(PATH_STAGE).def
	GRADE_SDC=$(GRADE_SDC) PATH_CLASSES_SPEF=$(if $(filter place cts,$(PATH_STAGE)),,$(LAYOUT_DIR)/$(PATH_STAGE)) \
	  $(call layout_step,scripts/path_classes.tcl,$(LAYOUT_DIR)/$(PATH_STAGE).odb,$(LAYOUT_DIR)/classes_$(PATH_STAGE)_$(LEVEL))
	@cat $(LAYOUT_DIR)/classes_$(PATH_STAGE)_$(LEVEL).txt

# layout picture for the README
picture: doc/layout.png
doc/layout.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_OUTPUT=$@ PICTURE_WIDTH=800 \
	  openroad -exit -no_splash -log $(LAYOUT_DIR)/picture.log flow/picture.tcl > /dev/null 2>&1 || \
	  { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }

# the whole sign-off: build the layout, then, side by side, each grade's part (the sign-off command with the grade's
# configuration, and the own timing and power scripts whose results depend on the grade) and the part that holds
# for both, and go on past a failure so that every result is known. An own check that fails while signoff/pending
# lists its step name is open rather than failed, as the sign-off command treats its own rows. A step whose result
# depends on the grade is named with it (power-ratio-133). Each part's output comes whole once it ends.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 5
SIGNOFF_STEPS_DIR := build/signoff/steps
SIGNOFF_PARTS := $(foreach grade,$(GRADES),grade-$(grade)) common

# step NAME COMMAND...: runs the command and writes its verdict to steps file $(1)
signoff_step = step() { name=$$1; shift; echo "signoff: $$name"; \
  if "$$@"; then echo "passed $$name" >> $(1); \
  elif grep -qE "^$$name[[:space:]]" signoff/pending 2>/dev/null; then echo "open $$name" >> $(1); \
    echo "signoff: $$name FAILED, open in signoff/pending"; \
  else echo "failed $$name" >> $(1); echo "signoff: $$name FAILED"; fi; }

.PHONY: signoff-part-grade signoff-part-common $(foreach part,$(SIGNOFF_PARTS),signoff-part-$(part))
$(foreach grade,$(GRADES),signoff-part-grade-$(grade)): signoff-part-grade-%:
	@$(MAKE) --no-print-directory signoff-part-grade GRADE=$*

# one grade's part; the tests of the breakdown and current-density scripts take the specification grade's results
signoff-part-grade:
	@mkdir -p $(SIGNOFF_STEPS_DIR); steps=$(SIGNOFF_STEPS_DIR)/grade-$(GRADE); rm -f $$steps; touch $$steps; \
	$(call signoff_step,$$steps); \
	echo "signoff: grade $(GRADE), level $(LEVEL), $(GRADE_SDC), $(GRADE_DESIGN)"; \
	step sign-off-$(GRADE) sh -c 'signoff run signoff/$(LEVEL).toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  -D flow_dir=$(LAYOUT_DIR) > build/signoff/$(LEVEL).log 2>&1; status=$$?; cat build/signoff/$(LEVEL).log; exit $$status'; \
	step clock-report-$(GRADE) $(MAKE) --no-print-directory clock-report; \
	step gating-slack-$(GRADE) $(MAKE) --no-print-directory gating-slack; \
	step scan-enable-$(GRADE) $(MAKE) --no-print-directory scan-enable-slack; \
	step path-classes-$(GRADE) $(MAKE) --no-print-directory path-classes; \
	step power-ratio-$(GRADE) $(MAKE) --no-print-directory power-ratio; \
	step power-breakdown-$(GRADE) $(MAKE) --no-print-directory power-breakdown; \
	step current-density-$(GRADE) $(MAKE) --no-print-directory check-current-density; \
	if [ "$(GRADE)" = "$(firstword $(GRADES))" ]; then \
	  step power-breakdown-selftest $(MAKE) --no-print-directory power-breakdown-selftest; \
	  step current-density-selftest $(MAKE) --no-print-directory check-current-density-selftest; \
	  step scan-enable-selftest $(MAKE) --no-print-directory scan-enable-slack-selftest; \
	fi; true

# the part that holds at every grade
signoff-part-common:
	@mkdir -p $(SIGNOFF_STEPS_DIR); steps=$(SIGNOFF_STEPS_DIR)/common; rm -f $$steps; touch $$steps; \
	$(call signoff_step,$$steps); \
	step equivalence-final $(MAKE) --no-print-directory equivalence-final equivalence-final-selftest; \
	step xcheck $(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(LAYOUT_DIR)/final.v; \
	step scan-shift $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(LAYOUT_DIR)/final.v; \
	step check-floorplan $(MAKE) --no-print-directory check-floorplan-placed; \
	step check-spares $(MAKE) --no-print-directory check-spares check-spares-selftest; \
	step check-tm2 $(MAKE) --no-print-directory check-tm2; \
	step views $(MAKE) --no-print-directory views; \
	step views-selftest $(MAKE) --no-print-directory check-views-selftest check-views-layout-selftest; \
	true

signoff:
	@mkdir -p $(SIGNOFF_STEPS_DIR); rm -f $(SIGNOFF_STEPS_DIR)/*; touch $(SIGNOFF_STEPS_DIR)/layout; \
	$(call signoff_step,$(SIGNOFF_STEPS_DIR)/layout); \
	step layout $(MAKE) --no-print-directory $(LAYOUT_DIR)/final.gds; \
	if grep -q '^passed layout' $(SIGNOFF_STEPS_DIR)/layout; then \
	  echo "signoff: $(SIGNOFF_PARTS) side by side, each part's output when it ends"; \
	  $(MAKE) --no-print-directory -j $(words $(SIGNOFF_PARTS)) --output-sync=recurse \
	    $(foreach part,$(SIGNOFF_PARTS),signoff-part-$(part)); \
	fi; \
	cat $(SIGNOFF_STEPS_DIR)/* > $(SIGNOFF_STEPS_DIR)/all; \
	for kind in passed open failed; do \
	  list=$$(awk -v kind=$$kind '$$1 == kind { printf " %s", $$2 }' $(SIGNOFF_STEPS_DIR)/all); \
	  echo "signoff: $$kind:$${list:- none}"; \
	done; \
	for level in $(foreach grade,$(GRADES),$(grade_level_$(grade))); do \
	  echo "signoff: $$level: $$(tail -n 1 build/signoff/$$level.log 2>/dev/null || echo 'no verdict')"; \
	done; \
	count=$$(wc -l < $(SIGNOFF_STEPS_DIR)/all); \
	test $$count -ge 1 && ! grep -q '^failed' $(SIGNOFF_STEPS_DIR)/all && grep -q '^passed layout' $(SIGNOFF_STEPS_DIR)/all

# sign-off's power sources: the crossings of the block's top straps with the chip's grid
power-sources: $(LAYOUT_DIR)/final.def
	POWER_TOML=signoff/common/layout.toml $(call layout_step,flow/power_sources.tcl,$(LAYOUT_DIR)/final.odb,$(LAYOUT_DIR)/power_sources)

# release: the whole sign-off from this checkout, then the sign-off command's release bars at each grade that has no
# open row in signoff/pending; a grade with open rows stays at its sign-off verdict (SIGNOFF OPEN) and is not
# released at its grade
RELEASE_GRADES ?= 103
RELEASE_JOBS ?= 12
release:
	$(MAKE) --no-print-directory signoff
	@status=0; for grade in $(RELEASE_GRADES); do \
	  $(MAKE) --no-print-directory release-grade GRADE=$$grade || status=1; \
	done; \
	for grade in $(filter-out $(RELEASE_GRADES),$(GRADES)); do \
	  $(MAKE) --no-print-directory release-open GRADE=$$grade; \
	done; exit $$status

.PHONY: release-grade release-open
release-grade:
	signoff run signoff/$(LEVEL).toml --release --out build/signoff/release_$(LEVEL) -j $(RELEASE_JOBS) -D flow_dir=$(LAYOUT_DIR)

release-open:
	@echo "release: $(LEVEL) is not released at its grade; its sign-off: $$(tail -n 1 build/signoff/$(LEVEL).log)"
	@echo "release: $(LEVEL) rows open in signoff/pending:"
	@grep -E '^($(LEVEL):|[a-z-]+-$(GRADE)[[:space:]])' signoff/pending | cut -c1-100
