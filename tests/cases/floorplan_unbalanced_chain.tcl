# Move the head of scan chain 1 to the head of chain 0
# Both chains are on clk. Every flip-flop stays on a chain, so only the balance must fail.
set moved 40

# scan data pins on a net, through the buffers that repair put in
proc scan_data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads $iterm
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_data_loads [[$inst findITerm X] getNet]]
    }
  }
  return $loads
}

# follow chain 1 from its scan input
set head_pin [lindex [scan_data_loads [[$block findBTerm scan_in\[1\]] getNet]] 0]
set tail_pin $head_pin
for {set step 0} {$step < $moved} {incr step} {
  set last [$tail_pin getInst]
  set tail_pin [lindex [scan_data_loads [[$last findITerm Q] getNet]] 0]
}
set chain_0_pin [lindex [scan_data_loads [[$block findBTerm scan_in\[0\]] getNet]] 0]

# splice the moved flip-flops in ahead of chain 0
set chain_0_net [$chain_0_pin getNet]
set chain_1_net [$head_pin getNet]
$chain_0_pin disconnect
$chain_0_pin connect [[$last findITerm Q] getNet]
$head_pin disconnect
$head_pin connect $chain_0_net
$tail_pin disconnect
$tail_pin connect $chain_1_net
puts "moved $moved flip-flops from the head of chain 1, [[$head_pin getInst] getName] to [$last getName], to chain 0"
