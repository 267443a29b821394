# Enid-CHE supply current density

FLOW_HOME ?= /opt/orfs/flow
CURRENT_DIR = build/current/$(LEVEL)
CURRENT_FLOW_DIR := $(or $(LAYOUT_DIR),$(FLOW_DIR),build/flow)
CURRENT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CURRENT_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# the final layout, the segment currents of the grade's sign-off IR run and the limits of the technology LEF
CURRENT_DENSITY_DEF ?= $(CURRENT_FLOW_DIR)/final.def
CURRENT_DENSITY_VDD ?= $(SIGNOFF_OUT)/ir/VDD.current.csv
CURRENT_DENSITY_VSS ?= $(SIGNOFF_OUT)/ir/VSS.current.csv
CURRENT_DENSITY_LEF ?= $(CURRENT_PLATFORM)/lef/sg13g2_tech.lef
CURRENT_DENSITY_CELL_LEFS ?= $(CURRENT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(CURRENT_MACROS),$(CURRENT_PLATFORM)/lef/$(m).lef)

.PHONY: check-current-density check-current-density-selftest

# check with VDD currents $(1), VSS currents $(2) and technology LEF $(3), each the default where empty, writing
# table $(4)
current_density = python3 scripts/check_current_density.py --def $(CURRENT_DENSITY_DEF) \
  --lef $(or $(3),$(CURRENT_DENSITY_LEF)) $(foreach lef,$(CURRENT_DENSITY_CELL_LEFS),--cell-lef $(lef)) \
  --current VDD=$(or $(1),$(CURRENT_DENSITY_VDD)) --current VSS=$(or $(2),$(CURRENT_DENSITY_VSS)) --report $(4)

check-current-density:
	@mkdir -p $(CURRENT_DIR)
	$(call current_density,,,,$(CURRENT_DIR)/current_density.txt)

# run case $(1) on VDD currents $(2), VSS currents $(3) and LEF $(4); it must fail and report $(5)
CURRENT_CASES = $(CURRENT_DIR)/cases
current_expect_failure = echo "check-current-density-selftest: $(1), expected to fail"; \
  if $(call current_density,$(2),$(3),$(4),$(CURRENT_CASES)/$(1).txt) > $(CURRENT_CASES)/$(1).log 2>&1; then \
    cat $(CURRENT_CASES)/$(1).log; echo "check-current-density-selftest: FAIL, $(1) passed"; exit 1; fi; \
  grep -E '^check_current_density: (FAIL|  )' $(CURRENT_CASES)/$(1).log | head -4; \
  grep '^check_current_density: FAIL: ' $(CURRENT_CASES)/$(1).log | grep -qF '$(5)' || \
    { echo "check-current-density-selftest: FAIL, $(1) did not report '$(5)'"; exit 1; }; \
  echo "check-current-density-selftest: $(1) failed as it must"

check-current-density-selftest:
	@mkdir -p $(CURRENT_CASES)
	python3 tests/cases/gen_current_density_cases.py --vdd $(CURRENT_DENSITY_VDD) --vss $(CURRENT_DENSITY_VSS) \
	  --lef $(CURRENT_DENSITY_LEF) --out $(CURRENT_CASES)
	@$(call current_expect_failure,one_over,$(CURRENT_CASES)/one_over_VDD.current.csv,,,segments over the limit: 1)
	@$(call current_expect_failure,off_shape,,$(CURRENT_CASES)/off_shape_VSS.current.csv,,segments on no supply shape: 1)
	@$(call current_expect_failure,no_column,$(CURRENT_CASES)/no_column_VDD.current.csv,,,lacks the column current)
	@$(call current_expect_failure,no_limit,,,$(CURRENT_CASES)/no_limit.lef,layers without DCCURRENTDENSITY AVERAGE)
	@echo "check-current-density-selftest: passed"
