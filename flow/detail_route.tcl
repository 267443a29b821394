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
    set names [lsort -unique [regexp -all -inline -- {net:\S+} [read $channel]]]
    close $channel
    foreach name $names {
      set net [[ord::get_db_block] findNet [string range $name 4 end]]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      puts "route: wires of [$net getName] taken out"
    }
    repair_antennas $route_antenna_diode -ratio_margin $route_antenna_margin
  }
  list antenna_nets $antenna_nets
}
