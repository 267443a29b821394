# Enid-CHE idle-to-full power ratio

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
POWER_DIR := build/power
POWER_FLOW_DIR := $(or $(LAYOUT_DIR),$(FLOW_DIR),build/flow)
POWER_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
POWER_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The requirements take every target at the slow corner, the idle limit among them, so the ratio is judged there.
# POWER_CORNER=typ gives the typical figures.
POWER_CORNER ?= slow
power_library_slow := slow_1p08V_125C
power_library_typ := typ_1p20V_25C
POWER_LIBRARY = $(power_library_$(POWER_CORNER))

# the final netlist once the flow has written it, else the placed one
POWER_NETLIST ?= $(if $(wildcard $(POWER_FLOW_DIR)/final.v),$(POWER_FLOW_DIR)/final.v,$(POWER_FLOW_DIR)/place.v)

# sign-off's parasitics of the corner at the grade when they exist, else the flow's for the final netlist, else none
power_signoff_spef = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/$(POWER_CORNER)*.spef))
power_flow_spef_slow := final_slow.spef
power_flow_spef_typ := final.spef
power_flow_spef = $(if $(filter %/final.v,$(POWER_NETLIST)),$(wildcard $(dir $(POWER_NETLIST))$(power_flow_spef_$(POWER_CORNER))))
POWER_SPEF ?= $(or $(power_signoff_spef),$(power_flow_spef))

