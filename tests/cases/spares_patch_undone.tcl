# Undo the first pin edit of the layout's patch, as if the patch had missed it
set undone ""
set stream [open $::env(SPARE_PATCH)]
while {[gets $stream line] >= 0} {
  if {[regexp {^connect\s+(\S+)\s+(\S+)\s+\S+} [string trim $line] -> name pin]} {
    set undone [list [string map {\\ {}} $name] $pin]
    break
  }
}
close $stream
if {$undone eq ""} {
  error "the patch holds no connect edit to undo"
}
lassign $undone name pin
set inst [$block findInst $name]
$inst setDoNotTouch 0
[$inst findITerm $pin] disconnect
puts "took $name/$pin off its net"
