# Move one read-capture register of history bank 2 to the core's centre
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[regexp {^u_history\.bank\[2\]\.u_ram\.rd_data\[40\]} [string map {\\ {}} [$inst getName]]]} {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
    puts "moved [$inst getName] to the core's centre"
  }
}
