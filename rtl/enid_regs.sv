// Stream register file

module enid_regs (
  input  logic             axi_clk,
  input  logic             axi_rst,
  input  logic             scan_en,
  input  logic             wr_valid,
  input  logic [5:0]       wr_stream,
  input  logic             wr_filter,
  input  logic [31:0]      wr_data,
  input  logic [5:0]       rd_stream,
  output logic [31:0]      rd_cfg,
  output logic [31:0]      rd_filter,
  output logic [47:0]      cfg_enable,
  output logic [47:0][2:0] cfg_mode,
  output logic [47:0][2:0] cfg_occ,
  output logic [47:0][5:0] cfg_first_slot,
  output logic [47:0][2:0] cfg_slot_count,
  output logic [47:0][9:0] cfg_slope,
  output logic [47:0][6:0] flt_base,
  output logic [47:0][6:0] flt_class_stride,
  output logic [47:0][6:0] flt_edge_stride,
  output logic [47:0]      flt_override,
  output logic [47:0][1:0] flt_override_class
);

  localparam int STREAMS = 48;

  logic [STREAMS-1:0] stream_write;
  logic [STREAMS-1:0] stream_clk;

  // one clock gate per stream
  for (genvar s = 0; s < STREAMS; s++) begin : stream
    logic [25:0] cfg;
    logic [23:0] filter;

    assign stream_write[s] = wr_valid & (wr_stream == 6'(s));

    enid_clock_gate u_gate (
      .clk     (axi_clk),
      .enable  (stream_write[s] | axi_rst),
      .scan_en (scan_en),
      .gclk    (stream_clk[s])
    );

    always_ff @(posedge stream_clk[s]) begin
      if (axi_rst) begin
        cfg <= '0;
      end else if (stream_write[s] & ~wr_filter) begin
        cfg <= {wr_data[31:22], wr_data[18:16], wr_data[13:8], wr_data[6:0]};
      end
    end

    always_ff @(posedge stream_clk[s]) begin
      if (axi_rst) begin
        filter <= '0;
      end else if (stream_write[s] & wr_filter) begin
        filter <= {wr_data[27:26], wr_data[24], wr_data[22:16], wr_data[14:8], wr_data[6:0]};
      end
    end

    assign cfg_slope[s] = cfg[25:16];
    assign cfg_slot_count[s] = cfg[15:13];
    assign cfg_first_slot[s] = cfg[12:7];
    assign cfg_occ[s] = cfg[6:4];
    assign cfg_mode[s] = cfg[3:1];
    assign cfg_enable[s] = cfg[0];
    assign flt_override_class[s] = filter[23:22];
    assign flt_override[s] = filter[21];
    assign flt_edge_stride[s] = filter[20:14];
    assign flt_class_stride[s] = filter[13:7];
    assign flt_base[s] = filter[6:0];
  end

  // read back in register layout
  always_comb begin
    rd_cfg = '0;
    rd_filter = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (rd_stream == 6'(s)) begin
        rd_cfg = {cfg_slope[s], 3'd0, cfg_slot_count[s], 2'd0, cfg_first_slot[s], 1'b0, cfg_occ[s], cfg_mode[s],
                  cfg_enable[s]};
        rd_filter = {4'd0, flt_override_class[s], 1'b0, flt_override[s], 1'b0, flt_edge_stride[s], 1'b0,
                     flt_class_stride[s], 1'b0, flt_base[s]};
      end
    end
  end

endmodule
