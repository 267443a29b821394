# Enid-CHE layout picture

source flow/settings.tcl

# read the final layout
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# show cells, macros and the upper metal, leaving out fill and the dense lower wiring
set options {}
foreach layer {Metal1 Metal2 Metal3 Via1 Via2 Via3 Via4 TopVia1} {
  lappend options -display_option [list Layers/$layer false]
}
foreach control {{Instances/Physical/Fill cell} Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages} {
  lappend options -display_option [list $control false]
}

save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_OUTPUT)
