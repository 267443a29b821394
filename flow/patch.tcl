# Enid-CHE metal-only patch

set ::clock_tree_built 1
source flow/setup.tcl
source flow/corners.tcl
source flow/clock_tree.tcl
source flow/report.tcl
set out $::env(FLOW_OUTPUT)
set_propagated_clock [all_clocks]
file delete -force $out.drc.rpt $out.antenna.rpt

# cells of the base layers, which the patch must leave as they are
proc base_layers {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set before [base_layers]

# read the patch: net NAME makes a net, connect INSTANCE PIN NET moves a pin onto a net, disconnect INSTANCE PIN
# leaves a pin open
set patch_file $::env(PATCH_FILE)
set stream [open $patch_file]
set edits {}
set number 0
while {[gets $stream line] >= 0} {
  incr number
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} continue
  if {![regexp {^(net\s+\S+|connect\s+\S+\s+\S+\s+\S+|disconnect\s+\S+\s+\S+)$} $line]} {
    error "patch: line $number of $patch_file is not an edit: $line"
  }
  lappend edits [regexp -all -inline {\S+} $line]
}
close $stream
puts "patch: [llength $edits] edits in $patch_file"

# Keep the new wiring off the layers that the patch must leave as they were: global routing sees no room
# there, so the changed nets' guides stay below.
if {[info exists ::env(PATCH_HELD_LAYERS)]} {
  foreach layer $::env(PATCH_HELD_LAYERS) {
    set_global_routing_layer_adjustment $layer 1.0
  }
  puts "patch: no new wiring on $::env(PATCH_HELD_LAYERS)"
}

# make the edits in an incremental routing session
global_route -start_incremental
set touched {}
set kept {}
set edited {}
proc pin_of {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $name has no pin $pin"
  }
  return $iterm
}
foreach edit $edits {
  lassign $edit verb first second third
  switch $verb {
    net {
      if {[$block findNet $first] ne "NULL"} {
        error "patch: net $first is there already"
      }
      odb::dbNet_create $block $first
      puts "patch: net $first made"
    }
    connect - disconnect {
      set iterm [pin_of $first $second]
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
      }
      lappend edited $inst
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend touched $old
        $iterm disconnect
      }
      if {$verb eq "connect"} {
        set net [$block findNet $third]
        if {$net eq "NULL"} {
          error "patch: no net $third"
        }
        $iterm connect $net
        lappend touched $net
      }
      puts "patch: $first/$second from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to\
        [expr {$verb eq "connect" ? $third : "no net"}]"
    }
  }
}

# every touched net must have one driver and a load, a tie cell's net excepted, and every input of an edited
# cell a net
set touched [lsort -unique $touched]
set faults 0
foreach net $touched {
  set drivers [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? 1 : [continue]} }]]
  set tied [llength [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] ? 1 : [continue]}
  }]]
  set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || (!$loads && !$tied)} {
    puts "patch: net [$net getName] has $drivers drivers and $loads loads"
    incr faults
  }
}
foreach inst [lsort -unique $edited] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      puts "patch: input [$inst getName]/[[$iterm getMTerm] getName] is left open"
      incr faults
    }
  }
}
if {$faults} {
  error "patch: $faults connection faults"
}

# reroute only the nets that the patch touched
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "patch: [llength $touched] nets to route again: [lmap net $touched { $net getName }]"
global_route -end_incremental

# route in detail, with antennas cured by metal bridges alone, since a diode would change the base layers
detailed_route -output_drc $out.drc.rpt -bridge_antennas
set channel [open $out.drc.rpt]
set violations [regexp -all -- {violation type} [read $channel]]
close $channel
set antenna_nets [check_antennas -report_file $out.antenna.rpt]
puts "patch: routing leaves $violations violations and $antenna_nets antenna nets"

# the base layers must stand as they were
set after [base_layers]
set changed 0
dict for {name cell} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $cell} {
    puts "patch: cell $name changed: $cell, now [expr {[dict exists $after $name] ? [dict get $after $name] : {gone}}]"
    incr changed
  }
}
dict for {name cell} $after {
  if {![dict exists $before $name]} {
    puts "patch: cell $name added"
    incr changed
  }
}
if {$changed} {
  error "patch: $changed cells of the base layers changed"
}
puts "patch: every one of [dict size $before] cells stands as it was"
if {$violations || $antenna_nets} {
  error "patch: the routing leaves $violations violations and $antenna_nets antenna nets"
}

# keep the used spares from later steps again
foreach inst [lsort -unique $kept] {
  $inst setDoNotTouch 1
}

write_db $out.odb
write_def $out.def
write_verilog $out.v

# extract parasitics for both corners and report; a metal-only patch cannot repair timing, so a miss stops it
read_routed_parasitics $out
report_stage $out [list antenna_nets $antenna_nets rerouted_nets [llength $touched]]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "patch: setup %.3f ns, hold %.3f ns on the flow's parasitics" $setup $hold]
if {$setup < 0 || $hold < 0} {
  error "patch: the patched layout misses timing"
}
