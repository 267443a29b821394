# Enid-CHE timing view of one corner

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set out $::env(FLOW_OUTPUT)

# read only this corner's views
# The corners share their cell names, so a session holding both could mix their delays in one model.
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
switch $corner {
  slow { set libs [list $stdcell_slow_lib {*}$macro_slow_libs] }
  fast { set libs [list $stdcell_fast_lib {*}$macro_fast_libs] }
  default { error "VIEW_CORNER must be slow or fast, not '$corner'" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)

# read the parasitics ahead of the constraints, which measure the clock arrival at the registers
read_spef $::env(VIEW_SPEF)

# constrain without the port drivers
# A driving cell on the clock ports would count into every arc of the model, and the integrator's own driver
# would then be counted twice.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# write the model
write_timing_model -library_name ${design_top}_$::env(VIEW_LIBRARY) -cell_name $design_top $out.lib

# write the abstract once, from the slow session
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
