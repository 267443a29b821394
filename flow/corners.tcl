# Enid-CHE timing corners

# read the fast views beside the slow ones
# Each corner then times with its own views, although the cells share their names.
foreach lib [list $stdcell_fast_lib {*}$macro_fast_libs] {
  read_liberty $lib
}
define_scene slow -liberty [list $stdcell_slow_lib {*}$macro_slow_libs]
define_scene fast -liberty [list $stdcell_fast_lib {*}$macro_fast_libs]

# hold the SRAM inputs to a wider hold margin than the rest, by uncertainty at their clock pins
# The flow alone sets it: sign-off times the SRAMs with the constraints' uncertainty.
proc add_sram_hold_margin {} {
  global clock_sram_hold_uncertainty
  set srams [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
  foreach name $srams {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        set_clock_uncertainty -hold $clock_sram_hold_uncertainty $pin
      }
    }
  }
}
add_sram_hold_margin

# parasitics of the routed layout for both corners, in files $stem_CORNER.spef
# The kit's rules are nominal, so the capacitance takes the spread of its other rule sets, as sign-off does.
proc read_routed_parasitics {stem} {
  global extraction_rules extraction_spread
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $stem.spef
  set channel [open $stem.spef]
  set text [read $channel]
  close $channel
  dict for {corner scale} $extraction_spread {
    set scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    if {$scaled eq $text} {
      error "$stem.spef has no capacitance unit of 1 pF"
    }
    set channel [open ${stem}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
