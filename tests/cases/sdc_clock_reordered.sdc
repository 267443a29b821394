# Test input of make period-sdc-selftest: functional constraints whose core clock line gives the period before
# the name. The SDC means the same, but the period generator must refuse it, since it would leave clk at 9.708 ns
# while the bench runs at another period.
create_clock -period 9.708 -name clk [get_ports clk]
create_clock -name axi_clk -period 19.416 [get_ports axi_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
