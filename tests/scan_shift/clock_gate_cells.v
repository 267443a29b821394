// Clock gate cells for the scan shift simulation
//
// Liberty describes these two cells by a state table, which Yosys does not turn into a model, so they are
// written here from the cells' functions: a latch that is open while CLK is low, and an AND gate.

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE;
  input CLK;

  reg enable;

  always_latch begin
    if (!CLK) enable = GATE;
  end

  assign GCLK = CLK & enable;
endmodule
