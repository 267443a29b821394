# Enid-CHE clock trees

source flow/setup.tcl
source flow/corners.tcl
source flow/clock_tree.tcl
source flow/report.tcl
set out $::env(FLOW_OUTPUT)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# buffer every port that switches, so that no port meets logic directly
# Ports under case analysis are left out by the port buffering, so they get a buffer of their own.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $scan_clocks} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match $port_buffer_cells [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer -net_name port_buffer
    puts "clock: port [$bterm getName] buffered"
  }
}
detailed_placement

# find the trunk: down the north gap to the coefficient channel, then along it to the spine's centre
proc bank_box {master index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [lindex [regexp -all -inline {\d+} [$inst getName]] end] == $index} {
      return [$inst getBBox]
    }
  }
  error "no bank $index of $master"
}
lassign $floorplan_north_pin_gap left right
set trunk_x [expr {([[bank_box $history_macro $left] xMax] + [[bank_box $history_macro $right] xMin]) / 2}]
set trunk_top [expr {[[bank_box $history_macro $left] yMin] - round($floorplan_halo * $dbu)}]
set upper [bank_box $coef_macro [dict get $floorplan_coef_stack upper]]
set lower [bank_box $coef_macro [dict get $floorplan_coef_stack lower]]
set trunk_y [expr {([$upper yMin] + [$lower yMax]) / 2}]
set trunk_end [expr {([$upper xMin] + [$upper xMax]) / 2}]
puts [format "clock: trunk at x %.1f from y %.1f to %.1f, then to x %.1f" [expr {$trunk_x / double($dbu)}] \
  [expr {$trunk_top / double($dbu)}] [expr {$trunk_y / double($dbu)}] [expr {$trunk_end / double($dbu)}]]

# move each unit's clock gate to the point of the trunk nearest its registers
# Gates of register groups inside a unit stay beside their registers.
foreach port $scan_clocks {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set gate [$iterm getInst]
    if {[[$gate getMaster] getName] ne $clock_gate_cell} continue
    set name [$gate getName]
    if {[llength [lmap pattern $clock_leaf_gates { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set box [[$load getInst] getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
      incr count
    }
    set load_x [expr {$sum_x / $count}]
    set load_y [expr {$sum_y / $count}]
    if {$clock_gate_place eq "loads"} {
      $gate setLocation $load_x $load_y
      $gate setPlacementStatus PLACED
      puts "clock: gate $name of $count loads moved to their centre"
      continue
    }
    set down_y [expr {min(max($load_y, $trunk_y), $trunk_top)}]
    set across_x [expr {min(max($load_x, $trunk_x), $trunk_end)}]
    if {hypot($load_x - $trunk_x, $load_y - $down_y) <= hypot($load_x - $across_x, $load_y - $trunk_y)} {
      $gate setLocation $trunk_x $down_y
    } else {
      $gate setLocation $across_x $trunk_y
    }
    $gate setPlacementStatus PLACED
    puts "clock: gate $name of $count loads moved to the trunk"
  }
}

# move each gate of a register group to the centre of its registers
# Placement put some by their enable logic, up to 1.5 mm from the registers that they clock, and the tree
# below such a gate then came last of all at 7.5 ns.
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell || [string match ${spare_prefix}* [$gate getName]]} continue
  set feeder [lindex [lmap pin [[[$gate findITerm CLK] getNet] getITerms] { expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]} }] 0]
  if {$feeder eq "" || [[$feeder getMaster] getName] ne $clock_gate_cell} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} continue
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $gate setPlacementStatus PLACED
}
detailed_placement

# take the spare gates off their clocks while the trees are built
# The tree builder gathers them into leaves of their own, whose wires cost a quarter of a milliwatt at full
# load, so each joins an existing leaf afterwards.
set spare_gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]] || [[$inst getMaster] getName] ne $clock_gate_cell} continue
  set clock_pin [$inst findITerm CLK]
  dict set spare_gates $inst [$clock_pin getNet]
  $clock_pin disconnect
}

