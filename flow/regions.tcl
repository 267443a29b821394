# Enid-CHE placement regions

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [$row_site getHeight]
set site_width [$row_site getWidth]
set halo [expr {round($floorplan_halo * $dbu)}]

# names as the RTL writes them, without the netlist's escapes
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc instances_by_bank {block pattern} {
  set banks [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [plain_name $inst] -> bank]} {
      dict lappend banks $bank $inst
    }
  }
  return $banks
}

# add the gates whose every load lies in the group
# Registers stay where their names put them. A gate that also feeds other logic, a port or a macro stays free,
# so the groups never compete for a cell. Clock gates stay with the clock tree.
proc absorb_logic {members} {
  global clock_gate_cell
  set inside [dict create]
  foreach inst $members {
    dict set inside $inst 1
  }
  set queue $members
  set added {}
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set gate [$driver getInst]
        set master [$gate getMaster]
        if {[dict exists $inside $gate] || [$master isBlock] || [$master isSequential] || [$master getName] eq $clock_gate_cell ||
            [$gate getGroup] ne "NULL"} continue
        set owned 1
        foreach output [$gate getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set load_net [$output getNet]
          if {[llength [$load_net getBTerms]]} {
            set owned 0
          }
          foreach load [$load_net getITerms] {
            if {[$load isInputSignal] && ![dict exists $inside [$load getInst]]} {
              set owned 0
            }
          }
        }
        if {$owned} {
          dict set inside $gate 1
          lappend added $gate
          lappend queue $gate
        }
      }
    }
  }
  return $added
}

# area as global placement sees it, with its padding on each cell
proc placed_area {insts} {
  global regions_cell_padding site_width
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth] + $regions_cell_padding * $site_width) * [$master getHeight]}]
  }
  return $area
}

# mean position along the edge of the macro pins that a cell reads or drives
proc macro_pin_x {inst macro} {
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $macro} continue
      if {([$iterm isOutputSignal] && [$other isInputSignal]) || ([$iterm isInputSignal] && [$other isOutputSignal])} {
        set box [$other getBBox]
        incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr count
      }
    }
  }
  expr {$count ? $sum / $count : ""}
}

proc row_floor {value} {
  global core row_height
  expr {[$core yMin] + (($value - [$core yMin]) / $row_height) * $row_height}
}
proc row_ceil {value} {
  global core row_height
  expr {[$core yMin] + (($value - [$core yMin] + $row_height - 1) / $row_height) * $row_height}
}
proc site_round {value} {
  global core site_width
  expr {[$core xMin] + round(double($value - [$core xMin]) / $site_width) * $site_width}
}
proc microns {value} {
  global dbu
  format %.1f [expr {$value / double($dbu)}]
}

proc fence {name box members} {
  global block regions_type
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $regions_type
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  return [expr {[placed_area $members] / (double($x2 - $x1) * ($y2 - $y1))}]
}

# strips along each SRAM's read-data edge for its wrapper's registers
# The edge is the side of the placed box that the DOUT pins lie on, so the strips follow the orientation. Each
# strip holds the registers whose macro pins lie above it, so that no capture register slides along the edge
# towards its loads. Registers without a macro pin go to the strip under the pins' centre. Strips are as deep as
# their cells need at the strip density, in whole rows. They start some rows off the halo, because placement
# repair puts a tie cell at every tied SRAM pin, and buffers near the pins, outside any group. The legaliser
# would otherwise push those across the strip.
set strips [dict create]
set bank_macros [dict create]
foreach {store pattern} [list history $regions_history_wrapper coef $regions_coef_wrapper] {
  dict for {bank insts} [instances_by_bank $block $pattern] {
    set macros [lmap inst $insts { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    if {[llength $macros] != 1} {
      error "regions: $store bank $bank has [llength $macros] macros"
    }
    set macro [lindex $macros 0]
    set box [$macro getBBox]

    set pins_x 0
    set pins_y 0
    set pins 0
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || ![string match $regions_dout_pins [[$iterm getMTerm] getName]]} continue
      set pin [$iterm getBBox]
      incr pins_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      incr pins_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      incr pins
    }
    if {!$pins} {
      error "regions: [$macro getName] has no $regions_dout_pins pins"
    }
    set pins_x [expr {$pins_x / $pins}]
    set pins_y [expr {$pins_y / $pins}]
    set sides [dict create south [expr {$pins_y - [$box yMin]}] north [expr {[$box yMax] - $pins_y}] \
      west [expr {$pins_x - [$box xMin]}] east [expr {[$box xMax] - $pins_x}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $sides] 0]
    if {$side ni {north south}} {
      error "regions: the read data of [$macro getName] leaves on its $side side"
    }

    set count [expr {int(ceil([$box dx] / ($regions_strip_length * $dbu)))}]
    set length [expr {double([$box dx]) / $count}]
    set segments [dict create]
    foreach inst $insts {
      if {$inst eq $macro} continue
      set x [macro_pin_x $inst $macro]
      if {$x eq ""} {
        set x $pins_x
      }
      set index [expr {min($count - 1, max(0, int(($x - [$box xMin]) / $length)))}]
      dict lappend segments $index $inst
    }
    set cells 0
    set deepest 0
    set gap [expr {$regions_strip_gap_rows * $row_height}]
    set edge_y [expr {$side eq "south" ? [row_floor [expr {[$box yMin] - $halo}]] - $gap : [row_ceil [expr {[$box yMax] + $halo}]] + $gap}]
    dict for {index registers} $segments {
      set members [concat $registers [absorb_logic $registers]]
      set needed [expr {[placed_area $members] / ([dict get $regions_strip_density $store] * $length * $row_height)}]
      set rows [expr {max($regions_strip_rows_min, int(ceil($needed)))}]
      set deepest [expr {max($deepest, $rows)}]
      set depth [expr {$rows * $row_height}]
      set x1 [site_round [expr {[$box xMin] + $index * $length}]]
      set x2 [site_round [expr {[$box xMin] + ($index + 1) * $length}]]
      if {$side eq "south"} {
        fence ${store}_bank${bank}_$index [list $x1 [expr {$edge_y - $depth}] $x2 $edge_y] $members
      } else {
        fence ${store}_bank${bank}_$index [list $x1 $edge_y $x2 [expr {$edge_y + $depth}]] $members
      }
      incr cells [llength $members]
    }
    puts [format "regions: %s bank %s, %d cells in %d strips of %s um at y %s, up to %d rows deep" $store $bank $cells \
      [dict size $segments] [microns $length] [microns $edge_y] $deepest]
    set far_y [expr {$side eq "south" ? $edge_y - $deepest * $row_height : $edge_y + $deepest * $row_height}]
    dict set bank_macros $store $bank $macro
    dict set strips $store $bank [list [$box xMin] [expr {min($edge_y, $far_y)}] [$box xMax] [expr {max($edge_y, $far_y)}]]
  }
}

