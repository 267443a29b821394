// Cell models for the proofs

// Clock gate cell
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Coefficient SRAM at its pins
// The model keeps no words. A read returns read_word, which the proof drives with a free input through a
// hierarchical name. Every access flips access_toggle and keeps the pins that it sampled, so the proof can
// count accesses on clk.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] read_word;
  logic        access_toggle;
  logic        access_write;
  logic [8:0]  access_address;
  logic [63:0] access_data;

  // sample the pins of an access
  always_ff @(posedge A_CLK) begin
    if (A_MEN) begin
      access_toggle <= ~access_toggle;
      access_write <= A_WEN;
      access_address <= A_ADDR;
      access_data <= A_DIN;
    end
  end

  // read, with write-through
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      A_DOUT <= A_WEN ? A_DIN : read_word;
    end
  end

endmodule
