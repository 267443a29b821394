# Tool invocations

# the kit's views as the open flow's platform carries them, which sign-off reads too
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_MASTERS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
MACRO_SLOW_LIBS := $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)

# Registers map to sg13g2_dfrbpq_1 or _2, whose scan twins the flow swaps in: gatesyn takes no scan flip-flop as a
# plain register (MAP-004). Latches, three-state drivers and hold-only cells stay out.
SYNTH_DONT_USE := sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold \
                  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dlygate* sg13g2_fill_* sg13g2_decap_*
SYNTH_EFFORT ?= medium
SYNTH_SETUP_MARGIN ?= 1.3

# synthesis: netlist, reports and stages for the equivalence check in $(1)
define synthesize
	TOP=$(TOP) RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" RTL_PARAMETERS="$(RTL_PARAMETERS)" \
	SYNTH_DIR=$(1) THREADS=$(THREADS) \
	STDCELL_SLOW_LIB=$(STDCELL_SLOW_LIB) MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" TECH_LEF=$(TECH_LEF) \
	STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	SDC_FILE=$(FUNC_SDC) CLOCK_GATE_CELL=sg13g2_slgcp_1 SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SETUP_MARGIN=$(SYNTH_SETUP_MARGIN) \
	gatesyn --run-record $(1)/synth.run.json tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-040\]' $(1)/synth.log
endef

# layout step: script $(1), input $(2), output stem $(3)
define layout_step
	FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) SDC_FILE=$(FUNC_SDC) \
	laypnr -exit -no_splash -threads $(THREADS) -log $(3).log $(1) > /dev/null 2>&1 || { tail -20 $(3).log; exit 1; }
	tools/check_log.sh $(3).log
endef

# a layout script run without its log check, for tests that expect it to fail
PNR_CHECK = laypnr -exit -no_splash -threads $(THREADS)

# equivalence of netlist $(1) with the RTL, in folder $(2)
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder with the
# inputs one level below. scan_en is held at 0, which keeps the gated scan outputs low as in the RTL.
define prove_equal
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top $(TOP) --lib $(STDCELL_SLOW_LIB) $(foreach l,$(MACRO_SLOW_LIBS),--lib $(l)) \
	  $(foreach p,$(RTL_PARAMETERS),-G $(p)) $(foreach i,$(RTL_INCLUDES),-I $(i)) -o $(2)/in/ref.v --findings $(2)/in/findings.txt \
	  $(RTL_FILES) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	cp $(1) $(2)/in/net.v
	cp -r $(3) $(2)/in/stages
	tools/eqcheck_job.sh $(TOP) "$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)" $(2)/in/findings.txt > $(2)/job.yaml
	cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -5 eqcheck.log; exit $$status
endef

# true when the last proof in folder $(1) found a difference, not merely no answer
define proof_found_difference
grep -qE 'Verdict: NOT-EQUIVALENT \(exit 1\)' $(1)/eqcheck.log
endef

# registers and pins whose function differs between netlists $(1) and $(2), with registers paired by name, in
# folder $(3). eqcheck answers 1 where they differ, which is the expected answer here; 0 says that nothing
# differs, and anything else that it could not compare, so both fail.
define diff_cones
	rm -rf $(3) && mkdir -p $(3)
	cp $(1) $(3)/before.v
	cp $(2) $(3)/after.v
	cd $$(realpath $(3)) && eqcheck before.v after.v --top $(TOP) $(foreach l,$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS),--lib $(l)) \
	  --paired --clock clk --clock axi_clk --const scan_en=0 --report report.json --log eqcheck.log \
	  --threads $(THREADS) --wall 900 > eqcheck.out 2>&1; status=$$?; \
	  test $$status -eq 1 || { tail -8 eqcheck.out; echo "eco-diff: the comparison answered $$status, not a difference"; exit 1; }
	python3 tools/cone_diff.py $(3)/report.json
endef