# channel between the coefficient banks for the array, the crossbar and the coefficient word
# It spans the macros' width between their strips and grows sideways into the spine where the group needs
# more room at the channel density.
set coef_strips [dict values [dict get $strips coef]]
if {[llength $coef_strips] != 2} {
  error "regions: [llength $coef_strips] coefficient strips, expected two"
}
lassign [lsort -index 1 -integer $coef_strips] lower upper
set y1 [lindex $lower 3]
set y2 [lindex $upper 1]
if {$y2 <= $y1} {
  error "regions: the coefficient banks do not face each other across a channel"
}
set registers {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
  set name [plain_name $inst]
  foreach pattern $regions_channel_registers {
    if {[regexp $pattern $name]} {
      lappend registers $inst
      break
    }
  }
}
if {![llength $registers]} {
  error "regions: no channel registers found"
}
set members [concat $registers [absorb_logic $registers]]
set x1 [lindex $lower 0]
set x2 [lindex $lower 2]
set width [expr {[placed_area $members] / ($regions_channel_density * ($y2 - $y1))}]
if {$width > $x2 - $x1} {
  set centre [expr {($x1 + $x2) / 2}]
  set x1 [site_round [expr {$centre - $width / 2}]]
  set x2 [site_round [expr {$centre + $width / 2}]]
}
set fill [fence channel [list $x1 $y1 $x2 $y2] $members]
puts [format "regions: channel, %d cells (%d registers) in %s x %s um from (%s, %s), %.0f%% full" [llength $members] \
  [llength $registers] [microns [expr {$x2 - $x1}]] [microns [expr {$y2 - $y1}]] [microns $x1] [microns $y1] [expr {100 * $fill}]]

set channel_y [expr {($y1 + $y2) / 2}]

# keep the mouths of the channel between the banks thin
# Every bus that enters the channel from the spine turns into it at the banks' ends, where the banks leave it
# no vertical tracks, and global routing overflows there on Metal3 when the mouths hold the array's cells. The
# strips at the banks' pin edges stay as they are.
set mouth_depth [expr {round($regions_mouth_depth * $dbu)}]
foreach edge [list [lindex $lower 0] [lindex $lower 2]] {
  set mouth [odb::dbBlockage_create $block [expr {$edge - $mouth_depth}] $y1 [expr {$edge + $mouth_depth}] $y2]
  $mouth setMaxDensity $regions_mouth_density
  puts "regions: channel mouth from ([microns [expr {$edge - $mouth_depth}]], [microns $y1]) to\
    ([microns [expr {$edge + $mouth_depth}]], [microns $y2]) at most $regions_mouth_density% full"
}

# keep the bands between the stack and the history rows free of cells
# They carry the buses of the middle history banks round the coefficient banks. Timing-driven placement fills
# them with logic otherwise, and global routing then overflows at the coefficient banks' corners.
dict for {bank macro} [dict get $bank_macros coef] {
  set box [$macro getBBox]
  set band_x1 [expr {[$box xMin] - $halo}]
  set band_x2 [expr {[$box xMax] + $halo}]
  set above [expr {[$box yMin] > $channel_y}]
  set band_y1 [expr {$above ? [$box yMax] + $halo : [$core yMin]}]
  set band_y2 [expr {$above ? [$core yMax] : [$box yMin] - $halo}]
  dict for {history_bank strip} [dict get $strips history] {
    lassign $strip strip_x1 strip_y1 strip_x2 strip_y2
    if {$strip_x2 <= $band_x1 || $strip_x1 >= $band_x2} continue
    if {$above && $strip_y1 >= $band_y1} {
      set band_y2 [expr {min($band_y2, $strip_y1)}]
    } elseif {!$above && $strip_y2 <= $band_y2} {
      set band_y1 [expr {max($band_y1, $strip_y2)}]
    }
  }
  odb::dbBlockage_create $block $band_x1 $band_y1 $band_x2 $band_y2
  puts "regions: no cells from ([microns $band_x1], [microns $band_y1]) to ([microns $band_x2], [microns $band_y2])"
}
