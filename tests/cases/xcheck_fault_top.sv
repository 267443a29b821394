// Four-state check input: small enid_che with optional reset faults
//
// Test input of the four-state check, not a model of the design. It answers the registers and handshakes
// that the testbench uses. With no define it is clean. XCHECK_FAULT_READY leaves the read request flag
// without reset, so s_axi_arready stays unknown. XCHECK_FAULT_ESTIMATE leaves the estimate accumulator
// without reset, so est_data is unknown while est_valid is high.

module enid_che (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic [71:0] cell_data,
  output logic        est_valid,
  input  logic        est_ready,
  output logic [55:0] est_data,
  input  logic [13:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [13:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_rst;
  logic axi_rst;
  logic [15:0] enabled;
  logic [23:0] tags;
  logic [5:0] busy_count;
  logic read_pending;
  logic [13:0] read_address;
  logic [31:0] accumulator;

  assign scan_out = 8'd0;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // synchronized resets
  always_ff @(posedge clk) begin
    core_rst <= ~rst_n | ~axi_rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_rst <= ~axi_rst_n;
  end

  // writes: one at a time, address and data together
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      enabled <= '0;
    end else begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      if (s_axi_bvalid) begin
        if (s_axi_bready) s_axi_bvalid <= 1'b0;
      end else if (s_axi_awvalid && s_axi_wvalid && !s_axi_awready) begin
        s_axi_awready <= 1'b1;
        s_axi_wready <= 1'b1;
      end else if (s_axi_awready) begin
        s_axi_bvalid <= 1'b1;
        if (s_axi_awaddr[13:8] == 6'd1 && s_axi_awaddr[3:2] == 2'd0) begin
          enabled[s_axi_awaddr[7:4]] <= s_axi_wdata[0];
        end
      end
    end
  end

  // reads
  always_ff @(posedge axi_clk) begin
`ifdef XCHECK_FAULT_READY
    if (axi_rst) begin
      s_axi_rvalid <= 1'b0;
    end else begin
`else
    if (axi_rst) begin
      s_axi_rvalid <= 1'b0;
      read_pending <= 1'b0;
    end else begin
`endif
      if (s_axi_arvalid && s_axi_arready) begin
        read_pending <= 1'b1;
        read_address <= s_axi_araddr;
      end else if (read_pending) begin
        read_pending <= 1'b0;
        s_axi_rvalid <= 1'b1;
        case (read_address)
          14'h0000: s_axi_rdata <= 32'h454e_1004;
          14'h0004: s_axi_rdata <= {30'd0, busy_count != 6'd0, core_rst};
          default: s_axi_rdata <= 32'd0;
        endcase
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_arready = ~axi_rst & ~read_pending & ~s_axi_rvalid;

  // history initialisation stand-in
  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy_count <= 6'd40;
    end else if (busy_count != 6'd0) begin
      busy_count <= busy_count - 6'd1;
    end
  end

  // cells and estimates, one at a time
  always_ff @(posedge clk) begin
    if (core_rst) begin
      cell_ready <= 1'b0;
      est_valid <= 1'b0;
`ifndef XCHECK_FAULT_ESTIMATE
      accumulator <= 32'd0;
`endif
    end else begin
      cell_ready <= busy_count == 6'd0 && !est_valid && !(cell_valid && cell_ready);
      if (cell_valid && cell_ready && cell_data[37:36] == 2'd0 && enabled[cell_data[35:32]]) begin
        est_valid <= 1'b1;
        accumulator <= accumulator + {{16{cell_data[15]}}, cell_data[15:0]};
        tags <= cell_data[55:32];
      end else if (est_valid && est_ready) begin
        est_valid <= 1'b0;
      end
    end
  end

  assign est_data = {tags, accumulator};

endmodule
