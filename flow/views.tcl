# Enid-CHE hand-off views

# time the views without the port driving cells, so that the integrator's drivers count alone
set ::env(SDC_FILE) $::env(VIEW_SDC)
set ::clock_tree_built 1
source flow/setup.tcl
set out $::env(FLOW_OUTPUT)
set corner $::env(VIEW_CORNER)
set_propagated_clock [all_clocks]

# load one corner alone
# With both loaded, a fast view would take the slow clock-to-output times.
if {$corner eq "fast"} {
  set libs [list $stdcell_fast_lib {*}$macro_fast_libs]
  foreach lib $libs {
    read_liberty $lib
  }
} else {
  set libs [list $stdcell_slow_lib {*}$macro_slow_libs]
}
define_scene $corner -liberty $libs
read_spef $::env(VIEW_SPEF)

write_timing_model -scene $corner -library_name ${design_top}_$::env(VIEW_LIBRARY) -cell_name $design_top $out.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file dirname $out]/$design_top.lef
}
