# Enid-CHE floorplan

source flow/setup.tcl
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# find the macros by master and bank index
proc bank_instances {block master} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set indexes [regexp -all -inline {\d+} [$inst getName]]
    if {![llength $indexes]} {
      error "macro [$inst getName] has no bank index"
    }
    set index [lindex $indexes end]
    if {[dict exists $banks $index]} {
      error "two $master instances claim bank $index"
    }
    dict set banks $index $inst
  }
  return $banks
}
set history [bank_instances $block $history_macro]
set coef [bank_instances $block $coef_macro]
if {[lsort -integer [dict keys $history]] ne {0 1 2 3 4 5}} {
  error "history banks found: [dict keys $history], expected 0 to 5"
}
if {[lsort -integer [dict keys $coef]] ne {0 1}} {
  error "coefficient banks found: [dict keys $coef], expected 0 and 1"
}

# measure the cells
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set history_master [[dict get $history 0] getMaster]
set coef_master [[dict get $coef 0] getMaster]
set history_width [expr {[$history_master getWidth] / double($dbu)}]
set history_height [expr {[$history_master getHeight] / double($dbu)}]
set coef_width [expr {[$coef_master getWidth] / double($dbu)}]
set coef_height [expr {[$coef_master getHeight] / double($dbu)}]

# size the core from the synthesized area
# The width never drops below three banks and two gaps of two halos, so the utilization can only fall below
# its target.
set site_object [[[[ord::get_db] findMaster sg13g2_inv_1] getLib] findSite $site]
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $floorplan_utilization}]
set core_width [expr {sqrt($core_area * $floorplan_aspect)}]
set least_width [expr {3 * $history_width + 2 * $floorplan_history_gap_min}]
if {$core_width < $least_width} {
  set core_width $least_width
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $floorplan_aspect / $row_height) * $row_height}]

# keep the frozen outline
# The core was sized from the first synthesis and froze with the RTL, so later netlists keep it.
if {[llength $floorplan_frozen_core]} {
  lassign $floorplan_frozen_core core_width core_height
}
set margin_x [expr {ceil($floorplan_core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($floorplan_core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] -site $site
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# place the history rows against the north and south core edges
set gap [expr {($core_width - 3 * $history_width) / 2}]
set grid [expr {[$tech getManufacturingGrid] / double($dbu)}]
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}
set north_y [expr {$margin_y + $core_height - $history_height}]
set south_y $margin_y
foreach {row orientation y} [list north R0 $north_y south MX $south_y] {
  set column 0
  foreach bank [dict get $floorplan_history_rows $row] {
    set x [expr {$margin_x + $column * ($history_width + $gap)}]
    set inst [dict get $history $bank]
    $inst setOrient $orientation
    $inst setLocation [expr {round([snap $x $grid] * $dbu)}] [expr {round([snap $y $grid] * $dbu)}]
    incr column
  }
}

# place the coefficient banks
# The stack is the plan's floorplan. Side by side is the alternative it was judged against, which
# FLOORPLAN_ARRANGEMENT=side_by_side builds again.
if {$floorplan_coef_arrangement eq "side_by_side"} {
  # set the coefficient banks side by side at the spine centre, pins facing south onto the array
  # Their pin edge stays where the upper bank of the stack has it, and the gap between them is as wide as the
  # history rows' gaps, so that the buses of history bank 1 can pass between them on Metal2 to Metal4.
  set coef_gap $gap
  set centre_x [expr {$margin_x + $core_width / 2}]
  set coef_y [expr {$margin_y + $core_height / 2 + $floorplan_coef_channel / 2}]
  foreach {bank x} [list 0 [expr {$centre_x - $coef_gap / 2 - $coef_width}] 1 [expr {$centre_x + $coef_gap / 2}]] {
    set inst [dict get $coef $bank]
    $inst setOrient R0
    $inst setLocation [expr {round([snap $x $grid] * $dbu)}] [expr {round([snap $coef_y $grid] * $dbu)}]
  }
} else {
  # stack the coefficient banks at the spine centre, pins facing across the channel
  set coef_x [expr {$margin_x + ($core_width - $coef_width) / 2}]
  set centre_y [expr {$margin_y + $core_height / 2}]
  set upper_y [expr {$centre_y + $floorplan_coef_channel / 2}]
  set lower_y [expr {$centre_y - $floorplan_coef_channel / 2 - $coef_height}]
  foreach {position orientation y} [list upper R0 $upper_y lower MX $lower_y] {
    set inst [dict get $coef [dict get $floorplan_coef_stack $position]]
    $inst setOrient $orientation
    $inst setLocation [expr {round([snap $coef_x $grid] * $dbu)}] [expr {round([snap $y $grid] * $dbu)}]
  }
}

# keep cells out of the halos
set halo [expr {round($floorplan_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
cut_rows -halo_width_x $floorplan_halo -halo_width_y $floorplan_halo -row_min_width $floorplan_halo

# check the macros
set grid_dbu [$tech getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] % $grid_dbu || [$box yMin] % $grid_dbu} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# place the pins in their edges and gaps
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}
proc span {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box xMax]
}
lassign $floorplan_north_pin_gap left right
set north_gap [list [lindex [span [dict get $history $left]] 1] [lindex [span [dict get $history $right]] 0]]
lassign $floorplan_south_pin_gap left right
set south_gap [list [lindex [span [dict get $history $left]] 1] [lindex [span [dict get $history $right]] 0]]
set spine_low [expr {round(($margin_y + $history_height) * $dbu)}]
set spine_high [expr {round(($margin_y + $core_height - $history_height) * $dbu)}]
proc microns {values dbu} {
  join [lmap value $values { format %.3f [expr {$value / double($dbu)}] }] -
}
set_io_pin_constraint -pin_names [port_names $floorplan_north_pins] -region top:[microns $north_gap $dbu]
set_io_pin_constraint -pin_names [port_names $floorplan_south_pins] -region bottom:[microns $south_gap $dbu]
set_io_pin_constraint -pin_names [port_names $floorplan_west_pins] -region left:[microns [list $spine_low $spine_high] $dbu]
set_io_pin_constraint -pin_names [port_names $floorplan_east_pins] -region right:[microns [list $spine_low $spine_high] $dbu]
place_pins -hor_layers [dict get $floorplan_pin_layers horizontal] -ver_layers [dict get $floorplan_pin_layers vertical] \
  -min_distance 1 -min_distance_in_tracks

# swap in the scan flip-flops
source flow/scan_swap.tcl
read_constraints

# build the power grid
source flow/pdn.tcl

# fence the wrappers, the array and the crossbar
# The regions follow the stack's channel, so the alternative goes without them.
if {$floorplan_coef_arrangement eq "stacked"} {
  source flow/regions.tcl
}

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
