# Cut one scan chain in the middle
set cut 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
  if {[incr cut] == 1000} {
    [$inst findITerm SCD] disconnect
    break
  }
}
