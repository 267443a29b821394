# Enid-CHE timing views check

set step $::env(VIEWS_STEP)
set corner $::env(VIEWS_CORNER)
set work $::env(VIEWS_WORK)
set top enid_che
set wrapper_top ${top}_wrapper
set failures {}

proc say {text} {
  puts "check_views_timing: $text"
  flush stdout
}
proc fail {text} {
  lappend ::failures $text
  say "FAIL: $text"
}
proc ns {value} {
  format %.4f $value
}
proc port_pin {port} {
  sta::get_port_pin_error port $port
}

# the ports that clocks enter by
proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# worst path of one side from or to a port: {slack clock kind}, or empty
proc port_path {port side} {
  set direction [get_property $port direction]
  set where [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst {}
  foreach end [find_timing_paths $where $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {[llength $worst] && $slack >= [lindex $worst 0]} continue
    set clock [expr {$direction eq "input" ? [get_property $end endpoint_clock] : [get_property $end startpoint_clock]}]
    set kind [expr {[$end is_path_delay] ? "max_delay" : "check"}]
    set worst [list $slack [get_full_name $clock] $kind]
  }
  return $worst
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# the netlist with one corner's parasitics and one mode's constraints
proc time_netlist {} {
  global corner work top
  set mode $::env(VIEWS_MODE)
  foreach lib $::env(VIEWS_LIBERTY) {
    read_liberty $lib
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design $top
  say "$mode mode at the $corner corner: [file tail $::env(VIEWS_NETLIST)], [file tail $::env(VIEWS_SPEF)],\
    [file tail $::env(VIEWS_SDC)]"

  # read the parasitics ahead of the constraints, which measure the clock arrival at the registers
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  source $::env(VIEWS_SDC)
  if {![llength [all_clocks]]} {
    fail "$mode mode has no clock"
  }

  # count nets without parasitics
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set counted 0
  set patterns {
    unannotated {Found (\d+) unannotated drivers}
    {partly annotated} {Found (\d+) partially unannotated drivers}
  }

  # outputs without a net, such as the spare cells', drive nothing and have no parasitics to annotate
  set open_outputs 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
      incr open_outputs
    }
  }
  foreach {label pattern} $patterns {
    if {![regexp $pattern $annotation -> count]} {
      fail "the annotation report has no count of $label drivers"
      continue
    }
    if {$label eq "unannotated"} {
      set count [expr {$count - $open_outputs}]
    }
    incr counted
    if {$count > 0} {
      fail "$label driven nets in [file tail $::env(VIEWS_SPEF)]: $count"
      foreach line [lrange [split [string trim $annotation] \n] 0 6] {
        say "  $line"
      }
    }
  }
  if {$counted == 2} {
    say "parasitics: [lindex [regexp -inline {Found \d+ unannotated drivers} $annotation] 0], $open_outputs of them outputs without a net"
  }

  # look for untimed paths
  with_output_to_variable problems { check_setup -verbose }
  if {[string trim $problems] ne ""} {
    fail "$mode mode leaves paths untimed at the $corner corner"
    foreach line [lrange [split [string trim $problems] \n] 0 9] {
      say "  $line"
    }
  } else {
    say "constraints: every endpoint constrained, no loop, every register clocked"
  }

  if {$mode eq "func"} {
    measure_ports
  }
}

# port slacks of the block, and the wrapper that the model is timed in
proc measure_ports {} {
  global corner work top wrapper_top
  set clocks [clock_ports]
  set table {}
  set timed 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clocks || $direction ni {input output}} continue
    set found 0
    foreach side {max min} {
      set path [port_path $port $side]
      if {![llength $path]} continue
      lassign $path slack clock kind
      lappend table [join [list $name $direction $side $clock $kind [ns $slack]] \t]
      set found 1
    }
    if {$found} {
      incr timed
      continue
    }

    # explain every port without a timed path
    set value [sta::pin_sim_logic_value [port_pin $port]]
    if {$value in {0 1}} {
      lappend table [join [list $name $direction none - constant $value] \t]
    } elseif {$direction eq "input" && ![llength [find_timing_paths -from $port -unconstrained -path_delay max]]} {
      lappend table [join [list $name $direction none - unloaded -] \t]
    } else {
      fail "$name is neither timed, constant nor unloaded"
    }
  }
  write_text $work/block_$corner.ports [join $table \n]\n
  say "ports: $timed timed"
  foreach kind {constant unloaded} {
    set names [lmap row [lsearch -all -inline $table "*\tnone\t-\t$kind\t*"] { lindex [split $row \t] 0 }]
    say "ports $kind, without a path: [expr {[llength $names] ? [join $names {, }] : {none}}]"
  }

  # wrapper netlist
  set declarations {}
  set connections {}
  foreach line [read_lines $::env(VIEWS_NETLIST)] {
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range $name;"
      lappend connections ".$name\($name\)"
    } elseif {[regexp {^\s*(wire|endmodule)} $line]} {
      break
    }
  }
  if {![llength $connections]} {
    error "no port declarations found in $::env(VIEWS_NETLIST)"
  }
  set names [lmap connection $connections { regsub {^\.(\w+)\(.*$} $connection {\1} }]
  write_text $work/wrapper.v "module $wrapper_top ([join $names {, }]);\n[join $declarations \n]\n\n  $top u_block\
    ([join $connections {, }]);\nendmodule\n"

  # wrapper constraints
  write_sdc -no_timestamp -digits 6 $work/block_$corner.sdc
  wrapper_constraints $work/block_$corner.sdc $work/wrapper_$corner.sdc
}

