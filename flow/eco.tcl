# Enid-CHE ECO on the routed layout

set ::clock_tree_built 1
source flow/setup.tcl
source flow/corners.tcl
source flow/clock_tree.tcl
source flow/report.tcl
source flow/detail_route.tcl
set out $::env(FLOW_OUTPUT)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
file delete -force $out.congestion.rpt $out.drc.rpt $out.antenna.rpt

# time the routed layout on its extracted parasitics
read_routed_parasitics $out.before
remove_fillers
set sinks [clock_sinks]
set pin_box [[lindex [[$block findBTerm [lindex $scan_clocks 0]] getBPins] 0] getBBox]
set chain_x [expr {[$pin_box xCenter] / double($dbu)}]
set chain_y [expr {[$pin_box yMin] / double($dbu) - 60}]

# repair in rounds, each routed and extracted anew, since a changed clock net reads true only once routed
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental

  # give each SRAM pin that its wrapper ties high a tie cell of its own beside the pin
  # Synthesis joins them to the registers' shared constant-1 net, whose repaired branch to a coefficient bank
  # read 1.24 ns of slew at sign-off against the pin's 1 ns limit.
  if {$round == 1} {
    lassign [split $spare_tie_high /] tie_master tie_output
    set ties 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach pin_name $eco_macro_tie_pins {
        set iterm [$inst findITerm $pin_name]
        set old [$iterm getNet]
        if {$old ne "NULL" && [$old getWire] ne "NULL"} {
          odb::dbWire_destroy [$old getWire]
        }
        $iterm disconnect
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] eco_tie_$ties]
        set net [odb::dbNet_create $block eco_tie_high_$ties]
        [$tie findITerm $tie_output] connect $net
        $iterm connect $net
        lassign [$iterm getAvgXY] found x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr ties
      }
    }
    global_connect
    puts "eco: $ties SRAM pins tied by cells of their own"
  }

  # take out cells that drive nothing, and then the cells that fed only them; the nets that lose a load are
  # routed again
  # Placement no longer leaves such cells, so this is a guard. A net without a load has no parasitics, so the
  # hand-off views would leave it unannotated.
  set swept 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
      set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
      if {![llength $outputs]} continue
      set used 0
      foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          set used 1
        }
      }
      if {!$used} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} break
    foreach inst $dead {
      set inputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
          odb::dbNet_destroy $net
        } else {
          lappend inputs $net
          $iterm disconnect
        }
      }
      puts "eco: [$inst getName] ([[$inst getMaster] getName]) drove nothing and is taken out"
      incr swept
      odb::dbInst_destroy $inst
      foreach net $inputs {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }

  puts "eco: round $round took out $swept cells that drove nothing"

  # buffer SRAM outputs whose load is over the kit's limit, at the pin
  # Timing repair would take the buffers out again, since the platform's views give no usable limit, so they
  # are kept from it.
  set limit [expr {$eco_macro_output_load * $eco_macro_output_room}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      with_output_to_variable text { report_net -scene slow -digits 4 [get_nets -of_objects $pin] }
      if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load]} {
        error "no load read on [get_full_name $pin]"
      }
      if {$load <= $limit} continue
      lassign [$iterm getAvgXY] found x y
      set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name macro_output_buffer \
        -net_name macro_output_buffer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
      set_dont_touch $buffer
      puts [format "eco: %s drove %.1f fF, now buffered" [get_full_name $pin] [expr {$load * 1000}]]
    }
  }

  # repair slew and load where the extraction breaks the libraries' limits
  repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin

  # balance the trees and lead the SRAM clock pins again, since the routed clock nets differ from their estimates
  balance_clock_trees $sinks $chain_x $chain_y {}
  lead_sram_clocks $sinks $clock_sram_lead_aim {}
  cap_clock_insertion $sinks $clock_insertion_aim {}

  # repair what the extraction shows
  # Hold is repaired to 0.09 ns here, since sign-off's own extraction reads up to 7 ps less hold than the
  # flow's on the scan paths at the fast corner, and the block keeps 0.08 ns of hold at sign-off.
  repair_timing -setup -setup_margin $clock_setup_margin
  repair_timing -hold -hold_margin 0.09
  # Hold repair can leave a delay cell driving a long wire to an SRAM pin, over the pin's slew limit, and the
  # repair of that takes some hold back, which a second hold repair restores.
  repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
  repair_timing -hold -hold_margin 0.09
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  # route the changed nets
  # The diode is barred from every repair, so it is freed for this one.
  unset_dont_use $route_antenna_diode
  repair_antennas $route_antenna_diode -ratio_margin $route_antenna_margin
  set route_figures [route_in_detail $out]
  set_dont_use $route_antenna_diode

  read_routed_parasitics $out.round$round
  if {[clocks_settled $sinks]} break
  puts "eco: round $round leaves the clocks outside their range"
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

write_db $out.odb
write_def $out.def
write_verilog $out.v

# report timing on extracted parasitics
read_routed_parasitics $out
report_stage $out $route_figures
