# Enid-CHE power of every instance for one activity window, with the connections that the breakdown needs
#
# Writes POWER_DUMP, a tab-separated table:
#   total    internal switching leakage total          the design's power as report_power gives it
#   group    NAME internal switching leakage total     report_power's own groups
#   inst     NAME MASTER CLOCK internal switching leakage total
#            CLOCK is 1 where an output pin of the instance carries a clock, as report_power counts its Clock group
#   pin      INSTANCE PIN DIRECTION NET                every connected signal pin
#   port     NAME DIRECTION NET
# and "end" as the last line, so that a cut table is seen.

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power: parasitics from $::env(POWER_SPEF)"
} else {
  puts "power: no parasitics, wire loads estimated"
}
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# give outputs without a net, such as the spare cells', no activity, since they drive nothing
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [$pin net] eq "NULL" && [get_property $pin direction] eq "output"} {
      set_power_activity -pins $pin -activity 0 -duty 0
    }
  }
}
report_activity_annotation
report_power -digits 6
report_power -format json -digits 9 > $::env(POWER_DUMP).json

set scene [sta::cmd_scene]
set out [open $::env(POWER_DUMP) w]
puts $out [join [list total {*}[sta::design_power $scene]] \t]

set count 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set clock 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set direction [get_property $pin direction]
    set net [$pin net]
    if {$net eq "NULL"} continue
    if {$direction eq "output" && [sta::is_clock $pin]} {
      set clock 1
    }
    puts $out [join [list pin $name [get_property $pin lib_pin_name] $direction \
      [string map {\\ {}} [get_full_name $net]]] \t]
  }
  puts $out [join [list inst $name [get_property $inst ref_name] $clock {*}[sta::instance_power $inst $scene]] \t]
  incr count
}
foreach port [get_ports *] {
  set net [get_nets -quiet [get_full_name $port]]
  puts $out [join [list port [get_full_name $port] [get_property $port direction] \
    [expr {$net eq "" ? "" : [string map {\\ {}} [get_full_name $net]]}]] \t]
}
puts $out end
close $out
puts "power: $count instances written to $::env(POWER_DUMP)"
