# Enid-CHE own checks: four-state simulation, scan shift, TopMetal2, gating slack

PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3
CHECKS_DIR := build/checks
CHECKS_FLOW_DIR := $(or $(FLOW_DIR),build/flow)
CHECKS_LAYOUT_DIR := $(or $(LAYOUT_DIR),$(CHECKS_FLOW_DIR))
CHECKS_KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

include tools/sim.mk

.PHONY: xcheck xcheck-selftest scan-shift scan-shift-selftest check-tm2 check-tm2-selftest

# four-state simulation
XCHECK_TB := tests/four_state/enid_che_xcheck_tb.sv
XCHECK_CASE := tests/cases/xcheck_fault_top.sv
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_INCLUDE ?= rtl
XCHECK_NETLIST ?= $(CHECKS_FLOW_DIR)/synth.v

# run $(1) of the testbench on sources $(2) with defines $(3); it passes on exit status 0 and a last line XCHECK PASS
xcheck_log = $(CHECKS_DIR)/xcheck/$(1).log
xcheck_command = ( mkdir -p $(CHECKS_DIR)/xcheck; \
  echo "xcheck: $(1) run on $(words $(2)) files, from $(firstword $(2))"; \
  test -n "$(strip $(2))" || { echo "xcheck: FAIL, the $(1) run has no sources"; exit 1; }; \
  for file in $(2); do test -f $$file || { echo "xcheck: FAIL, $$file is missing"; exit 1; }; done; \
  $(call four_state_sim,enid_che_xcheck_tb,$(XCHECK_TB) $(2),$(call xcheck_log,$(1)),$(XCHECK_INCLUDE),$(3)); \
  status=$$?; grep -E 'xcheck:|XCHECK' $(call xcheck_log,$(1)) | head -n 30; \
  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(call xcheck_log,$(1)))" = "XCHECK PASS" ]; then \
    echo "xcheck: $(1) passed"; \
  else echo "xcheck: FAIL, $(1) run, see $(call xcheck_log,$(1))"; exit 1; fi )

# run $(1) on the fault case with define $(2), which must fail and report $(3)
xcheck_expect_failure = if $(call xcheck_command,$(1),$(XCHECK_CASE),$(2)); then \
  echo "xcheck-selftest: FAIL, $(1) passed"; exit 1; \
  elif grep -qF '$(3)' $(call xcheck_log,$(1)); then echo "xcheck-selftest: $(1) failed on '$(3)', as it must"; \
  else echo "xcheck-selftest: FAIL, $(1) failed without reporting '$(3)'"; exit 1; fi

xcheck:
	@status=0; \
	$(call xcheck_command,rtl,$(XCHECK_RTL),) || status=1; \
	$(call xcheck_command,netlist,$(XCHECK_NETLIST),) || status=1; \
	exit $$status

xcheck-selftest:
	@$(call xcheck_command,case_clean,$(XCHECK_CASE),) || { echo "xcheck-selftest: FAIL, the clean case failed"; exit 1; }
	@$(call xcheck_expect_failure,case_ready,XCHECK_FAULT_READY,s_axi_arready is unknown)
	@$(call xcheck_expect_failure,case_estimate,XCHECK_FAULT_ESTIMATE,est_data[31:0] while est_valid is unknown)
	@echo "xcheck-selftest: passed"

