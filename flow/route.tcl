# Enid-CHE routing

source flow/setup.tcl
set out $::env(FLOW_OUTPUT)

# global route
dict for {layer adjustment} $groute_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $clock_hold_margin
detailed_placement

# detailed route and fill
detailed_route -output_drc $out.drc.rpt
filler_placement $fill_cells
check_placement

write_db $out.odb
write_def $out.def
write_verilog $out.v
