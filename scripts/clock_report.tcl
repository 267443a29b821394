# Enid-CHE clock report

# a speed grade's functional constraints where GRADE_SDC names them, else the layout's own
if {[info exists ::env(GRADE_SDC)] && $::env(GRADE_SDC) ne ""} {
  set ::env(SDC_FILE) $::env(GRADE_SDC)
}
puts "[file rootname [file tail [info script]]]: constraints $::env(SDC_FILE)"
set ::clock_tree_built 1
source flow/setup.tcl
source flow/clock_tree.tcl
set out $::env(FLOW_OUTPUT)
set limit $::env(CLOCK_INSERTION_LIMIT)
set spef $::env(CLOCK_REPORT_SPEF)
set failures 0

proc judge {ok what} {
  global failures
  if {$ok} {
    puts "clock_report: pass $what"
  } else {
    puts "clock_report: FAIL $what"
    incr failures
  }
}

# read the extracted parasitics of the slow corner
if {![string is double -strict $limit] || $limit <= 0} {
  error "clock_report: the insertion limit '$limit' is no time"
}
if {![file exists $spef]} {
  error "clock_report: no parasitics at $spef"
}
puts "clock_report: parasitics from $spef, insertion limit $limit ns"
define_scene slow -liberty [list $stdcell_slow_lib {*}$macro_slow_libs]
read_spef $spef
set_propagated_clock [all_clocks]

# insertion delay of each clock to every sink, slow corner
set sinks [clock_sinks]
set report [open $out.txt w]
puts $report [format "%-8s %-9s %6s %9s %9s %9s" clock sink count earliest mean latest]
set means {}
foreach clock $scan_clocks {
  set latest 0.0
  foreach kind {register gate sram} {
    set early_times {}
    set late_times {}
    set mid_times {}
    foreach sink [dict get $sinks $kind] {
      lassign $sink name pin
      if {$name ne $clock} continue
      lassign [clock_arrival $pin slow] early late
      lappend early_times $early
      lappend late_times $late
      lappend mid_times [expr {($early + $late) / 2}]
    }
    if {![llength $mid_times]} {
      if {$kind eq "register"} {
        judge 0 "$clock has no registers"
      }
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$mid_times] / [llength $mid_times]}]
    set last [tcl::mathfunc::max {*}$late_times]
    set latest [expr {max($latest, $last)}]
    if {$kind eq "register"} {
      dict set means $clock $mean
    }
    puts $report [format "%-8s %-9s %6d %9.3f %9.3f %9.3f" $clock $kind [llength $mid_times] \
      [tcl::mathfunc::min {*}$early_times] $mean $last]
  }
  judge [expr {$latest <= $limit}] [format "%s insertion delay %.3f ns, limit %.3f ns" $clock $latest $limit]
}

# skew between the clocks' mean register arrivals
lassign $scan_clocks core axi
if {[dict exists $means $core] && [dict exists $means $axi]} {
  set offset [expr {[dict get $means $core] - [dict get $means $axi]}]
  puts $report [format "\nmean register arrival of %s minus that of %s: %.3f ns" $core $axi $offset]
  puts [format "clock_report: %s registers %.3f ns after %s registers" $core $offset $axi]
}

# SRAM clock lead on the bank's capture registers, per bank
puts $report [format "\n%-40s %9s %9s %9s" "SRAM clock pin" arrival capture lead]
foreach sink [lsort -index 1 [lmap sink [dict get $sinks sram] { list [lindex $sink 0] [get_full_name [lindex $sink 1]] }]] {
  lassign $sink clock name
  lassign [dict get $clock_sram_lead [sram_master [get_pins $name]]] lead_min lead_max
  lassign [clock_arrival [get_pins $name] slow] early late
  set lead [sram_lead [get_pins $name] slow]
  puts $report [format "%-40s %9.3f %9.3f %9.3f" $name [expr {($early + $late) / 2}] \
    [capture_arrival [get_pins $name] slow] $lead]
  judge [expr {$lead >= $lead_min && $lead <= $lead_max}] \
    [format "%s leads by %.3f ns, bounds %.2f to %.2f ns" $name $lead $lead_min $lead_max]
}

# read stage of each bank at its clock slew and output load as built: the macro's clock-to-output on the worst
# read path, the capture register's clock, and the least lead on the capture registers at which that path meets
# setup
puts $report [format "\n%-28s %7s %7s %8s %8s %8s %7s %7s %7s" bank "slew" "load" "to_dout" "sram_clk" \
  "capture" "lead" "slack" "least"]
set block [ord::get_db_block]
foreach inst [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]] {
  set name [string map {\\ ""} $inst]
  set clock_pin [get_pins $name/$clock_sram_pin]
  set clock [lindex [get_property $clock_pin clocks] 0]
  set slew [get_property $clock_pin slew_max_rise]
  set load 0.0
  foreach pin [get_pins $name/A_DOUT*] {
    with_output_to_variable text { report_net -digits 4 [get_nets -of_objects $pin] }
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> net_load]} {
      error "clock_report: no load read on [get_full_name $pin]"
    }
    set load [expr {max($load, $net_load)}]
  }
  set path [lindex [find_timing_paths -path_delay max -from [get_pins $name/A_DOUT*] -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "clock_report: no read path from $name"
  }
  set slack [get_property $path slack]
  set dout [lindex [get_property $path points] 0]
  set sram_late [lindex [clock_arrival $clock_pin slow] 1]
  set to_dout [expr {[get_property $dout arrival] - $sram_late}]
  set capture_pin [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "is_register_clock"]
  set capture_early [lindex [clock_arrival $capture_pin slow] 0]
  set lead [sram_lead $clock_pin slow]
  puts $report [format "%-28s %7.3f %7.4f %8.3f %8.3f %8.3f %7.3f %7.3f %7.3f" $name $slew $load $to_dout $sram_late \
    $capture_early $lead $slack [expr {$lead - $slack}]]
  judge [expr {$slack >= 0}] [format "%s read meets setup with %.3f ns at a lead of %.3f ns (least %.3f ns)" $name \
    $slack $lead [expr {$lead - $slack}]]
}
close $report
set channel [open $out.txt]
puts [read $channel]
close $channel

if {$failures} {
  error "clock_report: $failures checks failed"
}
puts "clock_report: all checks passed"