# lead the SRAM clock pins by a latency that the tree builds as skew
# Each macro's build lead is given as a negative pin latency, so the tree taps the SRAM clocks that much
# earlier than the registers. The tree removes the latency once it is built.
dict for {master lead} $clock_sram_lead_build {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend pins [get_pins [$inst getName]/$clock_sram_pin]
    }
  }
  if {![llength $pins]} {
    error "clock: no clock pin of $master"
  }
  set_clock_latency [expr {-$lead}] $pins
}

# build both trees from the north gap
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -sink_clustering_buffer $clock_leaf_buffer \
  -max_slew $clock_max_slew -latency_as_skew
hang_spare_gates $spare_gates
set_propagated_clock [all_clocks]

# move the root buffers of both trees to the mouth of the north gap, at the head of the trunk
foreach port $scan_clocks {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set root [$iterm getInst]
    if {[[$root getMaster] getName] ni $clock_buffers && [[$root getMaster] getName] ne $clock_root_buffer} continue
    $root setLocation $trunk_x $trunk_top
    $root setPlacementStatus PLACED
    puts "clock: root [$root getName] moved to the head of the trunk"

    # move each buffer of the levels above the leaves halfway between its driver and its loads
    # The tree builder put the first repeater below the root 1.3 mm away from both, a detour that every sink
    # of the clock paid, and routed branches below the gates back and forth. Levels are taken from the root
    # down, through the gates, which stay, so that each driver stands where it will stay.
    set level [list $root]
    while {[llength $level]} {
      set next {}
      foreach driver $level {
        set output [lindex [lmap pin [$driver getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
        set loads [lmap pin [[$output getNet] getITerms] { expr {[$pin isInputSignal] ? [$pin getInst] : [continue]} }]
        set inner [concat $clock_buffers $clock_root_buffer $clock_gate_cell]
        if {[llength [lmap load $loads { expr {[[$load getMaster] getName] in $inner ? [continue] : $load} }]]} {
          continue
        }
        set driver_box [$driver getBBox]
        foreach buffer $loads {
          if {[[$buffer getMaster] getName] eq $clock_gate_cell} {
            lappend next $buffer
            continue
          }
          set below [lindex [lmap pin [$buffer getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
          set sum_x 0
          set sum_y 0
          set count 0
          foreach pin [[$below getNet] getITerms] {
            if {![$pin isInputSignal]} continue
            set box [[$pin getInst] getBBox]
            incr sum_x [$box xCenter]
            incr sum_y [$box yCenter]
            incr count
          }
          if {!$count} continue
          set x [expr {([$driver_box xCenter] + $sum_x / $count) / 2}]
          set y [expr {([$driver_box yCenter] + $sum_y / $count) / 2}]
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          lappend next $buffer
        }
      }
      set level $next
    }
  }
}
detailed_placement
estimate_parasitics -placement
set sinks [clock_sinks]

# balance the trees and lead the SRAM clock pins
# The balancing chain stands in the north gap, from the clock pins down towards the roots.
set pin_box [[lindex [[$block findBTerm [lindex $scan_clocks 0]] getBPins] 0] getBBox]
balance_clock_trees $sinks [expr {$trunk_x / double($dbu)}] [expr {[$pin_box yMin] / double($dbu) - 40}] \
  {estimate_parasitics -placement}
lead_sram_clocks $sinks $clock_sram_lead_aim {estimate_parasitics -placement}
cap_clock_insertion $sinks $clock_insertion_aim {estimate_parasitics -placement}
detailed_placement

# keep the spare flip-flops and gates from the repairs, now that the trees have taken their clock pins
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# port budgets now follow the mean register arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
add_sram_hold_margin
estimate_parasitics -placement

# repair setup at the slow corner and hold at both
repair_timing -setup -setup_margin $clock_setup_margin
repair_timing -hold -hold_margin $clock_hold_margin
detailed_placement
check_placement -verbose
check_supplies

# report timing and the trees
estimate_parasitics -placement
report_stage $out

write_db $out.odb
write_def $out.def
