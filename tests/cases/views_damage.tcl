# Enid-CHE damaged hand-off views

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

proc write_lines {name lines} {
  set channel [open $name w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}

proc braces {line} {
  expr {[regexp -all \{ $line] - [regexp -all \} $line]}
}

# line ranges {first last} of the pin's timing groups of one type
proc timing_groups {lines port type} {
  set start [lsearch -exact $lines "    pin(\"$port\") \{"]
  if {$start < 0} {
    set start [lsearch -glob $lines "*pin(\"$port\") \{"]
  }
  if {$start < 0} {
    error "no pin $port"
  }
  set depth 0
  set groups {}
  set group_start -1
  for {set at $start} {$at < [llength $lines]} {incr at} {
    set line [lindex $lines $at]
    if {[string match "*timing() \{*" $line]} {
      set group_start $at
      set group_depth $depth
      set kept 0
    }
    if {$group_start >= 0 && [string match "*timing_type : $type;*" $line]} {
      set kept 1
    }
    incr depth [braces $line]
    if {$group_start >= 0 && $depth == $group_depth} {
      if {$kept} {
        lappend groups [list $group_start $at]
      }
      set group_start -1
    }
    if {$depth == 0 && $at > $start} break
  }
  if {![llength $groups]} {
    error "pin $port has no $type group"
  }
  return $groups
}

lassign $argv action
switch $action {
  drop_arc {
    # remove the pin's timing groups of one type
    lassign $argv - library port type output
    set lines [split [read_file $library] \n]
    foreach group [lreverse [timing_groups $lines $port $type]] {
      set lines [lreplace $lines {*}$group]
    }
    write_lines $output $lines
    puts "views_damage: $port lost its $type arcs"
  }
  shift_arc {
    # move every value of the pin's timing groups of one type
    lassign $argv - library port type shift output
    set lines [split [read_file $library] \n]
    foreach group [timing_groups $lines $port $type] {
      lassign $group first last
      for {set at $first} {$at <= $last} {incr at} {
        set line [lindex $lines $at]
        if {![regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} continue
        set moved [lmap number [split $numbers ,] { format %.5f [expr {$number + $shift}] }]
        lset lines $at $head[join $moved ,]$tail
      }
    }
    write_lines $output $lines
    puts "views_damage: $port has its $type arcs moved by $shift ns"
  }
  truncate {
    # keep the first half of a Liberty file
    lassign $argv - library output
    set lines [split [read_file $library] \n]
    write_lines $output [lrange $lines 0 [expr {[llength $lines] / 2}]]
    puts "views_damage: [file tail $library] cut after half its lines"
  }
  drop_net {
    # remove one net's parasitics
    lassign $argv - spef net output
    set input [open $spef]
    set channel [open $output w]
    set key ""
    set dropping 0
    set dropped 0
    while {[gets $input line] >= 0} {
      if {$key eq "" && [regexp {^(\*\d+) (\S+)$} $line -> index name] && $name eq $net} {
        set key $index
      }
      if {$key ne "" && [string match "*D_NET $key *" $line]} {
        set dropping 1
        incr dropped
      }
      if {!$dropping} {
        puts $channel $line
      } elseif {$line eq "*END"} {
        set dropping 0
      }
    }
    close $input
    close $channel
    if {!$dropped} {
      error "no parasitics of $net in $spef"
    }
    puts "views_damage: $net ($key) left without parasitics"
  }
  drop_delay {
    # remove a port's input and output delays
    lassign $argv - sdc port output
    set lines [split [read_file $sdc] \n]
    set kept [lsearch -all -inline -not -regexp $lines "^set_(input|output)_delay .*\\\[get_ports $port\\\]\$"]
    if {[llength $kept] == [llength $lines]} {
      error "no delay of $port in $sdc"
    }
    write_lines $output $kept
    puts "views_damage: $port left without its delays"
  }
  default {
    error "unknown action '$action'"
  }
}
