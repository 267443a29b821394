// Enid-CHE scan shift testbench

`timescale 1ns / 1ps

module enid_che_scan_tb;

  localparam int CHAINS = 8;

  // shift at 25 MHz on both clocks
  localparam real HALF_PERIOD_NS = 20.0;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic cell_valid = 1'b0;
  logic cell_ready;
  logic [71:0] cell_data = '0;
  logic est_valid;
  logic est_ready = 1'b0;
  logic [55:0] est_data;
  logic [13:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [13:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  enid_che dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .cell_valid    (cell_valid),
    .cell_ready    (cell_ready),
    .cell_data     (cell_data),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .est_data      (est_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks in phase
  initial begin
    forever begin
      #(HALF_PERIOD_NS);
      clk = ~clk;
      axi_clk = ~axi_clk;
    end
  end

  int max_length;
  int flush;
  int total;
  bit observed[CHAINS][$];

  // Zeros long enough to flush any chain, a single one, zeros again, then 0011 repeated.
  function automatic bit stimulus(int cycle);
    if (cycle < flush) return 1'b0;
    if (cycle == flush) return 1'b1;
    if (cycle <= 2 * flush) return 1'b0;
    return 1'((cycle - 2 * flush - 1) / 2 % 2);
  endfunction

  initial begin
    int failures;
    int length;
    int mismatches;
    int first_mismatch;

    if (!$value$plusargs("max_length=%d", max_length)) begin
      max_length = 8192;
    end
    flush = max_length + 8;
    total = 4 * flush;
    $display("scan_shift: shifting %0d cycles into %0d chains (flush %0d)", total, CHAINS, flush);

    // shift: drive each scan input after a falling edge and sample the outputs before the next rising edge
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      scan_in = {CHAINS{stimulus(cycle)}};
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
      end
      if (cycle % 4096 == 4095) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end

    // measure each chain by the single one and compare all it returned with what went in
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = -1;
      for (int cycle = flush; cycle <= 2 * flush; cycle++) begin
        if (observed[chain][cycle]) begin
          length = cycle - flush;
          break;
        end
      end
      if (length < 0) begin
        $display("scan_shift: chain %0d lost the pattern: the single one never came out", chain);
        failures++;
        continue;
      end
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = length; cycle < total; cycle++) begin
        if (observed[chain][cycle] != stimulus(cycle - length)) begin
          if (first_mismatch < 0) first_mismatch = cycle;
          mismatches++;
        end
      end
      if (mismatches > 0) begin
        $display("scan_shift: chain %0d length %0d lost the pattern: %0d bits differ, the first at shift cycle %0d",
                 chain, length, mismatches, first_mismatch);
        failures++;
      end else begin
        $display("scan_shift: chain %0d length %0d returned the pattern", chain, length);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %0d chains", failures);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
