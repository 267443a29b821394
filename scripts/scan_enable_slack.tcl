# Enid-CHE scan enable timing: worst setup and hold slack of every path from scan_en at one corner, in shift mode
# with sign-off's parasitics. The scan enable pin of every scan flip-flop and clock gate, and every scan output,
# must have a timed path from the port, and every slack must be met; the script fails otherwise, and when no path
# is timed from the port.
# One corner a session, as sign-off loads them.

foreach lib $::env(SCAN_ENABLE_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(SCAN_ENABLE_NETLIST)
link_design $::env(SCAN_ENABLE_TOP)
set ::clock_tree_built 1
read_sdc $::env(SCAN_ENABLE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SCAN_ENABLE_SPEF)
set corner $::env(SCAN_ENABLE_CORNER)
set port [get_ports $::env(SCAN_ENABLE_PORT)]
set failed 0

# every pin that the enable must reach: the scan enable of each scan flip-flop and clock gate, and the scan
# outputs behind their gates
set reached {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[string match sg13g2_sdfrbp* $master]} {
    dict set reached [get_full_name $cell]/SCE register
  } elseif {[string match sg13g2_slgcp* $master]} {
    dict set reached [get_full_name $cell]/SCE gate
  }
}
foreach out [get_ports $::env(SCAN_ENABLE_OUTPUTS)] {
  dict set reached [get_full_name $out] output
}
if {![dict size $reached]} {
  puts "scan_enable: FAIL $corner: no scan flip-flop, clock gate or scan output found"
  exit 1
}

foreach {delay check} {max setup min hold} {
  set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  if {![llength $paths]} {
    report_checks -from $port -path_delay $delay -digits 3
    puts "scan_enable: FAIL $corner $check: no path from the enable is timed"
    set failed 1
    continue
  }
  set timed {}
  set worst {}
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      puts "scan_enable: FAIL $corner $check: no slack at $pin"
      set failed 1
      continue
    }
    if {![dict exists $timed $pin] || $slack < [dict get $timed $pin]} {
      dict set timed $pin $slack
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin [get_property $path endpoint]]
    }
  }
  set counts [dict create register 0 gate 0 output 0]
  set kind_worst {}
  dict for {pin kind} $reached {
    if {![dict exists $timed $pin]} {
      puts "scan_enable: FAIL $corner $check: untimed endpoint $pin ($kind)"
      set failed 1
      continue
    }
    dict incr counts $kind
    set slack [dict get $timed $pin]
    if {![dict exists $kind_worst $kind] || $slack < [lindex [dict get $kind_worst $kind] 0]} {
      dict set kind_worst $kind [list $slack $pin]
    }
  }
  dict for {kind entry} $kind_worst {
    puts [format "scan_enable: %s %s: worst %s slack %.3f ns at %s" $corner $check $kind {*}$entry]
  }
  puts [format "scan_enable: %s %s: %d registers, %d clock gates, %d outputs timed; worst slack %.3f ns at %s" \
    $corner $check [dict get $counts register] [dict get $counts gate] [dict get $counts output] \
    {*}[lrange $worst 0 1]]
  if {[lindex $worst 0] < 0} {
    puts "scan_enable: FAIL $corner $check: slack [format %.3f [lindex $worst 0]] ns"
    set failed 1
  }
  report_checks -from $port -to [lindex $worst 2] -path_delay $delay -digits 3
}
if {$failed} {
  exit 1
}
puts "scan_enable: $corner PASS"
