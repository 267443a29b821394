# Enid-CHE synthesis

# inputs from tools.mk
set top $::env(TOP)
set sources $::env(RTL_FILES)
set parameters $::env(RTL_PARAMETERS)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# libraries, macros last
read_liberty $::env(STDCELL_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# cells
# Registers take plain flip-flops whose scan twins add only the test pins; the flow swaps them in. Clock gates come
# from the RTL's wrappers, never from inference.
set_dont_use $::env(DONT_USE_CELLS)

# registers as written
# Constant and equal registers stay, so that the netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set read_options [list -top $top]
foreach parameter $parameters {
  lappend read_options -parameter $parameter
}
foreach folder $::env(RTL_INCLUDES) {
  lappend read_options -include $folder
}
read_rtl {*}$read_options {*}$sources

# constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The first placement read the multiplier and adder stages up to 0.9 ns slower than the synthesis
# estimate, which had passed them with 0.03 ns to spare. Synthesis therefore builds for a setup
# uncertainty of SYNTH_SETUP_MARGIN in place of the sign-off 0.3 ns.
set_clock_uncertainty -setup $::env(SYNTH_SETUP_MARGIN) [all_clocks]

# keep the instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_self_check > $out/synth_self_check.txt
write_netlist $out/synth.v
