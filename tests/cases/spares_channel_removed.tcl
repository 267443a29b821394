# Take out the spare clusters that stand in the channel between the coefficient banks
set taken 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set group [$inst getGroup]
  if {$group eq "NULL" || [[$group getRegion] getName] ne "channel"} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  incr taken
}
puts "took out $taken spare cells from the channel"
if {!$taken} {
  error "no spare cell stands in the channel"
}
