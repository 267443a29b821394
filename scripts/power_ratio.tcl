# Enid-CHE power of one activity window

# read the layout views and the timing views of one corner
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}

# read the netlist and its constraints
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# read the parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power: parasitics from $::env(POWER_SPEF)"
} else {
  puts "power: no parasitics, wire loads estimated"
}

# annotate the window's activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# report the groups, macros among them
report_power -digits 6
report_power -format json -digits 9 > $::env(POWER_REPORT)
