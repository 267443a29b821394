# Enid-CHE clock gating slack

# read the final netlist with sign-off's parasitics
foreach lib $::env(GATING_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(GATING_NETLIST)
link_design $::env(GATING_TOP)
set ::clock_tree_built 1
read_sdc $::env(GATING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GATING_SPEF)

# list each gate's enable slack, worst first
set slacks {}
foreach pin [get_pins -hierarchical */GATE] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $::env(GATING_CELL)} continue
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    puts "gating_slack: FAIL no setup check at [get_full_name $pin]"
    exit 1
  }
  lappend slacks [list $slack [get_full_name $pin]]
}
if {![llength $slacks]} {
  puts "gating_slack: FAIL no clock gate found"
  exit 1
}
foreach entry [lsort -real -index 0 $slacks] {
  puts [format "gating_slack: %8.3f %s" {*}$entry]
}
set worst [lindex [lsort -real -index 0 $slacks] 0]
puts [format "gating_slack: %d gates, worst enable setup slack %.3f ns at %s" [llength $slacks] {*}$worst]
report_checks -to [get_pins [lindex $worst 1]] -path_delay max -digits 3
