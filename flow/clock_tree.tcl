# Enid-CHE clock tree measures and adjustments

# clock sinks by kind: registers, gates and SRAM pins, each as {clock pin}
# Registers are the rising-edge ones, as the port budgets count them. Clock gates are found by their cell.
proc clock_sinks {} {
  global clock_gate_cell
  set block [ord::get_db_block]
  set sinks [dict create register {} gate {} sram {}]
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set inst [$block findInst [get_full_name [$pin instance]]]
      set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
      dict lappend sinks $kind [list [get_name $clock] $pin]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        set clock [lindex [get_property $pin clocks] 0]
        dict lappend sinks gate [list [get_name $clock] $pin]
      }
    }
  }
  return $sinks
}

# early and late arrival of the rising clock edge at a pin, at one corner
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in the $scene corner"
  }
  list $early $late
}

# mean of the midway arrivals at the registers of a clock
proc mean_register_arrival {sinks clock scene} {
  set total 0.0
  set count 0
  foreach sink [dict get $sinks register] {
    lassign $sink name pin
    if {$name ne $clock} continue
    lassign [clock_arrival $pin $scene] early late
    set total [expr {$total + ($early + $late) / 2}]
    incr count
  }
  if {!$count} {
    error "clock $clock has no registers"
  }
  expr {$total / $count}
}

