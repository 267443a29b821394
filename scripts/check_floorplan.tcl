# Enid-CHE floorplan and scan check

source flow/setup.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc judge {ok what} {
  global failures
  if {$ok} {
    puts "check_floorplan: pass $what"
  } else {
    puts "check_floorplan: FAIL $what"
    incr failures
  }
}
proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# damage the design for the check's own test
if {[info exists ::env(FLOOR_CHECK_DAMAGE)] && $::env(FLOOR_CHECK_DAMAGE) ne ""} {
  puts "check_floorplan: damaging the design with $::env(FLOOR_CHECK_DAMAGE)"
  source $::env(FLOOR_CHECK_DAMAGE)
}

# utilization and outline
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
judge [expr {$utilization >= $floorplan_utilization - 0.005 && $utilization <= $floorplan_utilization + $check_utilization_growth}] \
  [format "utilization %.1f%% of the core, from %.0f%% at synthesis" [expr {100 * $utilization}] [expr {100 * $floorplan_utilization}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
judge [expr {abs($aspect - $floorplan_aspect) < 0.02}] [format "core aspect %.3f" $aspect]

# macros: count, orientation, rows against the core edges, halos
set history {}
set coef {}
foreach inst $macros {
  set index [lindex [regexp -all -inline {\d+} [$inst getName]] end]
  switch [[$inst getMaster] getName] \
    $history_macro { dict set history $index $inst } \
    $coef_macro { dict set coef $index $inst }
}
judge [expr {[lsort -integer [dict keys $history]] eq {0 1 2 3 4 5}}] "history banks 0 to 5 found"
judge [expr {[lsort -integer [dict keys $coef]] eq {0 1}}] "coefficient banks 0 and 1 found"
foreach {row orientation} {north R0 south MX} {
  foreach bank [dict get $floorplan_history_rows $row] {
    if {![dict exists $history $bank]} continue
    set inst [dict get $history $bank]
    set box [$inst getBBox]
    set edge [expr {$row eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    judge [expr {[$inst getOrient] eq $orientation && $edge && [$inst isFixed]}] \
      "history bank $bank [$inst getOrient] against the $row core edge"
  }
}
if {[dict size $coef] == 2} {
  set upper [dict get $coef [dict get $floorplan_coef_stack upper]]
  set lower [dict get $coef [dict get $floorplan_coef_stack lower]]
  set channel [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  judge [expr {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX"}] "coefficient banks R0 over MX"
  judge [expr {abs($channel - $floorplan_coef_channel) < 1.0}] [format "coefficient channel %.1f um" $channel]
}
set halo [expr {round($floorplan_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
        [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
      incr intruders
    }
  }
}
judge [expr {$intruders == 0}] "no cell within $floorplan_halo um of a macro ($intruders found)"

# pins on their edges and in their gaps
proc pin_box {port} {
  global block
  set bterm [$block findBTerm $port]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}
set gaps [dict create]
foreach {name left right} [list north {*}$floorplan_north_pin_gap south {*}$floorplan_south_pin_gap] {
  if {[dict exists $history $left] && [dict exists $history $right]} {
    dict set gaps $name [list [[[dict get $history $left] getBBox] xMax] [[[dict get $history $right] getBBox] xMin]]
  }
}
set spine_low [tcl::mathfunc::max {*}[lmap bank [dict get $floorplan_history_rows south] {
  expr {[dict exists $history $bank] ? [[[dict get $history $bank] getBBox] yMax] : [$core yMin]}
}]]
set spine_high [tcl::mathfunc::min {*}[lmap bank [dict get $floorplan_history_rows north] {
  expr {[dict exists $history $bank] ? [[[dict get $history $bank] getBBox] yMin] : [$core yMax]}
}]]
foreach {side patterns} [list north $floorplan_north_pins south $floorplan_south_pins west $floorplan_west_pins \
                          east $floorplan_east_pins] {
  set misplaced {}
  set ports [lmap port [get_ports $patterns] { get_full_name $port }]
  foreach port $ports {
    lassign [pin_box $port] x1 y1 x2 y2 layer
    if {$x1 eq ""} {
      lappend misplaced $port
      continue
    }
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    switch $side {
      north { set ok [expr {$y2 == [$die yMax] && $x >= [lindex [dict get $gaps north] 0] && $x <= [lindex [dict get $gaps north] 1]}] }
      south { set ok [expr {$y1 == [$die yMin] && $x >= [lindex [dict get $gaps south] 0] && $x <= [lindex [dict get $gaps south] 1]}] }
      west { set ok [expr {$x1 == [$die xMin] && $y >= $spine_low && $y <= $spine_high}] }
      east { set ok [expr {$x2 == [$die xMax] && $y >= $spine_low && $y <= $spine_high}] }
    }
    if {!$ok} {
      lappend misplaced $port
    }
  }
  judge [expr {[llength $ports] && ![llength $misplaced]}] \
    "[llength $ports] $side pins in place[expr {[llength $misplaced] ? ", not [lrange $misplaced 0 4]" : ""}]"
}

# routing layers
set top_level [[[ord::get_db_tech] findLayer $check_top_layer] getRoutingLevel]
judge [expr {[[[ord::get_db_tech] findLayer [lindex [split $route_signal_layers -] end]] getRoutingLevel] <= $top_level}] \
  "signal routing up to $route_signal_layers"
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
judge [expr {$high_shapes == 0}] "no shape above $check_top_layer ($high_shapes found)"

# scan chains traced from the scan inputs
set scan_masters [dict values $scan_swap]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    dict set scan_flops $inst 0
  }
}
# loads of a net, looking through buffers and inverters that repair put in, and through the scan output gates
# The gates are known by name, since repair may resize them.
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
    set passes [expr {[llength $inputs] == 1 || [string match scan_out_gate_* [$inst getName]]}]
    if {![$master isBlock] && ![$master isSequential] && $passes && [llength $outputs] == 1 &&
        [[lindex $outputs 0] getNet] ne "NULL"} {
      lappend loads {*}[loads_through_buffers [[lindex $outputs 0] getNet]]
    } else {
      lappend loads [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port $bterm]
  }
  return $loads
}
set lengths {}
set chained 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set net [[$block findBTerm $scan_in_port\[$index\]] getNet]
  set chain {}
  while {$net ne "NULL"} {
    set next ""
    foreach load [loads_through_buffers $net] {
      lassign $load kind iterm
      if {$kind eq "pin" && [[$iterm getMTerm] getName] eq "SCD" && [dict exists $scan_flops [$iterm getInst]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [dict get $scan_flops $next]} break
    dict set scan_flops $next 1
    lappend chain $next
    set net [[$next findITerm Q] getNet]
  }
  incr chained [llength $chain]
  set clocks [lsort -unique [lmap inst $chain { get_full_name [lindex [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] 0] }]]
  set last [lindex $chain end]
  set ends_ok [expr {$last ne "" && ![string match $scan_sync_first_stage [$last getName]]}]
  set reaches 0
  if {$last ne ""} {
    foreach load [loads_through_buffers [[$last findITerm Q] getNet]] {
      lassign $load kind bterm
      if {$kind eq "port" && [$bterm getName] eq "$scan_out_port\[$index\]"} {
        set reaches 1
      }
    }
  }
  set spares [llength [lmap inst $chain { expr {[string match ${spare_prefix}* [$inst getName]] ? 1 : [continue]} }]]
  judge [expr {[llength $chain] > 0 && [llength $clocks] == 1 && $ends_ok && $reaches}] \
    "chain $index: [llength $chain] flip-flops on [join $clocks {, }], $spares of them spares, from $scan_in_port\[$index\] to $scan_out_port\[$index\]"
  dict lappend lengths [join $clocks] [llength $chain]
}
judge [expr {$chained == [dict size $scan_flops]}] "$chained of [dict size $scan_flops] scan flip-flops on a chain"

# chain balance by clock, spares included
set percent [expr {100 * $scan_balance_limit}]
set longest_overall 0
dict for {clock counts} $lengths {
  set longest [tcl::mathfunc::max {*}$counts]
  set shortest [tcl::mathfunc::min {*}$counts]
  set allowed [expr {int(floor($scan_balance_limit * $longest))}]
  set longest_overall [expr {max($longest_overall, $longest)}]
  judge [expr {$longest - $shortest <= $allowed}] [format \
    "chains on %s within %g%%: %d to %d flip-flops with the spares, %d apart, at most %d (%g%% of the longest rounded down), longest chain %d flip-flops, shift %d x %g ns = %.2f us" \
    $clock $percent $shortest $longest [expr {$longest - $shortest}] $allowed $percent $longest $longest \
    $scan_shift_period_ns [expr {$longest * $scan_shift_period_ns / 1000.0}]]
}
puts [format "check_floorplan: longest scan chain %d flip-flops, shift %d x %g ns = %.2f us" $longest_overall \
  $longest_overall $scan_shift_period_ns [expr {$longest_overall * $scan_shift_period_ns / 1000.0}]]

# read-capture registers at their history bank's DOUT pins
# A capture register is found from the pin, through any buffers that repair put on the net, so a renamed or
# moved register counts too. The distance runs from the pin's centre to the register's D pin.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach bank [lsort -integer [dict keys $history]] {
  set macro [dict get $history $bank]
  set distances {}
  set pins 0
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || ![string match $regions_dout_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    incr pins
    lassign [centre [$iterm getBBox]] pin_x pin_y
    foreach load [loads_through_buffers [$iterm getNet]] {
      lassign $load kind load_iterm
      if {$kind ne "pin" || ![[[$load_iterm getInst] getMaster] isSequential]} continue
      lassign [centre [$load_iterm getBBox]] x y
      lappend distances [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
  }
  set count [llength $distances]
  set mean [expr {$count ? [tcl::mathop::+ 0.0 {*}$distances] / $count : 0.0}]
  set longest [expr {$count ? [tcl::mathfunc::max {*}$distances] : 0.0}]
  judge [expr {$pins > 0 && $count == $pins && $longest <= $check_capture_distance}] \
    [format "history bank %s: %d capture registers for %d DOUT pins, mean %.1f um, longest %.1f um, limit %.1f um" \
      $bank $count $pins $mean $longest $check_capture_distance]
}

# MAC array registers in the channel between the coefficient banks
# The channel may spill sideways into the spine, up to the overhang past the banks' ends.
if {[dict size $coef] == 2} {
  set upper_box [[dict get $coef [dict get $floorplan_coef_stack upper]] getBBox]
  set lower_box [[dict get $coef [dict get $floorplan_coef_stack lower]] getBBox]
  set overhang [expr {round($check_channel_overhang * $dbu)}]
  set channel [list [expr {min([$upper_box xMin], [$lower_box xMin]) - $overhang}] [$lower_box yMax] \
    [expr {max([$upper_box xMax], [$lower_box xMax]) + $overhang}] [$upper_box yMin]]
  lassign $channel channel_x1 channel_y1 channel_x2 channel_y2
  set array_registers 0
  set outside {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![string match $check_array_registers [$inst getName]]} continue
    incr array_registers
    set box [$inst getBBox]
    if {[$box xMin] < $channel_x1 || [$box xMax] > $channel_x2 || [$box yMin] < $channel_y1 || [$box yMax] > $channel_y2} {
      lappend outside [$inst getName]
    }
  }
  judge [expr {$array_registers > 0 && ![llength $outside]}] [format \
    "%d of %d MAC array registers in the channel from (%.1f, %.1f) to (%.1f, %.1f) um%s" \
    [expr {$array_registers - [llength $outside]}] $array_registers [microns $channel_x1] [microns $channel_y1] \
    [microns $channel_x2] [microns $channel_y2] [expr {[llength $outside] ? ", not [lrange $outside 0 2]" : ""}]]
}

if {$failures} {
  error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: all checks passed"
