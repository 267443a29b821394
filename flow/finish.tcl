# Enid-CHE final layout

set ::clock_tree_built 1
source flow/setup.tcl
source flow/corners.tcl
source flow/clock_tree.tcl
source flow/report.tcl
set out $::env(FLOW_OUTPUT)
set_propagated_clock [all_clocks]
file delete -force $out.congestion.rpt $out.drc.rpt $out.antenna.rpt

# check the layout as it stands
check_placement -verbose
check_supplies
detailed_route -check_only -output_drc $out.drc.rpt
set antenna_nets [check_antennas -report_file $out.antenna.rpt]

write_db $out.odb
write_def $out.def
write_verilog $out.v

# extract parasitics for both corners and report
read_routed_parasitics $out
report_stage $out [list antenna_nets $antenna_nets]
