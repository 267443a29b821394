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

  // bypass for scan test
  assign rst = scan_mode ? ~rst_n_in : stage2;

endmodule
