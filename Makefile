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

FUNC_SDC := constraints/func.sdc
design_list = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1)))
RTL_FILES = $(call design_list,files)
RTL_INCLUDES = $(call design_list,inc)

include tools/tools.mk
include mk/checks.mk
.DEFAULT_GOAL := all

FLOW_SCRIPTS := flow/settings.tcl flow/setup.tcl
# the floorplan; FLOORPLAN_SCRIPT selects the alternative that was judged against it
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_SCRIPTS := $(FLOW_SCRIPTS) $(FLOORPLAN_SCRIPT) flow/scan_swap.tcl flow/pdn.tcl
PLACE_SCRIPTS := $(FLOW_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl

.PHONY: all synth floorplan place early check-floorplan check-floorplan-test eqcheck ci-flow clean-flow FORCE
all: place

# A stamp holds the hash of its inputs and is rewritten only when that changes, so a stage is redone on a change
# of content and never on a date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# synthesis
synth: $(FLOW_DIR)/synth.v
$(FLOW_DIR)/synth.inputs: FORCE
	@test -f $(DESIGN_JSON) || { echo "no $(DESIGN_JSON)"; exit 1; }
	$(call content_stamp,$(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(RTL_PARAMETERS) $(SYNTH_EFFORT) $(SYNTH_SETUP_MARGIN))
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	rm -rf $(FLOW_DIR)/stages
	$(call synthesize,$(FLOW_DIR))

# floorplan, scan swap and power grid
floorplan: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/floorplan.inputs: $(FLOW_DIR)/synth.v FORCE
	$(call content_stamp,$< $(FLOORPLAN_SCRIPTS) $(FUNC_SDC) tools/tools.mk,$(THREADS))
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(call layout_step,$(FLOORPLAN_SCRIPT),$(FLOW_DIR)/synth.v,$(FLOW_DIR)/floorplan)

# global placement, scan stitching and detailed placement
place: $(FLOW_DIR)/place.def
$(FLOW_DIR)/place.inputs: $(FLOW_DIR)/floorplan.odb FORCE
	$(call content_stamp,$< $(PLACE_SCRIPTS) $(FUNC_SDC) tools/tools.mk,$(THREADS))
$(FLOW_DIR)/place.def: $(FLOW_DIR)/place.inputs
	$(call layout_step,flow/place.tcl,$(FLOW_DIR)/floorplan.odb,$(FLOW_DIR)/place)
	tools/run_record.sh $(FLOW_DIR) >> $(FLOW_DIR)/runs.txt
	tail -8 $(FLOW_DIR)/runs.txt

# constraints and taps of the placed design
early: $(FLOW_DIR)/place.def
	signoff run signoff/enid_che.toml --early $< --out $(FLOW_DIR)/early -D design_json=$(DESIGN_JSON) \
	  -D flow_dir=$(FLOW_DIR)

# floorplan and scan targets of the placed design
check-floorplan: $(FLOW_DIR)/place.def
	$(call layout_step,scripts/check_floorplan.tcl,$(FLOW_DIR)/place.odb,$(FLOW_DIR)/check_floorplan)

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

# placed netlist against the RTL
eqcheck: $(FLOW_DIR)/place.def
	$(call prove_equal,$(FLOW_DIR)/place.v,$(FLOW_DIR)/eqcheck,$(FLOW_DIR)/stages)

# what CI runs
ci-flow: place check-floorplan check-floorplan-test early eqcheck

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.inputs
