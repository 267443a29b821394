# Judge a placed floorplan: timing, density near the array, global route, bus lengths
# FLOW_INPUT is a place.odb, FLOW_OUTPUT the stem for this script's reports.

source flow/setup.tcl
set out $::env(FLOW_OUTPUT)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $out.figures w]
proc figure {name value} {
  global report
  puts $report "$name $value"
  puts "judge: $name $value"
}
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# timing at placement
estimate_parasitics -placement
figure place_wns_ns [format %.3f [sta::worst_slack -max]]
figure place_tns_ns [format %.3f [sta::total_negative_slack -max]]

# macros, halos and the array's cells
set halo [expr {round($floorplan_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  figure macro_[string map {. _} [$inst getName]] [format "%.1f %.1f %.1f %.1f %s" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
}
set xs {}
set ys {}
set array_area 0.0
foreach inst [$block getInsts] {
  if {![string match u_mac_array.* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  set array_area [expr {$array_area + [um [$box dx]] * [um [$box dy]]}]
}
set count [llength $xs]
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low [expr {int(0.02 * $count)}]
set high [expr {int(0.98 * $count) - 1}]
set box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
lassign $box bx1 by1 bx2 by2
figure array_cells $count
figure array_cell_area_um2 [format %.0f $array_area]
figure array_box_um [format "%.1f %.1f %.1f %.1f" [um $bx1] [um $by1] [um $bx2] [um $by2]]
figure array_box_size_um [format "%.1f x %.1f" [um [expr {$bx2 - $bx1}]] [um [expr {$by2 - $by1}]]]
figure array_centroid_um [format "%.1f %.1f" [um [expr {[tcl::mathop::+ {*}$xs] / $count}]] [um [expr {[tcl::mathop::+ {*}$ys] / $count}]]]

# density in the box, halos and macros taken off its area
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}
set blocked 0.0
foreach keepout $keepouts {
  set blocked [expr {$blocked + [overlap $box $keepout]}]
}
set box_area [expr {double($bx2 - $bx1) * ($by2 - $by1)}]
set free_area [expr {($box_area - $blocked) / ($dbu * $dbu)}]
set inside 0.0
set array_inside 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  set area [expr {[overlap $box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]] / ($dbu * $dbu)}]
  set inside [expr {$inside + $area}]
  if {[string match u_mac_array.* [$inst getName]]} {
    set array_inside [expr {$array_inside + $area}]
  }
}
figure array_box_free_um2 [format %.0f $free_area]
figure array_box_cell_um2 [format %.0f $inside]
figure array_box_density_pct [format %.1f [expr {100 * $inside / $free_area}]]
figure array_box_own_share_pct [format %.1f [expr {100 * $array_inside / $inside}]]

# nets on the logic paths from register groups to register groups
# A path runs from a register's output through gates to the next register or macro; a net counts when one of
# its paths ends on a target register.
proc is_stage {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}
proc reaches {net pattern} {
  global reach_memo
  set key "[$net getName] $pattern"
  if {[info exists reach_memo($key)]} {
    return $reach_memo($key)
  }
  set reach_memo($key) 0
  set found 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_stage $inst]} {
      if {[string match $pattern [$inst getName]]} {
        set found 1
      }
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [reaches [$pin getNet] $pattern]} {
        set found 1
      }
    }
  }
  set reach_memo($key) $found
}
proc path_nets {sources pattern} {
  set nets [dict create]
  set first [dict create]
  set todo {}
  foreach inst $sources {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [reaches [$iterm getNet] $pattern]} {
        lappend todo [$iterm getNet]
        dict set first [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_stage $inst]} continue
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [reaches [$pin getNet] $pattern]} {
          lappend todo [$pin getNet]
        }
      }
    }
  }
  list [dict values $first] [dict values $nets]
}
proc hpwl {net} {
  set box [$net getTermBBox]
  expr {([$box dx] + [$box dy]) / double($::dbu)}
}
proc total_hpwl {nets} {
  set total 0.0
  foreach net $nets {
    set total [expr {$total + [hpwl $net]}]
  }
  return $total
}
proc registers {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[is_stage $inst] && ![[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
set buses [dict create]
foreach {name sources target} {
  history_to_array u_history.* u_mac_array.*
  coef_to_array u_coef.* u_mac_array.*
  capture_to_operand u_history.bank*rd_data* u_history.col_*
} {
  lassign [path_nets [registers $sources] $target] first nets
  dict set buses $name [list $first $nets]
  figure ${name}_nets "[llength $first] leaving, [llength $nets] on the paths"
  figure ${name}_first_hpwl_um [format %.0f [total_hpwl $first]]
  figure ${name}_hpwl_um [format %.0f [total_hpwl $nets]]
}

# macro outputs to their capture registers
set dout_nets {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend dout_nets $net
    }
  }
}
set longest 0.0
set total 0.0
foreach net $dout_nets {
  set length [hpwl $net]
  set total [expr {$total + $length}]
  if {$length > $longest} {
    set longest $length
    set longest_name [$net getName]
  }
}
figure macro_output_nets [llength $dout_nets]
figure macro_output_hpwl_max_um "[format %.1f $longest] $longest_name"
figure macro_output_hpwl_mean_um [format %.1f [expr {$total / [llength $dout_nets]}]]

# global route as the placement run does it
dict for {layer adjustment} $groute_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $out.congestion.rpt -guide_file $out.guide -verbose
estimate_parasitics -global_routing
figure groute_wns_ns [format %.3f [sta::worst_slack -max]]
figure groute_tns_ns [format %.3f [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $out.groute_timing
report_checks -path_delay max -digits 3 >> $out.groute_timing

# routed length of the buses
dict for {name lists} $buses {
  lassign $lists first nets
  foreach {kind group} [list first $first all $nets] {
    set file $out.${name}_${kind}.wires
    report_wire_length -net [lmap net $group { $net getName }] -global_route -file $file
    set channel [open $file]
    set total 0.0
    foreach line [split [read $channel] \n] {
      if {[lindex $line 0] eq "grt:"} {
        set total [expr {$total + [lindex $line 2]}]
      }
    }
    close $channel
    figure ${name}_${kind}_groute_um [format %.0f $total]
  }
}

close $report