# The grade's bench runs and functional constraints. POWER_PERIOD_NS runs the testbench and the power analysis at
# another core clock, with the core clock of the specification grade's constraints set to it and axi_clk at twice
# the period.
POWER_PERIOD_NS ?=
POWER_SDC = $(if $(POWER_PERIOD_NS),$(POWER_DIR)/func_$(POWER_PERIOD_NS).sdc,$(GRADE_SDC))
POWER_OPTIONS = --jobs 4 --design $(GRADE_DESIGN) --sdc $(POWER_SDC) --corner $(POWER_CORNER) \
  $(if $(POWER_PERIOD_NS),--period-ns $(POWER_PERIOD_NS)) \
  --liberty $(POWER_PLATFORM)/lib/sg13g2_stdcell_$(POWER_LIBRARY).lib \
  $(foreach m,$(POWER_MACROS),--liberty $(POWER_PLATFORM)/lib/$(m)_$(POWER_LIBRARY).lib) \
  --lef $(POWER_PLATFORM)/lef/sg13g2_tech.lef --lef $(POWER_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(POWER_MACROS),--lef $(POWER_PLATFORM)/lef/$(m).lef) \
  $(foreach m,$(POWER_MACROS),--model $(POWER_SRAM_MODELS)/$(m).v) \
  --model $(POWER_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  --cell-model tests/scan_shift/clock_gate_cells.v

.PHONY: power-ratio power-ratio-selftest

# Every grade is held to the specification's idle ratio of 15%. The 133.33 MHz grade's bars at the slow corner
# are release 1.3.1's figures scaled by the clock (133.33 / 103) with 5% for the grade's stages and upsizing; the
# specification's grade has none beside the ratio.
POWER_IDLE_MAX_MW_133 := 1.22
POWER_FULL48_MAX_MW_133 := 15.2
POWER_IDLE_MAX_MW ?= $(POWER_IDLE_MAX_MW_$(GRADE))
POWER_FULL48_MAX_MW ?= $(POWER_FULL48_MAX_MW_$(GRADE))
POWER_LIMITS = $(if $(filter slow,$(POWER_CORNER)),$(if $(POWER_IDLE_MAX_MW),--idle-max-mw $(POWER_IDLE_MAX_MW)) \
  $(if $(POWER_FULL48_MAX_MW),--full48-max-mw $(POWER_FULL48_MAX_MW)))

# the specification grade's constraints at another core clock (scripts/period_sdc.awk), which fail rather than
# leave a clock at its period
$(POWER_DIR)/func_%.sdc: constraints/func.sdc scripts/period_sdc.awk
	@mkdir -p $(@D)
	awk -v period=$* -f scripts/period_sdc.awk $< > $@.new || { rm -f $@.new; exit 1; }
	mv -f $@.new $@
	@grep '^create_clock' $@

# The generator must fail on constraints whose core clock line has its options in another order.
.PHONY: period-sdc-selftest
PERIOD_SDC_CASE := tests/cases/sdc_clock_reordered.sdc
period-sdc-selftest:
	@mkdir -p $(POWER_DIR)
	@echo "period-sdc-selftest: $(PERIOD_SDC_CASE) at 9.708 ns, expected to fail"
	@if awk -v period=9.708 -f scripts/period_sdc.awk $(PERIOD_SDC_CASE) > $(POWER_DIR)/selftest_period.sdc \
	  2> $(POWER_DIR)/selftest_period.log; then \
	  echo "period-sdc-selftest: FAIL, the generator took the case"; exit 1; fi
	@cat $(POWER_DIR)/selftest_period.log
	@grep -qF 'period_sdc: FAIL' $(POWER_DIR)/selftest_period.log || \
	  { echo "period-sdc-selftest: FAIL, the generator stopped without its message"; exit 1; }
	@echo "period-sdc-selftest: the generator failed on the case, as it must"

power-ratio: $(if $(POWER_PERIOD_NS),$(POWER_SDC))
	@test -n "$(POWER_LIBRARY)" || { echo "power_ratio: POWER_CORNER must be slow or typ"; exit 1; }
	python3 scripts/power_ratio.py --netlist $(POWER_NETLIST) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  --work $(POWER_RUN_DIR) $(POWER_OPTIONS) $(POWER_LIMITS)

# The full48 activity given as both runs must fail at 100%, and a missing idle activity must fail. Both take
# the netlist and parasitics that the last ratio run at the grade simulated, which the activity belongs to.
POWER_RUN_DIR = $(POWER_DIR)/$(LEVEL)/ratio
POWER_SELFTEST_SAIF = $(POWER_RUN_DIR)/full48.saif
power_selftest_run = python3 scripts/power_ratio.py --netlist $(POWER_RUN_DIR)/netlist.v \
  $(if $(wildcard $(POWER_RUN_DIR)/parasitics.spef),--spef $(POWER_RUN_DIR)/parasitics.spef) \
  --work $(POWER_RUN_DIR)_selftest_$(1) $(POWER_OPTIONS) --full48-saif $(POWER_SELFTEST_SAIF) --idle-saif $(2) \
  > $(POWER_RUN_DIR)_selftest_$(1).log 2>&1

power-ratio-selftest:
	@test -f $(POWER_SELFTEST_SAIF) || \
	  { echo "power-ratio-selftest: FAIL, no full48 activity to test with, make power-ratio first"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@echo "power-ratio-selftest: full48 activity as the idle run, expected to fail"
	@if $(call power_selftest_run,same,$(POWER_SELFTEST_SAIF)); then \
	  cat $(POWER_RUN_DIR)_selftest_same.log; echo "power-ratio-selftest: FAIL, equal activities passed"; exit 1; fi
	@grep -E 'power_ratio: (idle standard-cell|FAIL)' $(POWER_RUN_DIR)_selftest_same.log
	@grep -qF 'power_ratio: FAIL: the ratio 100.00% is over 15%' $(POWER_RUN_DIR)_selftest_same.log || \
	  { echo "power-ratio-selftest: FAIL, equal activities did not fail on a ratio of 100%"; exit 1; }
	@echo "power-ratio-selftest: missing idle activity, expected to fail"
	@if $(call power_selftest_run,missing,$(POWER_RUN_DIR)_selftest_missing/idle.saif); then \
	  cat $(POWER_RUN_DIR)_selftest_missing.log; echo "power-ratio-selftest: FAIL, a missing activity passed"; exit 1; fi
	@grep -E 'power_ratio: FAIL' $(POWER_RUN_DIR)_selftest_missing.log
	@grep -qF 'idle.saif is missing' $(POWER_RUN_DIR)_selftest_missing.log || \
	  { echo "power-ratio-selftest: FAIL, the missing activity was not reported"; exit 1; }
	@echo "power-ratio-selftest: the same activities against a full48 limit of 1 mW, expected to fail"
	@if python3 scripts/power_ratio.py --netlist $(POWER_RUN_DIR)/netlist.v \
	  $(if $(wildcard $(POWER_RUN_DIR)/parasitics.spef),--spef $(POWER_RUN_DIR)/parasitics.spef) \
	  --work $(POWER_RUN_DIR)_selftest_limit $(POWER_OPTIONS) --full48-saif $(POWER_SELFTEST_SAIF) \
	  --idle-saif $(POWER_RUN_DIR)/idle.saif --full48-max-mw 1 > $(POWER_RUN_DIR)_selftest_limit.log 2>&1; then \
	  cat $(POWER_RUN_DIR)_selftest_limit.log; echo "power-ratio-selftest: FAIL, a full48 power over its limit passed"; exit 1; fi
	@grep -E 'power_ratio: FAIL' $(POWER_RUN_DIR)_selftest_limit.log
	@grep -qE 'full48 power [0-9.]+ mW is over 1 mW' $(POWER_RUN_DIR)_selftest_limit.log || \
	  { echo "power-ratio-selftest: FAIL, the over-limit power was not reported"; exit 1; }
	@echo "power-ratio-selftest: passed"
