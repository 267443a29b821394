# Enid-CHE design setup

source flow/settings.tcl

# libraries
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $stdcell_slow_lib
foreach lib $macro_slow_libs {
  read_liberty $lib
}

# design
set flow_input $::env(FLOW_INPUT)
if {[file extension $flow_input] eq ".odb"} {
  read_db $flow_input
  set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
} else {
  read_verilog $flow_input
  link_design $design_top
}
set block [ord::get_db_block]

# constraints
# They are read once the scan flip-flops stand, since the swap renews the pins that exceptions name. The flow
# times the shift paths too, with the scan enable and inputs free, so that hold repair reaches them; the scan
# ports then take a short delay that the functional constraints leave out. Unconstrained endpoints, unclocked
# registers and loops stop the flow.
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
proc check_constraints {} {
  with_output_to_variable problems { check_setup -verbose }
  if {[string trim $problems] ne ""} {
    puts $problems
    error "constraints leave paths untimed"
  }
}
proc read_constraints {} {
  global scan_enable_port scan_in_port scan_out_port scan_clocks scan_flow_delay
  read_sdc $::env(SDC_FILE)
  set scan_inputs [get_ports [list $scan_enable_port $scan_in_port\[*\]]]
  unset_case_analysis $scan_inputs
  foreach clock $scan_clocks {
    set_input_delay $scan_flow_delay -clock $clock -add_delay $scan_inputs
    set_output_delay $scan_flow_delay -clock $clock -add_delay [get_ports $scan_out_port\[*\]]
  }
  # The flow runs at the functional clock, but the enable switches at the tester's 40 ns against its 10 ns budget:
  # sign-off's shift mode leaves it free and times its setup and hold there, at both corners. The flow times only
  # its hold, with the short delay above.
  set_false_path -setup -from [get_ports $scan_enable_port]
  # Shift mode times the reset inputs' hold against the tester's budget, which the functional constraints leave
  # out, so the flow times it too and hold repair reaches them.
  unset_path_exceptions -hold -from [get_ports {rst_n axi_rst_n}]
  # Until the trees stand, each SRAM clock pin takes the lead that the tree will build as an ideal latency, so
  # that placement and its repairs see the read stage as it will be, not 1.3 ns short.
  if {![info exists ::clock_tree_built]} {
    global clock_sram_lead_build clock_sram_pin
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {[dict exists $clock_sram_lead_build $master]} {
        set_clock_latency [expr {-[dict get $clock_sram_lead_build $master]}] [get_pins [$inst getName]/$clock_sram_pin]
      }
    }
  }
  check_constraints
}
if {[file extension $flow_input] eq ".odb"} {
  read_constraints
}

# every supply pin on its net, and each supply net in one piece
proc check_supplies {} {
  set block [ord::get_db_block]
  global_connect
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}
