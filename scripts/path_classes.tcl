# Enid-CHE worst path of each class

# a speed grade's functional constraints where GRADE_SDC names them, else the layout's own
if {[info exists ::env(GRADE_SDC)] && $::env(GRADE_SDC) ne ""} {
  set ::env(SDC_FILE) $::env(GRADE_SDC)
}
puts "[file rootname [file tail [info script]]]: constraints $::env(SDC_FILE)"
set ::clock_tree_built 1
source flow/setup.tcl
source flow/corners.tcl
set out $::env(FLOW_OUTPUT)
set stem [expr {[info exists ::env(PATH_CLASSES_SPEF)] ? $::env(PATH_CLASSES_SPEF) : ""}]
set period_scale [expr {[info exists ::env(PATH_CLASSES_PERIOD)] ? $::env(PATH_CLASSES_PERIOD) : ""}]

# time with the stage's own view of the wires
# A placed or clocked database is timed on estimated wires, a routed one on its extracted parasitics.
if {[llength [get_cells -hierarchical -quiet *clkbuf*]] || [llength [get_nets -quiet clknet*]]} {
  set_propagated_clock [all_clocks]
}
if {$stem ne ""} {
  foreach corner {slow fast} {
    if {![file exists ${stem}_$corner.spef]} {
      error "path_classes: no parasitics ${stem}_$corner.spef"
    }
    read_spef -corner $corner ${stem}_$corner.spef
  }
} else {
  estimate_parasitics -placement
}

# classes by where their paths start or end
# A path can fall in several classes, and each line gives the worst path of its class.
set classes {
  history_read   {-from {u_history.bank*u_macro}}
  coef_read      {-from {u_coef.bank*u_macro}}
  history_input  {-to {u_history.bank*u_macro}}
  coef_input     {-to {u_coef.bank*u_macro}}
  mac_multiply   {-to {u_mac_array.column*}}
  mac_sum        {-to {u_mac_array.sum_*}}
  mac_accumulate {-to {u_mac_array.acc_*}}
  mac_round      {-to {u_mac_array.out_*}}
  pilot_rotator  {-to {u_pilot_unit.u_rotator.*}}
  output_rotator {-to {u_output_stage.u_rotator.*}}
  output_stage   {-to {u_output_stage.*}}
  tracker        {-to {u_scheduler.u_tracker.*}}
  scheduler      {-to {u_scheduler.*}}
  pilot_unit     {-to {u_pilot_unit.*}}
  history_other  {-to {u_history.*}}
  cell_input     {-to {u_cell_input.*}}
  coef_store     {-to {u_coef.*}}
  gate_enable    {-to_pins {*/GATE}}
  west_inputs    {-from_ports {cell_valid cell_data[*]}}
  east_input     {-from_ports {est_ready}}
  west_output    {-to_ports {cell_ready}}
  east_outputs   {-to_ports {est_valid est_data[*]}}
  axi_inputs     {-from_ports {s_axi_*}}
  axi_outputs    {-to_ports {s_axi_*}}
}

# endpoints and startpoints of a class as pins of the timer
proc class_pins {kind patterns} {
  set pins {}
  switch -- $kind {
    -from - -to {
      foreach pattern $patterns {
        set cells [get_cells -quiet $pattern]
        if {![llength $cells]} continue
        set side [expr {$kind eq "-from" ? "output" : "input"}]
        foreach pin [get_pins -quiet -of_objects $cells -filter "direction == $side"] {
          lappend pins $pin
        }
      }
    }
    -to_pins {
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet -hierarchical $pattern]
      }
    }
    -from_ports - -to_ports {
      lappend pins {*}[get_ports -quiet $patterns]
    }
  }
  return $pins
}

# Classes by their ends start at registers and SRAM outputs, so that the port classes alone show paths from
# the ports. The scan inputs carry the flow's own short delay and shift-mode hold cells, and are judged by
# sign-off with their functional budget.
set internal_starts [concat [all_registers -clock_pins] [class_pins -from {u_history.bank*u_macro u_coef.bank*u_macro}]]

# worst setup path of each class at the slow corner
set report [open $out.txt w]
puts $report [format "%-15s %8s  %s" class slack "start -> end"]
foreach {name rule} $classes {
  lassign $rule kind patterns
  set pins [class_pins $kind $patterns]
  if {![llength $pins]} {
    error "path_classes: class $name matches no pin"
  }
  if {$kind in {-from -from_ports}} {
    set paths [find_timing_paths -path_delay max -from $pins -sort_by_slack -group_path_count 1 -scenes slow]
  } elseif {$kind eq "-to_ports"} {
    set paths [find_timing_paths -path_delay max -to $pins -sort_by_slack -group_path_count 1 -scenes slow]
  } else {
    set paths [find_timing_paths -path_delay max -from $internal_starts -to $pins -sort_by_slack -group_path_count 1 \
      -scenes slow]
  }
  if {![llength $paths]} {
    puts $report [format "%-15s %8s" $name none]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $report [format "%-15s %8.3f  %s -> %s" $name $slack $start $end]
}
close $report
puts "path_classes: written to $out.txt"
