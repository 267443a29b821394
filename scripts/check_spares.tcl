# Enid-CHE spare cell check

source flow/setup.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc judge {ok what} {
  global failures
  if {$ok} {
    puts "check_spares: pass $what"
  } else {
    puts "check_spares: FAIL $what"
    incr failures
  }
}

# edits of a metal-only patch, if the layout carries one: pins by instance, with the net each must be on
set patch_pins {}
set patch_nets {}
if {[info exists ::env(SPARE_PATCH)] && $::env(SPARE_PATCH) ne ""} {
  set patch_file $::env(SPARE_PATCH)
  if {![file readable $patch_file]} {
    error "check_spares: no patch file $patch_file"
  }
  set stream [open $patch_file]
  while {[gets $stream line] >= 0} {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} [string map {\\ {}} $line]]
    switch -regexp -- $line {
      {^net\s+\S+$} { lappend patch_nets [lindex $words 1] }
      {^connect\s+\S+\s+\S+\s+\S+$} { dict set patch_pins [lindex $words 1] [lindex $words 2] [lindex $words 3] }
      {^disconnect\s+\S+\s+\S+$} { dict set patch_pins [lindex $words 1] [lindex $words 2] "" }
      default { error "check_spares: unread line in $patch_file: $line" }
    }
  }
  close $stream
  if {![dict size $patch_pins]} {
    error "check_spares: $patch_file holds no edit"
  }
  puts "check_spares: [dict size $patch_pins] instances edited by $patch_file"
}
proc patched {inst pin} {
  global patch_pins
  expr {[dict exists $patch_pins [$inst getName] $pin]}
}

# damage the layout for the check's own test
if {[info exists ::env(SPARE_CHECK_DAMAGE)] && $::env(SPARE_CHECK_DAMAGE) ne ""} {
  puts "check_spares: damaging the layout with $::env(SPARE_CHECK_DAMAGE)"
  source $::env(SPARE_CHECK_DAMAGE)
}

# clusters that the placement made
set plan_file $::env(SPARE_PLAN)
if {![file readable $plan_file]} {
  error "check_spares: no cluster list $plan_file"
}
set planned {}
set stream [open $plan_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^cluster (\S+) clock (\S+) port (\S+) at ([-0-9.]+) ([-0-9.]+)$} $line -> name source port x y]} {
    dict set planned $name $port
  } elseif {[string trim $line] ne ""} {
    error "check_spares: unread line in $plan_file: $line"
  }
}
close $stream
puts "check_spares: [dict size $planned] clusters in $plan_file"

# cells of each kind that a cluster holds, with a tie cell for each eight inputs of each value
set mix {}
set tied {low 0 high 0}
foreach {kind master_name count} $spare_cluster {
  set master [[ord::get_db] findMaster $master_name]
  for {set index 0} {$index < $count} {incr index} {
    dict set mix $kind$index $master_name
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      if {$kind in {flop gate} && [$mterm getName] in {CLK SCE SCD GATE}} continue
      dict incr tied [expr {[$mterm getName] in $spare_high_pins ? "high" : "low"}]
    }
  }
}
foreach value {low high} {
  set master_name [lindex [split [expr {$value eq "low" ? $spare_tie_low : $spare_tie_high}] /] 0]
  for {set index 0} {$index < ([dict get $tied $value] + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr index} {
    dict set mix tie_$value$index $master_name
  }
}

# spares of the layout by cluster
set found {}
set spare_count 0
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(\\d+)_(\[a-z_\]+\\d+)\$" [$inst getName] -> number item]} {
    dict set found $spare_prefix$number $item $inst
    incr spare_count
  }
}

# logic cells of the synthesized netlist, buffers and ties aside
set synth_file $::env(SPARE_SYNTH)
if {![file readable $synth_file]} {
  error "check_spares: no synthesized netlist $synth_file"
}
set stream [open $synth_file]
set logic 0
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(sg13g2_\S+)\s+\S+\s*\(} $line -> master] && ![regexp {^sg13g2_(buf|tie)} $master]} {
    incr logic
  }
}
close $stream
if {!$logic} {
  error "check_spares: no cell read in $synth_file"
}
# every edit of the patch stands in the layout
set unwired 0
set edits 0
dict for {name pins} $patch_pins {
  set inst [$block findInst $name]
  dict for {pin net_name} $pins {
    incr edits
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set actual [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$iterm eq "NULL" || $actual ne $net_name} {
      puts "check_spares: $name/$pin is on '$actual', the patch puts it on '$net_name'"
      incr unwired
    }
  }
}
if {[dict size $patch_pins]} {
  judge [expr {!$unwired}] "$edits pin edits of the patch stand in the layout, $unwired not"
}