# take a buffer out of a clock net, its loads going to its input net
proc remove_clock_buffer {inst} {
  set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set source [$input getNet]
  set net [$output getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $source
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# delay the earlier tree at its root, or take a delay out of the later one, until the mean register arrivals of
# both clocks meet; the chain stands at x, y (um) and downward
proc balance_clock_trees {sinks x y update} {
  global scan_clocks clock_balance_buffer clock_balance_tolerance
  set block [ord::get_db_block]
  for {set step 0} {$step < 20} {incr step} {
    set means {}
    foreach clock $scan_clocks {
      dict set means $clock [mean_register_arrival $sinks $clock slow]
    }
    set early_clock [lindex [lsort -real -stride 2 -index 1 $means] 0]
    set late_clock [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]
    set gap [expr {[dict get $means $late_clock] - [dict get $means $early_clock]}]
    puts [format "clock: mean register arrival %s, %s %.3f ns later" $means $late_clock $gap]
    if {$gap <= $clock_balance_tolerance} return
    set chain [lmap inst [$block getInsts] {
      expr {[string match ${late_clock}_balance* [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $chain]} {
      puts "clock: [[lindex $chain 0] getName] taken out"
      remove_clock_buffer [lindex $chain 0]
    } else {
      set count [llength [lmap inst [$block getInsts] {
        expr {[string match ${early_clock}_balance* [$inst getName]] ? $inst : [continue]}
      }]]
      insert_buffer -net [[[$block findBTerm $early_clock] getNet] getName] -buffer_cell $clock_balance_buffer \
        -buffer_name ${early_clock}_balance -net_name ${early_clock}_balance -location [list $x [expr {$y - 8 * $count}]]
    }
    eval $update
  }
  error "clock trees still $gap ns apart"
}

# mean midway arrival at the registers that capture an SRAM's read data, named rd_data beside the macro
proc capture_arrival {pin scene} {
  global clock_capture_registers
  set wrapper [regsub {\.[^.]+$} [get_full_name [$pin instance]] ""]
  set total 0.0
  set count 0
  foreach clock_pin [get_pins -of_objects [get_cells $wrapper.$clock_capture_registers] -filter "is_register_clock"] {
    lassign [clock_arrival $clock_pin $scene] early late
    set total [expr {$total + ($early + $late) / 2}]
    incr count
  }
  if {!$count} {
    error "no capture registers $wrapper.$clock_capture_registers"
  }
  expr {$total / $count}
}

# lead of an SRAM clock pin on its capture registers, midway arrivals at one corner
proc sram_lead {pin scene} {
  lassign [clock_arrival $pin $scene] early late
  expr {[capture_arrival $pin $scene] - ($early + $late) / 2}
}

# lead each SRAM clock pin on its capture registers by its macro's range in aims
# A pin that comes too late loses a delay buffer or has its clock gate hung one tree level higher, and one that
# comes too early gets a delay buffer at the pin. A pin that one step would take across the aim stays.
proc lead_sram_clocks {sinks aims update} {
  global scan_clocks clock_gate_cell clock_sram_delay_buffer
  set block [ord::get_db_block]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  foreach sink [dict get $sinks sram] {
    lassign $sink clock pin
    set name [get_full_name $pin]
    lassign [dict get $aims [sram_master $pin]] lead_min lead_max
    set last ""
    for {set step 0} {$step < 6} {incr step} {
      set lead [sram_lead $pin slow]
      puts [format "clock: %s leads by %.3f ns" $name $lead]
      if {$lead >= $lead_min && $lead <= $lead_max} break
      set action [expr {$lead > $lead_max ? "later" : "earlier"}]
      set centre [expr {($lead_min + $lead_max) / 2}]
      if {$last ne "" && $action ne $last} {
        if {abs($previous - $centre) >= abs($lead - $centre)} {
          puts "clock: $name stays, since one step either way leaves the aim"
          break
        }
        set step 6
      }
      set last $action
      set previous $lead
      set inst [$block findInst [get_full_name [$pin instance]]]
      set pin_term [$inst findITerm [get_name $pin]]
      set net [$pin_term getNet]
      set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
      if {$action eq "later"} {
        lassign [$pin_term getAvgXY] found x y
        insert_buffer -load_pins [list $pin] -buffer_cell $clock_sram_delay_buffer -buffer_name sram_clock_delay \
          -net_name sram_clock_delay -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
      } elseif {$driver ne "" && [string match sram_clock_delay* [[$driver getInst] getName]]} {
        puts "clock: [[$driver getInst] getName] taken out"
        remove_clock_buffer [$driver getInst]
      } else {
        while 1 {
          if {$driver eq ""} {
            error "no clock gate ahead of $name"
          }
          set gate [$driver getInst]
          if {[[$gate getMaster] getName] eq $clock_gate_cell} break
          set net [[lindex [lmap iterm [$gate getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
          set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        }
        set gate_input [$gate findITerm CLK]
        set feeder [lindex [lmap iterm [[$gate_input getNet] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set feeder_inputs [lmap iterm [[$feeder getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $feeder_inputs] != 1} {
          error "$name can lead no further: [[$feeder getInst] getName] is no buffer"
        }
        $gate_input disconnect
        $gate_input connect [[lindex $feeder_inputs 0] getNet]
        puts "clock: [$gate getName] hung ahead of [[$feeder getInst] getName]"
      }
      eval $update
    }
  }
}

# master of the SRAM that a clock pin belongs to
proc sram_master {pin} {
  [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] getName
}

# whether the trees meet each other and every SRAM clock pin leads its capture registers within its range
# The aim of the adjustments is narrower, but one delay buffer at an SRAM pin moves it by up to 0.2 ns once
# routed, so holding the layout to the aim would only trade one side of it for the other.
proc clocks_settled {sinks} {
  global scan_clocks clock_balance_tolerance clock_sram_lead clock_insertion_limit
  set means {}
  foreach clock $scan_clocks {
    lappend means [mean_register_arrival $sinks $clock slow]
  }
  set settled [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] <= $clock_balance_tolerance}]
  foreach sink [dict get $sinks sram] {
    lassign $sink clock pin
    lassign [dict get $clock_sram_lead [sram_master $pin]] lead_min lead_max
    set lead [sram_lead $pin slow]
    if {$lead < $lead_min || $lead > $lead_max} {
      set settled 0
    }
  }
  if {[lindex [latest_register_arrival $sinks] 0] > $clock_insertion_limit} {
    set settled 0
  }
  return $settled
}

# latest rising clock arrival at any register of the clocks, at the slow corner, with its pin
proc latest_register_arrival {sinks} {
  set latest 0.0
  set latest_pin ""
  foreach sink [dict get $sinks register] {
    lassign $sink clock pin
    set late [lindex [clock_arrival $pin slow] 1]
    if {$late > $latest} {
      set latest $late
      set latest_pin $pin
    }
  }
  list $latest $latest_pin
}

# a buffer on the clock way of a pin that drives one clock buffer or gate and is driven by a buffer of
# sg13g2_buf_8 or more, whose load stands within clock_repeater_reach of that driver
proc padding_repeater {pin passed} {
  global clock_gate_cell clock_buffers clock_repeater_reach clock_repeater_drivers
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [$block findInst [get_full_name [$pin instance]]]
  set net [[$inst findITerm [get_name $pin]] getNet]
  while {$net ne "NULL"} {
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set input [lindex [lmap iterm [$cell getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }] 0]
    if {$input eq ""} break
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    set above [lindex [lmap iterm [[$input getNet] getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {[[$cell getMaster] getName] in $clock_buffers && [$cell getName] ni $passed && [llength $loads] == 1 &&
        [[[lindex $loads 0] getMaster] getName] in [concat $clock_buffers $clock_gate_cell] && $above ne "" &&
        [[$above getMaster] getName] in $clock_repeater_drivers} {
      set from [$above getBBox]
      set to [[lindex $loads 0] getBBox]
      set reach [expr {(abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])) / double($dbu)}]
      if {$reach <= $clock_repeater_reach} {
        return $cell
      }
    }
    set net [$input getNet]
  }
  return ""
}

# hold the insertion delay to the aim: while the latest register comes later, upsize the clock buffer of the
# longest delay on its way from the clock port, one size at a time
# Clock gates have one size, so the way goes through them. A buffer at the largest size, or one that a step
# made no faster, is passed over, and where none is left a repeater is taken out instead.
proc cap_clock_insertion {sinks aim update} {
  global clock_upsize
  set block [ord::get_db_block]
  set passed {}
  for {set step 0} {$step < 40} {incr step} {
    lassign [latest_register_arrival $sinks] latest pin
    if {$latest <= $aim} {
      puts [format "clock: latest register at %.3f ns, aim %.3f ns" $latest $aim]
      return
    }
    # buffers on the way back to the port, with the delay of each
    set inst [$block findInst [get_full_name [$pin instance]]]
    set net [[$inst findITerm [get_name $pin]] getNet]
    set best ""
    set best_delay 0.0
    while {$net ne "NULL"} {
      set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
      if {$driver eq ""} break
      set cell [$driver getInst]
      set input [lindex [lmap iterm [$cell getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [get_pins [$cell getName]/[[$iterm getMTerm] getName]]] ? $iterm : [continue]}
      }] 0]
      if {$input eq ""} break
      set master [[$cell getMaster] getName]
      if {[dict exists $clock_upsize $master] && [$cell getName] ni $passed} {
        set out_pin [get_pins [$cell getName]/[[$driver getMTerm] getName]]
        set in_pin [get_pins [$cell getName]/[[$input getMTerm] getName]]
        set delay [expr {[lindex [clock_arrival $out_pin slow] 1] - [lindex [clock_arrival $in_pin slow] 1]}]
        if {$delay > $best_delay} {
          set best $cell
          set best_delay $delay
        }
      }
      set net [$input getNet]
    }
    # Where no buffer can grow, take out a repeater that the tree added for balance: a buffer with one load,
    # within reach of a strong driver, so that the driver takes its load directly.
    if {$best eq ""} {
      set repeater [padding_repeater $pin $passed]
      if {$repeater ne ""} {
        puts [format "clock: latest register at %.3f ns; repeater %s taken out" $latest [$repeater getName]]
        lappend passed [$repeater getName]
        remove_clock_buffer $repeater
        eval $update
        continue
      }
    }

    # Stop where no buffer on the way can change, and leave the figure to the clock report, which fails a tree
    # over the insertion limit.
    if {$best eq ""} {
      puts [format "clock: the latest register stays at %.3f ns, over the aim of %.3f ns, since no buffer on its way can change" $latest $aim]
      return
    }
    set master [[$best getMaster] getName]
    set larger [dict get $clock_upsize $master]
    replace_cell [get_cells [$best getName]] $larger
    puts [format "clock: latest register at %.3f ns; %s, %.3f ns, grows from %s to %s" $latest [$best getName] \
      $best_delay $master $larger]
    eval $update
    set after [lindex [latest_register_arrival $sinks] 0]
    if {$after >= $latest} {
      replace_cell [get_cells [$best getName]] $master
      lappend passed [$best getName]
      puts "clock: [$best getName] made the latest register no earlier and stays $master"
      eval $update
    }
  }
  puts "clock: the latest register is still over the aim after 40 steps"
}

# clock port above a net, through buffers and at most one gate, with the gates passed
proc clock_source {net} {
  global clock_gate_cell
  set gates {}
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates]
      }
    }
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
      lappend gates $inst
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
    if {$net eq "NULL"} break
  }
  return [list "" $gates]
}

# hang each spare gate on a leaf that drives registers with one gate or none between them and the clock port,
# of the port that it was placed on, and has room below the fanout limit: the leaf of the clock it was placed on
# where one lies within 30 um of the nearest such leaf, else the nearest
proc hang_spare_gates {gates} {
  global clock_gate_cell clock_cluster_size
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$master getName] eq $clock_gate_cell} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL" || [dict exists $leaves $leaf]} continue
    lassign [clock_source $leaf] port passed
    if {$port eq "" || [llength $passed] > 1} {
      dict set leaves $leaf {}
      continue
    }
    set root [expr {[llength $passed] ? [[[lindex $passed end] findITerm GCLK] getNet] : [[$block findBTerm $port] getNet]}]
    dict set leaves $leaf [list $port $root]
  }
  # leaves under a buffer that is fed by another buffer, with the net between them
  # A gate on that net clocks its flip-flops with the leaf's registers. On a full leaf, or on a net that a group
  # gate drives, they came a gate later than every register, the latest sinks of the tree.
  set parents [dict create]
  dict for {leaf source} $leaves {
    if {![llength $source]} continue
    set driver [lindex [lmap iterm [$leaf getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$driver eq "" || [[$driver getMaster] getName] eq $clock_gate_cell} continue
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    if {[llength $inputs] != 1} continue
    set feeder [lindex [lmap iterm [[lindex $inputs 0] getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$feeder eq "" || [[$feeder getMaster] getName] eq $clock_gate_cell} continue
    dict set parents $leaf [lindex $inputs 0]
  }
  dict for {gate placed} $gates {
    set port [lindex [clock_source $placed] 0]
    set box [$gate getBBox]
    set nearest [dict create any inf own inf]
    set best [dict create any "" own ""]
    dict for {leaf source} $leaves {
      if {![llength $source] || [lindex $source 0] ne $port} continue
      set sinks [lmap iterm [$leaf getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
      if {[llength $sinks] >= $clock_cluster_size} continue
      if {![dict exists $parents $leaf] || [llength [[dict get $parents $leaf] getITerms]] > $clock_cluster_size} continue
      set kinds [expr {[lindex $source 1] eq $placed ? {any own} : {any}}]
      foreach sink $sinks {
        set sink_box [$sink getBBox]
        set distance [expr {hypot([$sink_box xCenter] - [$box xCenter], [$sink_box yCenter] - [$box yCenter])}]
        foreach kind $kinds {
          if {$distance < [dict get $nearest $kind]} {
            dict set nearest $kind $distance
            dict set best $kind $leaf
          }
        }
      }
    }
    set kind [expr {[dict get $nearest own] <= [dict get $nearest any] + 30 * $dbu ? "own" : "any"}]
    set leaf [dict get $best $kind]
    if {$leaf eq ""} {
      error "clock: no leaf of $port has room for [$gate getName]"
    }
    set root [lindex [dict get $leaves $leaf] 1]
    # Hang the gate on the net above the leaf where that net has room, because a gate on the leaf itself
    # clocks its flip-flops one gate later than the leaf's registers, the latest sinks of the tree.
    set driver [lindex [lmap iterm [$leaf getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$driver ne "" && [[$driver getMaster] getName] ne $clock_gate_cell} {
      set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
      set parent [lindex $inputs 0]
      if {[llength $inputs] == 1 && [llength [$parent getITerms]] <= $clock_cluster_size} {
        set leaf $parent
      }
    }
    [$gate findITerm CLK] connect $leaf
    set above [lindex [lmap iterm [$root getITerms] { expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]} }] 0]
    puts [format "clock: %s hangs on %s below %s, %.0f um from its nearest sink" [$gate getName] [$leaf getName] \
      [expr {$above eq "" ? $port : $above}] [expr {[dict get $nearest $kind] / double($dbu)}]]
  }
}
