# Enid-CHE clock report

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

# SRAM clock lead on the mean register arrival, per bank
puts $report [format "\n%-40s %9s %9s" "SRAM clock pin" arrival lead]
lassign $clock_sram_lead lead_min lead_max
foreach sink [lsort -index 1 [lmap sink [dict get $sinks sram] { list [lindex $sink 0] [get_full_name [lindex $sink 1]] }]] {
  lassign $sink clock name
  lassign [clock_arrival [get_pins $name] slow] early late
  set lead [expr {[dict get $means $clock] - ($early + $late) / 2}]
  puts $report [format "%-40s %9.3f %9.3f" $name [expr {($early + $late) / 2}] $lead]
  puts [format "clock_report: %s leads by %.3f ns (plan %.1f to %.1f)" $name $lead $lead_min $lead_max]
}
close $report
set channel [open $out.txt]
puts [read $channel]
close $channel

if {$failures} {
  error "clock_report: $failures checks failed"
}
puts "clock_report: all checks passed"
