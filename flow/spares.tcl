# Enid-CHE spare cells

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {round($spare_reach_plan * $dbu)}]
set pitch [expr {round($spare_grid * $dbu)}]
set spacing [expr {round($spare_spacing * $dbu)}]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

# clock of a register as its neighbours share it: the output of the gate nearest the clock port, or the port's
# own net where no gate stands between
proc shared_clock {net} {
  global clock_gate_cell
  set shared ""
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$shared eq "" ? $net : $shared}]]
      }
    }
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$driver eq ""} {
      error "spares: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
      set net [[$inst findITerm CLK] getNet]
      set shared [$driver getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    if {[llength $inputs] != 1} {
      error "spares: clock of [$net getName] passes [$inst getName], which is no buffer"
    }
    set net [lindex $inputs 0]
  }
  error "spares: clock of [$net getName] is too deep"
}

# registers by place and clock
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_swap]} continue
  set box [$inst getBBox]
  lassign [shared_clock [[$inst findITerm CLK] getNet]] port net
  lappend registers [list [$box xCenter] [$box yCenter] $net $port $inst]
}
puts "spares: [llength $registers] registers to cover within $spare_reach_plan um"

# cluster footprint: flip-flops and the gate in one row, the rest in the next
set tie_low_master [$db findMaster [lindex [split $spare_tie_low /] 0]]
set tie_high_master [$db findMaster [lindex [split $spare_tie_high /] 0]]
set tie_count [dict create low 0 high 0]
set rows_content {{} {}}
foreach {kind master_name count} $spare_cluster {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set row [expr {$kind in {flop gate} ? 0 : 1}]
  for {set index 0} {$index < $count} {incr index} {
    lset rows_content $row [concat [lindex $rows_content $row] [list [list $kind$index $master]]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      set pin [$mterm getName]
      if {$kind in {flop gate} && $pin in {CLK SCE SCD GATE}} continue
      dict incr tie_count [expr {$pin in $spare_high_pins ? "high" : "low"}]
    }
  }
}
foreach value {low high} {
  set ties [expr {([dict get $tie_count $value] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set master [expr {$value eq "low" ? $tie_low_master : $tie_high_master}]
  for {set index 0} {$index < $ties} {incr index} {
    lset rows_content 1 [concat [lindex $rows_content 1] [list [list tie_$value$index $master]]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_width 0
foreach content $rows_content {
  set width 0
  foreach item $content {
    incr width [[lindex $item 1] getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {2 * $row_height}]

# reach counts from the middle of the flip-flops, which lead the first row
set flop_offset 0
foreach item [lindex $rows_content 0] {
  if {[string match flop* [lindex $item 0]]} {
    incr flop_offset [[lindex $item 1] getWidth]
  }
}
set flop_offset [expr {$flop_offset / 2}]

# free sites: rows that reach across the cluster, clear of blockages, and wholly inside a region or outside all
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [$box xMin] [$box xMax] [$row getOrient]
}
proc row_covers {y x1 x2} {
  global rows
  if {![dict exists $rows $y]} { return "" }
  set spans [dict get $rows $y]
  foreach {left right orient} $spans {
    if {$x1 >= $left && $x2 <= $right} { return $orient }
  }
  return ""
}
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
  }
}
# room that each region has left for clusters, with the placement's padding of a site either side of each cell
set padded_cluster 0
foreach content $rows_content {
  foreach item $content {
    incr padded_cluster [expr {([[lindex $item 1] getWidth] + 2 * $site_width) * $row_height}]
  }
}
set room [dict create]
foreach region [$block getRegions] {
  set capacity 0.0
  foreach box [$region getBoundaries] {
    set capacity [expr {$capacity + double([$box dx]) * [$box dy] * $spare_region_fill}]
  }
  foreach inst [[lindex [$region getGroups] 0] getInsts] {
    set master [$inst getMaster]
    set capacity [expr {$capacity - double([$master getWidth] + 2 * $site_width) * [$master getHeight]}]
  }
  dict set room $region $capacity
}

proc overlaps {a1 b1 a2 b2 c1 d1 c2 d2} {
  expr {$a1 < $c2 && $c1 < $a2 && $b1 < $d2 && $d1 < $b2}
}
proc free_site {x y} {
  global blocked fences cluster_width cluster_height row_height
  set x2 [expr {$x + $cluster_width}]
  set y2 [expr {$y + $cluster_height}]
  if {[row_covers $y $x $x2] eq "" || [row_covers [expr {$y + $row_height}] $x $x2] eq ""} { return "" }
  foreach box $blocked {
    if {[overlaps $x $y $x2 $y2 {*}$box]} { return "" }
  }
  set inside NULL
  foreach fence $fences {
    lassign $fence f1 g1 f2 g2 region
    if {![overlaps $x $y $x2 $y2 $f1 $g1 $f2 $g2]} continue
    if {$x < $f1 || $y < $g1 || $x2 > $f2 || $y2 > $g2} { return "" }
    set inside $region
  }
  return $inside
}

# candidate sites on a grid, each with the registers it reaches
set bins [dict create]
set index 0
foreach register $registers {
  lassign $register x y
  dict lappend bins [list [expr {$x / $reach}] [expr {$y / $reach}]] $index
  incr index
}
set candidates {}
set reached_by [dict create]
set core_x1 [$core xMin]
set core_y1 [$core yMin]
for {set y [expr {$core_y1 + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {$core_x1 + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set site_x [expr {$core_x1 + (($x - $cluster_width / 2 - $core_x1) / $site_width) * $site_width}]
    set site_y [expr {$core_y1 + (($y - $row_height - $core_y1) / $row_height) * $row_height}]
    set region [free_site $site_x $site_y]
    if {$region eq ""} continue
    set reached {}
    set flop_x [expr {$site_x + $flop_offset}]
    set flop_y [expr {$site_y + $row_height / 2}]
    set bin_x [expr {$flop_x / $reach}]
    set bin_y [expr {$flop_y / $reach}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set bin [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
        if {![dict exists $bins $bin]} continue
        foreach member [dict get $bins $bin] {
          lassign [lindex $registers $member] rx ry
          if {hypot($rx - $flop_x, $ry - $flop_y) <= $reach} {
            lappend reached $member
          }
        }
      }
    }
    if {![llength $reached]} continue
    set candidate [llength $candidates]
    lappend candidates [list $site_x $site_y $flop_x $flop_y $region $reached]
    foreach member $reached {
      dict lappend reached_by $member $candidate
    }
  }
}
puts "spares: [llength $candidates] candidate sites"

# choose sites greedily, each reaching the most registers still far from a cluster
set counts [lmap candidate $candidates { llength [lindex $candidate 5] }]
set covered [dict create]
set chosen {}
while {[dict size $covered] < [llength $registers]} {
  set best -1
  set best_count 0
  set index 0
  foreach count $counts {
    if {$count > $best_count} {
      set best $index
      set best_count $count
    }
    incr index
  }
  set region [lindex $candidates $best 4]
  if {$best >= 0 && $region ne "NULL" && [dict get $room $region] < $padded_cluster} {
    lset counts $best 0
    continue
  }
  if {$best < 0} {
    set index 0
    set shown 0
    foreach register $registers {
      if {![dict exists $covered $index] && $shown < 5} {
        puts [format "spares: register at (%.1f, %.1f) has no free site within reach" \
          [expr {[lindex $register 0] / double($dbu)}] [expr {[lindex $register 1] / double($dbu)}]]
        incr shown
      }
      incr index
    }
    error "spares: [expr {[llength $registers] - [dict size $covered]}] registers lie beyond every free site"
  }
  lappend chosen $best
  if {$region ne "NULL"} {
    dict set room $region [expr {[dict get $room $region] - $padded_cluster}]
  }
  lassign [lindex $candidates $best] site_x site_y best_x best_y
  foreach member [lindex $candidates $best 5] {
    if {[dict exists $covered $member]} continue
    dict set covered $member 1
    foreach candidate [dict get $reached_by $member] {
      lset counts $candidate [expr {[lindex $counts $candidate] - 1}]
    }
  }

  # keep the next clusters apart from this one
  set index 0
  foreach candidate $candidates {
    if {hypot([lindex $candidate 2] - $best_x, [lindex $candidate 3] - $best_y) < $spacing} {
      lset counts $index 0
    }
    incr index
  }
}
puts "spares: [llength $chosen] clusters"

# place and wire each cluster, and list them for the spare check
set listing [open $::env(FLOW_OUTPUT).spares w]
set hung [dict create]
set number 0
set placed 0
foreach candidate $chosen {
  lassign [lindex $candidates $candidate] site_x site_y centre_x centre_y region reached
  set prefix [format "%s%02d_" $spare_prefix $number]
  incr number

  # hang the gate on the clock that most of the registers in reach share
  set votes [dict create]
  foreach member $reached {
    dict incr votes [lindex $registers $member 2]
  }
  set spare_clock [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  set clock_port [lindex [shared_clock $spare_clock] 0]
  set spare_enable [[[$block findInst [dict get $spare_gate_enables $clock_port]] findITerm X] getNet]
  set source [lindex [lmap iterm [$spare_clock getITerms] { expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]} }] 0]
  if {$source eq ""} {
    set source [[lindex [$spare_clock getBTerms] 0] getName]
  }
  dict incr hung $source
  puts $listing [format "cluster %s clock %s port %s at %.2f %.2f" [string trimright $prefix _] $source $clock_port \
    [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}]]

  # place the cells in their two rows
  set insts {}
  foreach content $rows_content offset [list 0 $row_height] {
    set y [expr {$site_y + $offset}]
    set x $site_x
    set orient [row_covers $y $site_x [expr {$site_x + $cluster_width}]]
    foreach item $content {
      lassign $item name master
      set inst [odb::dbInst_create $block $master $prefix$name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict set insts $name $inst
      incr x [$master getWidth]
      incr placed
    }
  }
  if {$region ne "NULL"} {
    foreach inst [dict values $insts] {
      [lindex [$region getGroups] 0] addInst $inst
    }
  }

  # tie every free input, at most a tie cell's fanout to each
  set gclk [odb::dbNet_create $block ${prefix}gclk]
  set loads [dict create low 0 high 0]
  set tie_nets [dict create]
  dict for {name inst} $insts {
    if {[string match tie_* $name]} {
      set value [string trimright [string range $name 4 end] 0123456789]
      set net [odb::dbNet_create $block $prefix[string range $name 4 end]]
      [$inst findITerm [lindex [split [expr {$value eq "low" ? $spare_tie_low : $spare_tie_high}] /] 1]] connect $net
      dict lappend tie_nets $value $net
    }
  }
  dict for {name inst} $insts {
    if {[string match tie_* $name]} continue
    set kind [string trimright $name 0123456789]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$kind eq "flop"} {
          $iterm connect [odb::dbNet_create $block $prefix${name}_q]
        } elseif {$kind eq "gate"} {
          $iterm connect $gclk
        }
        continue
      }
      if {$kind eq "flop" && $pin eq "CLK"} {
        $iterm connect $gclk
      } elseif {$kind eq "gate" && $pin eq "CLK"} {
        $iterm connect $spare_clock
      } elseif {$kind eq "gate" && $pin eq "GATE"} {
        $iterm connect $spare_enable
      } elseif {$pin eq "SCE"} {
        $iterm connect $scan_enable_net
      } elseif {$pin eq "SCD"} {
        # left open for the second stitch of the chains
      } else {
        set value [expr {$pin in $spare_high_pins ? "high" : "low"}]
        set net [lindex [dict get $tie_nets $value] [expr {[dict get $loads $value] / $spare_tie_fanout}]]
        dict incr loads $value
        $iterm connect $net
      }
    }
  }

  # keep the combinational spares and ties from repair and the dead-logic sweeps
  # The flip-flops and gates stay free until the clock trees stand, since the tree builder moves their clock pins.
  dict for {name inst} $insts {
    if {![string match flop* $name] && $name ne "gate0"} {
      $inst setDoNotTouch 1
    }
  }
}

close $listing
dict for {name count} $hung {
  puts "spares: $count clusters behind $name"
}
puts "spares: $placed cells in [llength $chosen] clusters"
