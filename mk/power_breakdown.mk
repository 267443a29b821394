# Enid-CHE power breakdown by group and by unit

# full48 at the slow corner, where the requirements take the power targets, and the workload run at the typical
# corner, where sign-off reports its power. BREAKDOWN_RUNS=idle:slow splits the idle run's power.
BREAKDOWN_DIR ?= build/power/$(LEVEL)/breakdown
BREAKDOWN_RUNS ?= full48:slow workload:typ
BREAKDOWN_NETLIST ?= $(POWER_FLOW_DIR)/final.v

# Sign-off's parasitics of a corner at the grade when they are newer than the netlist, else the flow's own of the
# final layout.
breakdown_signoff_spef = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/$(power_library_$(1)).spef))
breakdown_newer = $(if $(1),$(shell test '$(1)' -nt '$(BREAKDOWN_NETLIST)' && echo '$(1)'))
BREAKDOWN_SPEF_slow ?= $(or $(call breakdown_newer,$(call breakdown_signoff_spef,slow)),$(POWER_FLOW_DIR)/final_slow.spef)
BREAKDOWN_SPEF_typ ?= $(or $(call breakdown_newer,$(call breakdown_signoff_spef,typ)),$(POWER_FLOW_DIR)/final.spef)

breakdown_corner_options = --liberty $(1):$(POWER_PLATFORM)/lib/sg13g2_stdcell_$(power_library_$(1)).lib \
  $(foreach m,$(POWER_MACROS),--liberty $(1):$(POWER_PLATFORM)/lib/$(m)_$(power_library_$(1)).lib) \
  --spef $(1):$(BREAKDOWN_SPEF_$(1))

# The grade's bench runs and constraints; BREAKDOWN_PERIOD_NS runs at another core clock, as POWER_PERIOD_NS does
# for the power ratio.
BREAKDOWN_PERIOD_NS ?=
BREAKDOWN_SDC = $(if $(BREAKDOWN_PERIOD_NS),$(POWER_DIR)/func_$(BREAKDOWN_PERIOD_NS).sdc,$(GRADE_SDC))
BREAKDOWN_OPTIONS = --jobs 8 --design $(GRADE_DESIGN) --sdc $(BREAKDOWN_SDC) $(if $(BREAKDOWN_PERIOD_NS),--period-ns $(BREAKDOWN_PERIOD_NS)) \
  $(foreach run,$(BREAKDOWN_RUNS),--run $(run)) \
  $(foreach corner,$(sort $(foreach run,$(BREAKDOWN_RUNS),$(lastword $(subst :, ,$(run))))),$(call breakdown_corner_options,$(corner))) \
  --lef $(POWER_PLATFORM)/lef/sg13g2_tech.lef --lef $(POWER_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(POWER_MACROS),--lef $(POWER_PLATFORM)/lef/$(m).lef) \
  $(foreach m,$(POWER_MACROS),--model $(POWER_SRAM_MODELS)/$(m).v) \
  --model $(POWER_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  --cell-model tests/scan_shift/clock_gate_cells.v

.PHONY: power-breakdown power-breakdown-selftest

power-breakdown: $(if $(BREAKDOWN_PERIOD_NS),$(BREAKDOWN_SDC))
	python3 scripts/power_breakdown.py --netlist $(BREAKDOWN_NETLIST) --work $(BREAKDOWN_DIR) $(BREAKDOWN_OPTIONS)

# Damaged copies of the last run's tables must each fail: a unit taken out, a group taken out, a total that the
# instances do not add up to, a table cut short and a line that can't be read.
BREAKDOWN_CASES := $(BREAKDOWN_DIR)/cases
BREAKDOWN_TABLE := $(BREAKDOWN_DIR)/full48_slow.tsv
breakdown_expect_failure = echo "power-breakdown-selftest: $(1), expected to fail"; \
  if python3 scripts/power_breakdown.py --work $(BREAKDOWN_CASES)/$(1) \
     --from-tables full48:slow:$(BREAKDOWN_CASES)/$(1).tsv > $(BREAKDOWN_CASES)/$(1).log 2>&1; then \
    tail -3 $(BREAKDOWN_CASES)/$(1).log; echo "power-breakdown-selftest: FAIL, $(1) passed"; exit 1; fi; \
  grep -E '^power_breakdown: FAIL' $(BREAKDOWN_CASES)/$(1).log | head -3; \
  grep '^power_breakdown: FAIL: ' $(BREAKDOWN_CASES)/$(1).log | grep -qF '$(2)' || \
    { echo "power-breakdown-selftest: FAIL, $(1) did not report '$(2)'"; exit 1; }; \
  echo "power-breakdown-selftest: $(1) failed as it must"

power-breakdown-selftest:
	@test -f $(BREAKDOWN_TABLE) || { echo "power-breakdown-selftest: FAIL, no $(BREAKDOWN_TABLE), make power-breakdown first"; exit 1; }
	@mkdir -p $(BREAKDOWN_CASES)
	python3 tests/cases/gen_power_breakdown_cases.py --table $(BREAKDOWN_TABLE) --out $(BREAKDOWN_CASES)
	@echo "power-breakdown-selftest: the table itself, expected to pass"
	@python3 scripts/power_breakdown.py --work $(BREAKDOWN_CASES)/intact --from-tables full48:slow:$(BREAKDOWN_TABLE) \
	  > $(BREAKDOWN_CASES)/intact.log 2>&1 || { tail -5 $(BREAKDOWN_CASES)/intact.log; exit 1; }
	@$(call breakdown_expect_failure,no_bridge,unit u_bridge has no power)
	@$(call breakdown_expect_failure,no_sram,group sram has no instance)
	@$(call breakdown_expect_failure,total_off,the groups add up to)
	@$(call breakdown_expect_failure,cut_short,the table has no end line)
	@$(call breakdown_expect_failure,bad_line,unread line)
	@echo "power-breakdown-selftest: passed"