judge [expr {[dict size $found] == [dict size $planned]}] \
  "[dict size $found] clusters in the layout, [dict size $planned] placed"
dict for {name port} $planned {
  if {![dict exists $found $name]} {
    judge 0 "cluster $name is missing"
  }
}

# every cluster holds the plan's mix, untouched
set incomplete 0
set moved 0
dict for {cluster items} $found {
  dict for {item master} $mix {
    if {![dict exists $items $item] || [[[dict get $items $item] getMaster] getName] ne $master} {
      puts "check_spares: $cluster has no $item ($master)"
      incr incomplete
    }
  }
  dict for {item inst} $items {
    if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts "check_spares: [$inst getName] is free to move or change"
      incr moved
    }
  }
}
judge [expr {!$incomplete}] "every cluster holds its [dict size $mix] spare cells, $incomplete missing"

# every spare input on a net, every combinational output open, and no tie over its fanout
set loose 0
dict for {cluster items} $found {
  dict for {item inst} $items {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[patched $inst [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net eq "NULL"} {
        puts "check_spares: [$inst getName]/[[$iterm getMTerm] getName] is open"
        incr loose
      }
      if {[$iterm isOutputSignal] && [regexp {^(inv|nand|nor|aoi|mux|xor|buffer)\d+$} $item] && $net ne "NULL" &&
          [llength [$net getITerms]] > 1} {
        puts "check_spares: [$inst getName] drives [$net getName]"
        incr loose
      }
      # a tie may be left without a load once a patch has taken its last pin
      set tied_pins [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
      set cluster_patched [llength [lmap spare [dict values $items] {
        expr {[dict exists $patch_pins [$spare getName]] ? 1 : [continue]} }]]
      if {[$iterm isOutputSignal] && [string match tie_* $item] &&
          ($tied_pins > $spare_tie_fanout || (!$tied_pins && !$cluster_patched))} {
        puts "check_spares: [$inst getName] ties $tied_pins pins"
        incr loose
      }
    }
  }
}
judge [expr {!$loose}] "every spare input tied or wired, outputs open, ties within $spare_tie_fanout loads, $loose faults"
judge [expr {!$moved}] "every spare is fixed and kept from repair, $moved free"
set share [expr {100.0 * $spare_count / $logic}]
judge [expr {$share >= $spare_share_min && $share <= $spare_share_max}] \
  [format "%d spare cells, %.2f%% of the %d logic cells of synthesis (plan %.1f%% to %.1f%%)" $spare_count $share $logic \
    $spare_share_min $spare_share_max]

# net that drives a net through buffers, delay cells and inverter pairs, or nothing where an odd count of
# inverters stands between
proc source_net {net} {
  set inverted 0
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$driver eq ""} break
    set master [[[$driver getInst] getMaster] getName]
    set inputs [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1 || ![regexp {^sg13g2_(buf|dlygate|inv)} $master]} break
    if {[string match sg13g2_inv* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  expr {$inverted ? "NULL" : $net}
}

# whether a net reaches a scan data pin or a scan output gate, through buffers and delay cells that hold
# repair put on the way
proc feeds_chain {net {depth 0}} {
  if {$depth > 8 || $net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_out_gate* [$inst getName]]} {
      return 1
    }
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
      if {$output ne "" && [feeds_chain [$output getNet] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# clock port that drives a clock net through the tree's buffers and gates
proc clock_port {net} {
  global clock_gate_cell
  set port ""
  for {set depth 0} {$depth < 40 && $net ne "NULL" && $port eq ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$port ne "" || $driver eq ""} break
    set inst [$driver getInst]
    set clock_input [expr {[[$inst getMaster] getName] eq $clock_gate_cell ? [$inst findITerm CLK] :
      [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]}]
    set net [$clock_input getNet]
  }
  return $port
}

# spare flip-flops: on a chain, behind their cluster's gate, which their clock's reset and the scan enable open,
# clocked from a clock port
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set off_chain 0
set unclocked 0
set open_gates 0
dict for {cluster items} $found {
  if {![dict exists $items gate0]} continue
  set gate [dict get $items gate0]
  set gclk [[$gate findITerm GCLK] getNet]
  set enable [source_net [[$gate findITerm GATE] getNet]]
  set resets [lmap {port name} $spare_gate_enables { [[$block findInst $name] findITerm X] getNet }]
  set enable_moved [patched $gate GATE]
  if {$enable_moved} {
    puts "check_spares: [$gate getName] is enabled by [[[$gate findITerm GATE] getNet] getName] as the patch says"
  }
  if {(!$enable_moved && ($enable eq "NULL" || $enable ni $resets)) ||
      [source_net [[$gate findITerm SCE] getNet]] ne $scan_enable_net} {
    puts "check_spares: [$gate getName] is not enabled by a reset and opened by $scan_enable_port"
    incr open_gates
  }
  set port [clock_port [[$gate findITerm CLK] getNet]]
  if {!$enable_moved && $port in $scan_clocks &&
      $enable ne [[[$block findInst [dict get $spare_gate_enables $port]] findITerm X] getNet]} {
    puts "check_spares: [$gate getName] is enabled by a reset of another clock than $port"
    incr open_gates
  }
  if {[dict exists $planned $cluster] && [dict get $planned $cluster] ne $port} {
    puts "check_spares: [$gate getName] is clocked from $port, not from [dict get $planned $cluster] as placed"
    incr unclocked
  }
  dict for {item inst} $items {
    if {![string match flop* $item]} continue
    if {[patched $inst CLK]} {
      # a flip-flop that the patch moves onto a clock leaf must stay on its cluster's clock port
      set clock_net [[$inst findITerm CLK] getNet]
      set flop_port [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
      if {$flop_port ni $scan_clocks || ([dict exists $planned $cluster] && [dict get $planned $cluster] ne $flop_port)} {
        puts "check_spares: [$inst getName] is clocked from '$flop_port', not from its cluster's clock port"
        incr unclocked
      } else {
        puts "check_spares: [$inst getName] is clocked by [$clock_net getName] from $flop_port as the patch says"
      }
    } elseif {$gclk eq "NULL" || [[$inst findITerm CLK] getNet] ne $gclk || $port ni $scan_clocks} {
      puts "check_spares: [$inst getName] is not clocked through its cluster's gate from a clock port"
      incr unclocked
    }
    set scan_data [[$inst findITerm SCD] getNet]
    set output [[$inst findITerm Q] getNet]
    if {$scan_data eq "NULL" || $scan_data eq $output || ![feeds_chain $output]} {
      puts "check_spares: [$inst getName] stands on no scan chain"
      incr off_chain
    }
  }
}
judge [expr {!$open_gates}] "cluster gates enabled by their clock's reset or the patch and opened by $scan_enable_port, $open_gates not"
judge [expr {!$unclocked}] "spare flip-flops clocked through their gates, or as the patch says, from the clock port placement chose, $unclocked not"
judge [expr {!$off_chain}] "spare flip-flops on the scan chains, $off_chain off them"

# spares that the patch uses, by kind, and those left
set used {}
set left 0
dict for {cluster items} $found {
  dict for {item inst} $items {
    if {[dict exists $patch_pins [$inst getName]]} {
      dict incr used [regsub {\d+$} $item {}]
    } elseif {![string match tie_* $item]} {
      incr left
    }
  }
}
set used_count [tcl::mathop::+ 0 {*}[dict values $used]]
puts "check_spares: $used_count spares used by the patch ([join [lmap {kind count} $used { list $count $kind }] {, }]),\
  $left spares left, ties aside"

# reach: every register within the limit of a spare flip-flop that the patch left
set reach [expr {round($spare_reach_limit * $dbu)}]
set bins {}
set free_flops 0
dict for {cluster items} $found {
  dict for {item inst} $items {
    if {![string match flop* $item] || [dict exists $patch_pins [$inst getName]]} continue
    incr free_flops
    set box [$inst getBBox]
    dict lappend bins [list [expr {[$box xCenter] / $reach}] [expr {[$box yCenter] / $reach}]] \
      [list [$box xCenter] [$box yCenter]]
  }
}
set worst 0.0
set worst_name ""
set beyond 0
set registers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_swap] || [string match ${spare_prefix}* [$inst getName]]} continue
  incr registers
  set box [$inst getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set nearest inf
  set bin_x [expr {$x / $reach}]
  set bin_y [expr {$y / $reach}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set bin [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
      if {![dict exists $bins $bin]} continue
      foreach spot [dict get $bins $bin] {
        set nearest [expr {min($nearest, hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y))}]
      }
    }
  }
  set distance [expr {$nearest / double($dbu)}]
  if {$distance > $spare_reach_limit} {
    incr beyond
    if {$beyond <= 10} {
      puts [format "check_spares: %s is %s um from a spare flip-flop" [$inst getName] \
        [expr {$nearest eq "inf" ? "over $spare_reach_limit" : [format %.1f $distance]}]]
    }
  }
  if {$nearest ne "inf" && $distance > $worst} {
    set worst $distance
    set worst_name [$inst getName]
  }
}
judge [expr {$registers > 0 && !$beyond}] [format "%d registers within %.0f um of one of %d unused spare flip-flops, %d beyond, farthest %.1f um (%s)" \
  $registers $spare_reach_limit $free_flops $beyond $worst $worst_name]

if {$failures} {
  puts "check_spares: FAIL, $failures findings"
  exit 1
}
puts "check_spares: PASS"