# scan shift simulation
SCAN_NETLIST ?= $(CHECKS_FLOW_DIR)/place.v
SCAN_CASE := tests/cases/scan_chain_cut.v
SCAN_JOBS ?= 4
SCAN_SHIFT_OPTIONS = --jobs $(SCAN_JOBS) \
  --liberty $(CHECKS_KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(CHECKS_MACROS),--liberty $(CHECKS_KIT_REF)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib) \
  $(foreach m,$(CHECKS_MACROS),--model $(CHECKS_KIT_REF)/sg13g2_sram/verilog/$(m).v) \
  --model $(CHECKS_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

scan-shift:
	python3 tests/scan_shift/scan_shift.py --netlist $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan_shift/netlist \
	  $(SCAN_SHIFT_OPTIONS)

# The cut chain must fail both in the netlist and in the simulation.
scan-shift-selftest:
	@mkdir -p $(CHECKS_DIR)/scan_shift
	@if python3 tests/scan_shift/scan_shift.py --netlist $(SCAN_CASE) --work $(CHECKS_DIR)/scan_shift/case_cut \
	  $(SCAN_SHIFT_OPTIONS) > $(CHECKS_DIR)/scan_shift/case_cut.log 2>&1; then \
	  cat $(CHECKS_DIR)/scan_shift/case_cut.log; echo "scan-shift-selftest: FAIL, the cut chain passed"; exit 1; fi
	@cat $(CHECKS_DIR)/scan_shift/case_cut.log
	@grep -qF 'FAIL: chain 2 broken after chain2_stage0' $(CHECKS_DIR)/scan_shift/case_cut.log && \
	  grep -qF 'chain 2 lost the pattern' $(CHECKS_DIR)/scan_shift/case_cut.log || \
	  { echo "scan-shift-selftest: FAIL, the cut in chain 2 was not reported"; exit 1; }
	@echo "scan-shift-selftest: passed, the cut chain failed in the netlist and in the simulation"

# TopMetal2
TM2_GDS ?= $(CHECKS_LAYOUT_DIR)/final.gds

check-tm2:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(TM2_GDS)

# run the check on generated case $(1), which must end with status $(2)
tm2_expect = $(PYTHON_EXE) scripts/check_topmetal2.py $(CHECKS_DIR)/tm2/$(1).gds > $(CHECKS_DIR)/tm2/$(1).log 2>&1; \
  status=$$?; cat $(CHECKS_DIR)/tm2/$(1).log; \
  test $$status -eq $(2) || { echo "check-tm2-selftest: FAIL, $(1) ended with status $$status"; exit 1; }

# case $(1) must have reported $(2)
tm2_expect_line = grep -qxF 'check_topmetal2: $(2)' $(CHECKS_DIR)/tm2/$(1).log || \
  { echo "check-tm2-selftest: FAIL, $(1) did not report '$(2)'"; exit 1; }

check-tm2-selftest:
	@mkdir -p $(CHECKS_DIR)/tm2
	@$(PYTHON_EXE) tests/cases/gen_topmetal2_cases.py $(CHECKS_DIR)/tm2
	@$(call tm2_expect,clean,0)
	@$(call tm2_expect_line,clean,PASS)
	@$(call tm2_expect,topmetal2_strap,1)
	@$(call tm2_expect_line,topmetal2_strap,TopMetal2 shapes: 1)
	@$(call tm2_expect_line,topmetal2_strap,TM2.bR violations: 0)
	@$(call tm2_expect,topmetal2_spacing,1)
	@$(call tm2_expect_line,topmetal2_spacing,TopMetal2 shapes: 10)
	@$(call tm2_expect_line,topmetal2_spacing,TM2.bR violations: 2)
	@echo "check-tm2-selftest: passed"

# setup slack of every clock gate's enable at the slow corner and the grade's clock, with sign-off's parasitics
GATING_CORNER_LIB := slow_1p08V_125C
GATING_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
.PHONY: gating-slack
gating-slack:
	@mkdir -p $(CHECKS_DIR)
	GATING_LIBERTY="$(GATING_PLATFORM)/lib/sg13g2_stdcell_$(GATING_CORNER_LIB).lib $(foreach m,$(CHECKS_MACROS),$(GATING_PLATFORM)/lib/$(m)_$(GATING_CORNER_LIB).lib)" \
	GATING_NETLIST=$(CHECKS_LAYOUT_DIR)/final.v GATING_TOP=enid_che GATING_SDC=$(GRADE_SDC) \
	GATING_SPEF=$(SIGNOFF_OUT)/parasitics/$(GATING_CORNER_LIB).spef GATING_CELL=sg13g2_slgcp_1 \
	  sta -exit -no_splash scripts/gating_slack.tcl > $(CHECKS_DIR)/gating_slack_$(LEVEL).log 2>&1 || \
	  { grep -E 'gating_slack|Error' $(CHECKS_DIR)/gating_slack_$(LEVEL).log | tail -5; exit 1; }
	@grep -E '^gating_slack: [0-9]+ gates' $(CHECKS_DIR)/gating_slack_$(LEVEL).log

# every path from the scan enable in shift mode, setup and hold, at the slow and the fast corner (one a session),
# with sign-off's parasitics; the selftest holds the enable by case analysis, which must leave it untimed and fail
SCAN_ENABLE_SDC ?= constraints/shift.sdc
SCAN_ENABLE_CORNERS := slow_1p08V_125C fast_1p32V_m40C
# corner CORNER, constraints SDC, log LOG
scan_enable_run = SCAN_ENABLE_LIBERTY="$(GATING_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach m,$(CHECKS_MACROS),$(GATING_PLATFORM)/lib/$(m)_$(subst m40C,m55C,$(1)).lib)" \
  SCAN_ENABLE_NETLIST=$(CHECKS_LAYOUT_DIR)/final.v SCAN_ENABLE_TOP=enid_che SCAN_ENABLE_SDC=$(2) \
  SCAN_ENABLE_SPEF=$(SIGNOFF_OUT)/parasitics/$(1).spef SCAN_ENABLE_CORNER=$(1) SCAN_ENABLE_PORT=scan_en \
  SCAN_ENABLE_OUTPUTS="scan_out[*]" \
  sta -exit -no_splash scripts/scan_enable_slack.tcl > $(3) 2>&1
.PHONY: scan-enable-slack scan-enable-slack-selftest
scan-enable-slack:
	@mkdir -p $(CHECKS_DIR)
	@status=0; $(foreach corner,$(SCAN_ENABLE_CORNERS),log=$(CHECKS_DIR)/scan_enable_$(LEVEL)_$(corner).log; \
	  $(call scan_enable_run,$(corner),$(SCAN_ENABLE_SDC),$$log) || status=1; \
	  grep -E '^scan_enable: |^Error' $$log || true; \
	  grep -qxF "scan_enable: $(corner) PASS" $$log || { echo "scan-enable-slack: FAIL at $(corner) ($$log)"; status=1; };) \
	exit $$status
scan-enable-slack-selftest:
	@mkdir -p $(CHECKS_DIR)
	@{ cat $(SCAN_ENABLE_SDC); echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(CHECKS_DIR)/scan_enable_held.sdc
	@log=$(CHECKS_DIR)/scan_enable_held.log; \
	if $(call scan_enable_run,slow_1p08V_125C,$(CHECKS_DIR)/scan_enable_held.sdc,$$log); then \
	  echo "scan-enable-slack-selftest: FAIL, the held enable passed"; exit 1; fi; \
	grep -q '^scan_enable: FAIL slow_1p08V_125C setup: no path from the enable is timed' $$log || \
	  { echo "scan-enable-slack-selftest: FAIL, no 'no path' verdict in $$log"; exit 1; }; \
	grep -q 'No paths found' $$log || { echo "scan-enable-slack-selftest: FAIL, no 'No paths found' in $$log"; exit 1; }; \
	echo "scan-enable-slack-selftest: passed"
