# Enid-CHE detailed routing rounds

# route in detail, then repair antennas and route again while violations are left, at most three rounds;
# returns the count of nets that still break the antenna rules
# Rerouted long nets can break the antenna rules again, so each round checks them anew.
proc route_in_detail {out} {
  global route_antenna_diode route_antenna_margin
  for {set round 1} {$round <= 3} {incr round} {
    detailed_route -output_drc $out.drc.rpt
    set antenna_nets [check_antennas -report_file $out.antenna.rpt]
    set channel [open $out.drc.rpt]
    set violations [regexp -all -- {violation type} [read $channel]]
    close $channel
    puts "route: round $round leaves $violations router violations and $antenna_nets antenna nets"
    if {!$violations && !$antenna_nets} break

    # take out the wires of the nets at the violations, which the next round routes anew
    set channel [open $out.drc.rpt]
    set text [read $channel]
    close $channel
    set block [ord::get_db_block]
    set nets {}
    foreach name [lsort -unique [regexp -all -inline -- {net:\S+} $text]] {
      set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    # From the second round on, a violation that rerouting did not clear lies at a pin that has no room: the
    # cells on its nets get a site of room on each side and are placed again, and all their nets are rerouted.
    if {$round >= 2 && [llength $nets]} {
      set cells {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend cells $inst
          }
        }
      }
      set cells [lsort -unique $cells]
      if {[llength $cells]} {
        global_route -start_incremental
        set before [dict create]
        foreach inst [$block getInsts] {
          dict set before $inst [$inst getLocation]
        }
        set_placement_padding -instances [get_cells [lmap inst $cells { $inst getName }]] -left 1 -right 1
        detailed_placement
        foreach inst [$block getInsts] {
          if {[dict exists $before $inst] && [dict get $before $inst] eq [$inst getLocation]} continue
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
              lappend nets $net
            }
          }
          puts "route: [$inst getName] placed again"
        }
        foreach net [lsort -unique $nets] {
          if {[$net getWire] eq "NULL"} continue
          odb::dbWire_destroy [$net getWire]
          puts "route: wires of [$net getName] taken out"
        }
        global_route -end_incremental
      }
    }
    foreach net [lsort -unique $nets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      puts "route: wires of [$net getName] taken out"
    }
    repair_antennas $route_antenna_diode -ratio_margin $route_antenna_margin
  }
  list antenna_nets $antenna_nets
}
