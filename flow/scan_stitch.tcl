# Enid-CHE scan stitching by location

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_masters [dict values $scan_swap]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

# trace a clock pin back to its port through gates and buffers
proc clock_port {net} {
  global clock_gate_cell
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    if {[[$driver getMaster] getName] eq $clock_gate_cell} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    if {[llength $inputs] != 1} {
      error "clock of [$net getName] passes [$driver getName], which is no buffer"
    }
    set net [lindex $inputs 0]
  }
  error "clock of [$net getName] is too deep"
}

# collect the flip-flops by clock, with each synchronizer's stages kept together
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni $scan_clocks} {
    error "flip-flop [$inst getName] is clocked from $port"
  }
  dict set flops $inst $port
  if {[string match $scan_sync_first_stage [$inst getName]]} {
    lappend first_stages $inst
  }
}
set followers {}
# Timing-driven placement may put a buffer between the stages, so the search passes buffers.
foreach first $first_stages {
  set nets [list [[$first findITerm Q] getNet]]
  set next {}
  while {[llength $nets]} {
    set output [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops $load]} {
        lappend next $load
      } elseif {[string match $port_buffer_cells [[$load getMaster] getName]]} {
        lappend nets [[lindex [lmap pin [$load getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0] getNet]
      }
    }
  }
  if {[llength $next] != 1} {
    error "synchronizer stage [$first getName] feeds [llength $next] flip-flops"
  }
  dict set followers $first [lindex $next 0]
}
set units {}
dict for {inst port} $flops {
  if {[lsearch -exact [dict values $followers] $inst] >= 0} continue
  set members [list $inst]
  if {[dict exists $followers $inst]} {
    lappend members [dict get $followers $inst]
  }
  set box [$inst getBBox]
  dict lappend units $port [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] $members]
}

# share the chains between the clocks by their flip-flop counts
set total [dict size $flops]
set chain_counts {}
set left $scan_chain_count
foreach port [lrange $scan_clocks 1 end] {
  set count [dict size [dict filter $flops value $port]]
  set chains [expr {max(1, round($scan_chain_count * $count / double($total)))}]
  dict set chain_counts $port $chains
  incr left -$chains
}
dict set chain_counts [lindex $scan_clocks 0] $left

# order each clock's flip-flops in strips across the core and snake through each strip
set chains {}
foreach port $scan_clocks {
  set count [dict get $chain_counts $port]
  set sorted [lsort -real -index 0 [dict get $units $port]]
  set size [dict size [dict filter $flops value $port]]
  set strip {}
  set taken 0
  set chain_index 0
  foreach unit $sorted {
    lappend strip $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= round(($chain_index + 1) * $size / double($count)) || $unit eq [lindex $sorted end]} {
      set order {}
      set band_rows [dict create]
      foreach item $strip {
        dict lappend band_rows [expr {int([lindex $item 1] / $scan_band_height)}] $item
      }
      foreach band [lsort -integer [dict keys $band_rows]] {
        set row [lsort -real -index 0 [dict get $band_rows $band]]
        if {$band % 2} {
          set row [lreverse $row]
        }
        foreach item $row {
          lappend order {*}[lindex $item 2]
        }
      }
      lappend chains [list $port $order]
      set strip {}
      incr chain_index
    }
  }
}
if {[llength $chains] != $scan_chain_count} {
  error "scan: [llength $chains] chains built, $scan_chain_count wanted"
}

# stitch each chain from its scan input to its scan output
set report [open $::env(FLOW_OUTPUT).scan w]
set index 0
foreach chain $chains {
  lassign $chain port order
  set input_term [$block findBTerm $scan_in_port\[$index\]]
  set output_term [$block findBTerm $scan_out_port\[$index\]]
  set previous [$input_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $scan_in_port\[$index\]]
    $input_term connect $previous
  }
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # gate the scan output with the scan enable
  # The port then stays low in functional operation, as the RTL ties it, and carries no functional path. A second
  # stitch finds the gate and the port's wiring in place, and moves the gate only if the chain ends elsewhere now.
  set gate [$block findInst scan_out_gate_$index]
  set place_gate 1
  if {$gate ne "NULL"} {
    set place_gate [expr {[[$gate findITerm A] getNet] ne $previous}]
  } else {
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] scan_out_gate_$index]
    set gated [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm B] connect $scan_enable_net
    [$gate findITerm X] connect $gated

    # drive the port through its buffer, or straight from the gate
    set output_net [$output_term getNet]
    set driver ""
    foreach iterm [$output_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set buffer_inputs {}
    if {$driver ne ""} {
      set buffer_inputs [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    }
    if {[llength $buffer_inputs] == 1} {
      [lindex $buffer_inputs 0] disconnect
      [lindex $buffer_inputs 0] connect $gated
    } else {
      if {$driver ne ""} {
        $driver disconnect
      }
      [$gate findITerm X] disconnect
      [$gate findITerm X] connect $output_net
      odb::dbNet_destroy $gated
    }
  }
  [$gate findITerm A] disconnect
  [$gate findITerm A] connect $previous
  if {$place_gate} {
    set box [[lindex $order end] getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
  }

  puts $report "chain $index clock $port length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  puts "scan: chain $index on $port, [llength $order] flip-flops"
  incr index
}
close $report

# remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
