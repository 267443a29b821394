# Enid-CHE routing

set ::clock_tree_built 1
source flow/setup.tcl
source flow/corners.tcl
source flow/clock_tree.tcl
source flow/report.tcl
source flow/detail_route.tcl
set out $::env(FLOW_OUTPUT)
set_propagated_clock [all_clocks]
file delete -force $out.congestion.rpt $out.drc.rpt $out.antenna.rpt

# global route
dict for {layer adjustment} $route_groute_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -critical_nets_percentage $route_critical_nets -congestion_report_file $out.congestion.rpt -verbose

# repair timing on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $clock_setup_margin
repair_timing -hold -hold_margin $clock_hold_margin
detailed_placement
global_route -end_incremental

# repair antennas with diodes
# The diode is barred from every repair, so it is freed for this one.
unset_dont_use $route_antenna_diode
repair_antennas $route_antenna_diode -ratio_margin $route_antenna_margin

# detailed route
set route_figures [route_in_detail $out]

# fill the rows with plain fill cells
# Decap cells break the kit's Metal1 spacing rule, so the rows get fill alone.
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
