# Enid-CHE scan flip-flop swap

set db [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
  error "port $scan_enable_port has no net"
}

# replace each flip-flop by its scan twin under the same name
# The scan data pin takes the flip-flop's own output until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_swap $master_name]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  set twin [$db findMaster [dict get $scan_swap $master_name]]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable_net
  [$inst findITerm SCD] connect [dict get $connections Q]
  incr swapped
}
puts "scan: $swapped flip-flops swapped"

# no plain flip-flop may stay
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$master getName] eq $clock_gate_cell} continue
  if {[$master getName] ni [dict values $scan_swap]} {
    error "flip-flop [$inst getName] ([$master getName]) has no scan twin"
  }
}
