# Enid-CHE clock trees

source flow/setup.tcl
set out $::env(FLOW_OUTPUT)

# build both trees from the north gap
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]

# port budgets now follow the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $clock_hold_margin
detailed_placement
check_placement

write_db $out.odb
write_def $out.def
