# Enid-CHE stage report

# timing at both corners, the clock trees, area, utilization and the extra figures, into $out.timing and $out.summary
proc report_stage {out {extra {}}} {
  global scan_clocks clock_insertion_limit
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  report_worst_slack -max -digits 3 > $out.timing
  report_worst_slack -min -digits 3 >> $out.timing
  report_tns -digits 3 >> $out.timing
  foreach scene {slow fast} {
    foreach side {max min} {
      set channel [open $out.timing a]
      puts $channel "\n$scene corner, $side paths"
      close $channel
      report_checks -path_delay $side -scenes $scene -group_path_count 5 -format end -digits 3 >> $out.timing
    }
  }
  report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3 >> $out.timing
  report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 >> $out.timing

  # clock figures at the slow corner
  set sinks [clock_sinks]
  set figures {}
  foreach clock $scan_clocks {
    set latest 0.0
    foreach kind {register gate sram} {
      foreach sink [dict get $sinks $kind] {
        lassign $sink name pin
        if {$name ne $clock} continue
        set latest [expr {max($latest, [lindex [clock_arrival $pin slow] 1])}]
      }
    }
    dict set figures ${clock}_insertion_ns $latest
    dict set figures ${clock}_mean_ns [mean_register_arrival $sinks $clock slow]
  }
  lassign $scan_clocks core axi
  dict set figures clock_offset_ns [expr {[dict get $figures ${core}_mean_ns] - [dict get $figures ${axi}_mean_ns]}]
  global history_macro coef_macro
  set leads [dict create $history_macro {} $coef_macro {}]
  foreach sink [dict get $sinks sram] {
    lassign $sink clock pin
    dict lappend leads [sram_master $pin] [sram_lead $pin slow]
  }
  foreach {kind master} [list history $history_macro coef $coef_macro] {
    dict set figures ${kind}_lead_min_ns [tcl::mathfunc::min {*}[dict get $leads $master]]
    dict set figures ${kind}_lead_max_ns [tcl::mathfunc::max {*}[dict get $leads $master]]
  }

  # area and utilization
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

  set summary [open $out.summary w]
  puts $summary [format "wns_ns %.3f" [sta::worst_slack -max]]
  puts $summary [format "tns_ns %.3f" [sta::total_negative_slack -max]]
  puts $summary [format "hold_ns %.3f" [sta::worst_slack -min]]
  puts $summary [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
  dict for {key value} $figures {
    puts $summary [format "%s %.3f" $key $value]
  }
  puts $summary [format "cell_area_um2 %.0f" $cell_area]
  puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $summary "instances [llength [$block getInsts]]"

  # routing figures from the stage's reports
  if {[file exists $out.congestion.rpt]} {
    set channel [open $out.congestion.rpt]
    set overflow 0
    foreach {match count} [regexp -all -inline -- {congestion:(\d+)} [read $channel]] {
      incr overflow $count
    }
    close $channel
    puts $summary "groute_overflow $overflow"
  }
  if {[file exists $out.drc.rpt]} {
    set channel [open $out.drc.rpt]
    puts $summary "drc_violations [regexp -all -- {violation type} [read $channel]]"
    close $channel
  }
  dict for {key value} $extra {
    puts $summary "$key $value"
  }
  close $summary
  set channel [open $out.summary]
  puts "report: [join [split [string trim [read $channel]] \n] {, }]"
  close $channel
}
