# Enid-CHE placement

source flow/setup.tcl
set out $::env(FLOW_OUTPUT)

# give each constant-0 load a tie cell of its own
# Timing-driven placement would otherwise buffer the shared net into a tree, and the scan stitching takes the scan
# outputs off one branch of it, which is then left driving nothing. The constant 1 on the flip-flops' resets stays
# shared, since a tie cell for each of its 8,000 pins would add about 50,000 um2.
repair_tie_fanout $place_tie_low

# first global placement
# Timing-driven placement keeps the pilot unit together now that the regions pull the scheduler and the
# cell input apart.
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven

# stitch the scan chains by location
source flow/scan_stitch.tcl
check_constraints

# take out the buffers that fed only the old scan data pins
# The first placement buffers nets into them, and the stitching leaves such a buffer without loads.
eliminate_dead_logic

# place again with the chains
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven -incremental

# put the spare clusters among the placed registers
# The registers are legalized first, because global placement can leave one over a macro, out of reach of
# every free site.
detailed_placement
source flow/spares.tcl

# stitch the chains again with the spare flip-flops on them
# The first stitch balanced the design's flip-flops only, and the spares would leave the chains of a clock more
# than 1% apart. This pass keeps the scan output gates and port wiring of the first.
source flow/scan_stitch.tcl
check_constraints

# buffer the long nets
estimate_parasitics -placement
repair_design -max_wire_length $place_repair_max_wire
detailed_placement
check_placement -verbose
check_supplies

# report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $out.timing
report_tns -digits 3 >> $out.timing
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $out.timing
report_checks -path_delay max -digits 3 >> $out.timing
report_design_area >> $out.timing

# record area and utilization
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set summary [open $out.summary w]
puts $summary [format "wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "core_area_um2 %.0f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary "instances [llength [$block getInsts]]"
close $summary

write_db $out.odb
write_def $out.def
write_verilog $out.v

# judge congestion by a global route
dict for {layer adjustment} $groute_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $out.congestion.rpt -verbose
