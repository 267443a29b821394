# Enid-CHE ECO round

source flow/setup.tcl
set out $::env(FLOW_OUTPUT)

# apply the change on the routed design
global_route -start_incremental
source $::env(ECO_SCRIPT)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out.drc.rpt

write_db $out.odb
write_def $out.def
write_verilog $out.v