# Objects in the written SDC stand for themselves, as handles that the wrapper's lines name again.
namespace eval wrapper {
  variable objects {}
  variable lines {}
  variable dropped {}
  variable shifts {}
}
proc wrapper::object {kind names} {
  variable objects
  set handle @[dict size $objects]
  dict set objects $handle [list $kind $names]
  return $handle
}
proc wrapper::text {words} {
  variable objects
  join [lmap word $words {
    if {[dict exists $objects $word]} {
      lassign [dict get $objects $word] kind names
      string cat {[get_} $kind { } [list $names] {]}
    } else {
      list $word
    }
  }] { }
}
proc wrapper::keep {command args} {
  variable lines
  lappend lines [text [list $command {*}$args]]
}
proc wrapper::drop {command args} {
  variable dropped
  dict incr dropped $command
}

# A port delay counts from the reference register's clock pin in the block. In the wrapper it counts from the
# model's clock pin, so it moves by that register's latency behind the block's clock port: late for -max, early
# for -min, as the block takes them.
proc wrapper::delay {command args} {
  variable objects
  variable lines
  variable shifts
  set value ""
  set clock ""
  set reference ""
  set sides {}
  set flags {}
  set target ""
  for {set at 0} {$at < [llength $args]} {incr at} {
    set word [lindex $args $at]
    switch -- $word {
      -clock { set clock [lindex $args [incr at]] }
      -reference_pin { set reference [lindex $args [incr at]] }
      -max - -min { lappend sides [string range $word 1 end] }
      -rise - -fall - -clock_fall - -add_delay { lappend flags $word }
      default {
        if {[dict exists $objects $word] && [lindex [dict get $objects $word] 0] eq "ports"} {
          set target $word
        } elseif {[string is double -strict $word] && $value eq ""} {
          set value $word
        } else {
          error "$command: can't take '$word'"
        }
      }
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  if {$reference eq ""} {
    lappend lines [text [list $command $value -clock $clock {*}$flags $target]]
    return
  }
  set clock_name [lindex [dict get $objects $clock] 1]
  set reference_pin [get_pins [lindex [dict get $objects $reference] 1]]
  set model_pin [object pins u_block/[clock_ports_of $clock_name]]
  foreach side $sides {
    set latency [expr {[get_property $reference_pin arrival_${side}_rise] - [clock_entry $clock_name $side]}]
    dict set shifts "[get_full_name $reference_pin] ($clock_name)" $side [ns $latency]
    set shifted [expr {$command eq "set_input_delay" ? $value + $latency : $value - $latency}]
    lappend lines [text [list $command [format %.6f $shifted] -clock $clock -$side {*}$flags -reference_pin $model_pin \
      $target]]
  }
}
proc clock_ports_of {clock} {
  get_full_name [lindex [get_property [get_clocks $clock] sources] 0]
}

# The clock's arrival where its port's net enters the block, behind the port's driver, which the wrapper has too.
# The port pin itself reads 0 whatever the driver.
proc clock_entry {clock side} {
  set times [lmap pin [get_pins -of_objects [get_nets [clock_ports_of $clock]] -filter "direction == input"] {
    get_property $pin arrival_${side}_rise
  }]
  if {![llength $times]} {
    error "the port of $clock drives nothing"
  }
  tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$times
}

proc wrapper_constraints {block_sdc wrapper_sdc} {
  set reader [interp create -safe]
  foreach kind {ports pins clocks} {
    $reader alias get_$kind wrapper::object $kind
  }
  # The model's setup and hold arcs carry the derates already, but its clock-to-output arcs are delays that the
  # wrapper derates as the block does.
  foreach command {create_clock set_clock_uncertainty set_propagated_clock set_load set_driving_cell set_case_analysis
                   set_timing_derate} {
    $reader alias $command wrapper::keep $command
  }
  foreach command {current_design set_max_delay set_min_delay set_false_path set_multicycle_path} {
    $reader alias $command wrapper::drop $command
  }
  foreach command {set_input_delay set_output_delay} {
    $reader alias $command wrapper::delay $command
  }
  foreach command [$reader eval {info commands}] {
    if {$command ni [$reader aliases]} {
      $reader hide $command
    }
  }
  set channel [open $block_sdc]
  set text [read $channel]
  close $channel
  if {[catch {$reader eval $text} message]} {
    fail "the wrapper's constraints can't be made from the block's: $message"
  }
  interp delete $reader
  write_text $wrapper_sdc "[join $wrapper::lines \n]\nset_propagated_clock \[all_clocks\]\n"
  dict for {pin sides} $wrapper::shifts {
    say "reference register $pin: latency [dict get $sides max] late, [dict get $sides min] early"
  }
  dict for {command count} $wrapper::dropped {
    if {$command ne "current_design"} {
      say "wrapper leaves out $count $command lines"
    }
  }
}

proc read_ports {file} {
  set ports {}
  foreach line [read_lines $file] {
    lassign [split $line \t] name direction side clock kind value
    dict set ports $name direction $direction
    dict set ports $name $side [list $clock $kind $value]
  }
  return $ports
}

# the model: its arcs, then its port slacks in the wrapper against the block's
proc check_model {} {
  global corner work top wrapper_top
  set model $::env(VIEWS_MODEL)
  set tolerance $::env(VIEWS_TOLERANCE)
  if {[catch {read_liberty $model} message]} {
    fail "[file tail $model] does not read: $message"
    return
  }
  if {![llength [get_lib_cells -quiet */$top]]} {
    fail "[file tail $model] has no cell $top"
    return
  }
  say "model [file tail $model] read"

  # the driving cells of the wrapper's ports
  read_liberty $::env(VIEWS_DRIVER_LIBERTY)
  read_verilog $work/wrapper.v
  link_design $wrapper_top
  source $work/wrapper_$corner.sdc
  set ports [read_ports $work/block_$corner.ports]

  # every timed port has its arcs
  set arcs {}
  foreach pin [get_pins u_block/*] {
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role in {setup hold {Reg Clk to Q}}} {
        dict lappend arcs [get_property $pin lib_pin_name] [list $role [get_property [$edge from_pin] lib_pin_name]]
      }
    }
    $edges finish
  }
  set counts {setup 0 hold 0 output 0}
  dict for {name record} $ports {
    set direction [dict get $record direction]
    set have [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    foreach {side role label} {max setup setup min hold hold} {
      if {$direction ne "input" || ![dict exists $record $side]} continue
      set clock [clock_ports_of [lindex [dict get $record $side] 0]]
      if {[list $role $clock] ni $have} {
        fail "$name has no $label arc to $clock in the model, but the block times it"
      } else {
        dict incr counts $label
      }
    }
    if {$direction eq "output" && [dict exists $record max]} {
      set clock [clock_ports_of [lindex [dict get $record max] 0]]
      if {[list {Reg Clk to Q} $clock] ni $have} {
        fail "$name has no clock-to-output arc from $clock in the model, but the block times it"
      } else {
        dict incr counts output
      }
    }
  }
  say "arcs: [dict get $counts setup] setup, [dict get $counts hold] hold and [dict get $counts output]\
    clock-to-output arcs found where the block times a port"

  # time the wrapper with the block's budgets
  set rows {}
  set compared 0
  set worst 0.0
  dict for {name record} $ports {
    foreach side {max min} {
      if {![dict exists $record $side]} continue
      lassign [dict get $record $side] clock kind block_slack
      set path [port_path [get_ports $name] $side]
      if {$kind eq "max_delay"} {
        set model_slack [expr {[llength $path] ? [ns [lindex $path 0]] : "none"}]
        say "$name [expr {$side eq "max" ? "setup" : "hold"}]: bounded by a maximum delay in the block (slack\
          $block_slack ns), timed against $clock in the model (slack $model_slack ns), not compared"
        continue
      }
      if {![llength $path]} {
        fail "$name has a [expr {$side eq "max" ? "setup" : "hold"}] slack of $block_slack in the block and no path\
          through the model"
        continue
      }
      set model_slack [ns [lindex $path 0]]
      set difference [expr {$model_slack - $block_slack}]
      lappend rows [list $name [expr {$side eq "max" ? "setup" : "hold"}] $clock $block_slack $model_slack \
        [format %+.4f $difference]]
      incr compared
      if {abs($difference) > abs($worst)} {
        set worst $difference
      }
      if {abs($difference) > $tolerance} {
        fail "$name [lindex $rows end 1]: the model gives $model_slack ns, the block $block_slack ns, [format %+.4f \
          $difference] ns apart, over the tolerance of $tolerance ns"
      }
    }
  }
  set table {}
  foreach row $rows {
    lappend table [join $row \t]
  }
  write_text $work/model_$corner.ports [join $table \n]\n
  if {!$compared} {
    fail "no port slack was compared"
  }
  say "slacks: $compared compared, largest difference [format %+.4f $worst] ns, tolerance $tolerance ns"

  # worst ports of each side
  foreach side {setup hold} {
    set picked [lsort -real -index 3 [lsearch -all -inline -index 1 $rows $side]]
    say "worst $side ports (port, clock, block, model, difference in ns):"
    foreach row [lrange $picked 0 4] {
      say "  [lindex $row 0] [lindex $row 2] [lindex $row 3] [lindex $row 4] [lindex $row 5]"
    }
  }
}

if {[catch {
  file mkdir $work
  switch $step {
    netlist { time_netlist }
    model { check_model }
    default { error "VIEWS_STEP must be netlist or model, not '$step'" }
  }
} message]} {
  fail "the check stopped: $message"
}

if {[llength $failures]} {
  say "FAIL, [llength $failures] problems"
  exit 1
}
say PASS
exit 0
