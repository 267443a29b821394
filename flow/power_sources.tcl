# Enid-CHE power sources for sign-off

source flow/setup.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# find the block's upright supply straps on the top layer
set lines {}
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $pdn_top_layer || [$box dy] <= [$box dx]} continue
      lappend straps [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {![llength $straps]} {
    error "power_sources: $net_name has no $pdn_top_layer straps"
  }

  # feed each strap where a chip strap of its net crosses it
  set points {}
  for {set y [dict get $power_chip_offsets $net_name]} {$y <= [$die yMax] / double($dbu)} {set y [expr {$y + $power_chip_pitch}]} {
    foreach strap [lsort -real -index 0 $straps] {
      lassign $strap x low high
      if {$y >= $low && $y <= $high} {
        lappend points [format {["%s", %.3f, %.3f]} $pdn_top_layer $x $y]
      }
    }
  }
  puts "power_sources: $net_name has [llength $straps] straps and [llength $points] feed points"
  lappend lines "sources.$net_name = \[" "  [join $points ",\n  "]," "\]"
}

# write them between the markers of the sign-off configuration
set path $::env(POWER_TOML)
set channel [open $path]
set text [read $channel]
close $channel
set begin "# power sources, written by flow/power_sources.tcl (make power-sources)"
set end "# end of power sources"
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0 || $last < $first} {
  error "power_sources: $path has no power source markers"
}
set text "[string range $text 0 [expr {$first - 1}]]$begin\n[join $lines \n]\n[string range $text $last end]"
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "power_sources: wrote $path"
