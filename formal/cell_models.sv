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

// Coefficient SRAM with one watched word
// The proof drives watch_address and other_word through hierarchical names. A read of any other address
// returns other_word, which the proof shares between the two stores, so the model remembers one word only.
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

  logic [8:0]  watch_address;
  logic [63:0] other_word;
  logic [63:0] watched_word;
  logic [63:0] written_word;
  logic        hit;
  logic        dout_watched;

  assign hit = A_ADDR == watch_address;
  assign written_word = (watched_word & ~A_BM) | (A_DIN & A_BM);

  // write, with write-through, or read
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (hit) begin
        watched_word <= written_word;
      end
      if (A_REN) begin
        A_DOUT <= hit ? written_word : other_word;
        dout_watched <= hit;
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= hit ? watched_word : other_word;
      dout_watched <= hit;
    end
  end

endmodule
