// Reset synchronizer

module enid_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Synchronize the assertion as well as the release, because an asynchronous
  // assertion would clear ports in mid-cycle while the neighbours still run.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_in;
    stage2 <= stage1;
  end

  logic rst_in;

  assign rst_in = ~rst_n_in;

  // The bypass is a mux cell, because synthesis built it from gates with a term that
  // passed the raw reset in functional mode.
  sg13g2_mux2_1 u_bypass (
    .X  (rst),
    .A0 (stage2),
    .A1 (rst_in),
    .S  (scan_mode)
  );

endmodule
