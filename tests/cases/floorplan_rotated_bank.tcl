# Turn one south history bank so its pins face the core edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $history_macro && [string match {*4*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
