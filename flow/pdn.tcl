# Enid-CHE power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and top straps as the supply pins
# Metal5 straps in the spine, parallel to the rails, left rail channels that the grid builder could not repair
# (PDN-0179), so the rails join TopMetal1 directly and Metal5 carries supply only across the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_top_layer
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer $pdn_top_layer -width $pdn_top_width -pitch $pdn_top_pitch -offset $pdn_top_offset
add_pdn_connect -grid core -layers [list Metal1 $pdn_top_layer]

# straps across each SRAM, crossing its Metal4 supply pins
foreach master $macro_masters {
  set name sram_$master
  define_pdn_grid -name $name -macro -cells $master -voltage_domains CORE -halo 0
  add_pdn_stripe -grid $name -layer Metal5 -width $pdn_sram_width -pitch $pdn_sram_pitch -offset $pdn_sram_offset
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers [list Metal5 $pdn_top_layer]
}

pdngen

check_supplies
