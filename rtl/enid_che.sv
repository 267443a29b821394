// Enid-CHE channel estimator

module enid_che #(
  parameter int N = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // cell input, west edge
  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic [71:0] cell_data,

  // estimate output, east edge
  output logic        est_valid,
  input  logic        est_ready,
  output logic [55:0] est_data,

  // AXI4-Lite slave, north edge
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

  // scan, south edge
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import enid_pkg::*;

  // cycles a unit's clock keeps running after its last input
  localparam int PILOT_LINGER = ROT_LATENCY + 3;
  localparam int HISTORY_LINGER = HISTORY_LATENCY + 1;
  localparam int MAC_LINGER = MAC_LATENCY + 1;

  // resets
  logic core_rst_only;
  logic axi_rst;
  logic core_rst;

  // register file
  logic             wr_valid;
  logic [5:0]       wr_stream;
  logic             wr_filter;
  logic [31:0]      wr_data;
  logic [5:0]       rd_stream;
  logic [31:0]      rd_cfg;
  logic [31:0]      rd_filter;
  logic [47:0]      cfg_enable;
  logic [47:0][2:0] cfg_mode;
  logic [47:0][2:0] cfg_occ;
  logic [47:0][5:0] cfg_first_slot;
  logic [47:0][2:0] cfg_slot_count;
  logic [47:0][9:0] cfg_slope;
  logic [47:0][6:0] flt_base;
  logic [47:0][6:0] flt_class_stride;
  logic [47:0][6:0] flt_edge_stride;
  logic [47:0]      flt_override;
  logic [47:0][1:0] flt_override_class;

  // bridge requests
  logic        req_start;
  logic [1:0]  req_kind;
  logic [9:0]  req_index;
  logic [1:0]  req_select;
  logic [63:0] req_wdata;
  logic        req_clear;
  logic        req_rotate;
  logic [9:0]  req_delta;
  logic [2:0]  req_mode;
  logic [2:0]  req_occ;
  logic [5:0]  req_first_slot;
  logic [2:0]  req_slot_count;
  logic        req_done;
  logic [31:0] req_rdata;

  logic        acc_req;
  logic        acc_write;
  logic [9:0]  acc_addr;
  logic [63:0] acc_wdata;
  logic        acc_done;
  logic [63:0] acc_rdata;
  logic [5:0]  status_stream;
  logic [31:0] status_word;
  logic [15:0] dropped_count;
  logic [15:0] outside_count;

  logic        apply_req;
  logic [5:0]  apply_stream;
  logic        apply_clear;
  logic        apply_rotate;
  logic [9:0]  apply_delta;
  logic [2:0]  apply_mode;
  logic [2:0]  apply_occ;
  logic [5:0]  apply_first_slot;
  logic [2:0]  apply_slot_count;
  logic        apply_ack;

  // cells
  logic        hold;
  logic        init_busy;
  logic        credit_return;
  logic        input_idle;
  logic        ci_valid;
  logic [5:0]  ci_stream;
  logic [7:0]  ci_symbol;
  logic [9:0]  ci_carrier;
  logic        ci_pilot;
  logic [9:0]  ci_phase;
  logic        ci_first;
  logic        ci_last;
  logic [15:0] ci_i;
  logic [15:0] ci_q;

  logic        pu_valid;
  logic [5:0]  pu_stream;
  logic [7:0]  pu_symbol;
  logic [9:0]  pu_carrier;
  logic        pu_pilot;
  logic        pu_first;
  logic        pu_last;
  logic [15:0] pu_i;
  logic [15:0] pu_q;
  logic [9:0]  pu_ramp;

  logic        rerot_valid;
  logic [15:0] rerot_i;
  logic [15:0] rerot_q;
  logic [9:0]  rerot_angle;
  logic [15:0] rerot_tag;
  logic        rerot_out_valid;
  logic [15:0] rerot_out_i;
  logic [15:0] rerot_out_q;
  logic [15:0] rerot_out_tag;

  // history, coefficients and MAC array
  logic [5:0]         bank_men;
  logic [5:0]         bank_wen;
  logic [5:0][9:0]    bank_addr;
  logic [5:0][31:0]   bank_wdata;
  logic [5:0][1:0]    bank_whalf;
  logic [N-1:0][2:0]  col_bank;
  logic [N-1:0]       col_half;
  logic [N-1:0]       col_zero;
  logic [N-1:0][15:0] col_i;
  logic [N-1:0][15:0] col_q;
  logic               coef_rd_valid;
  logic [9:0]         coef_rd_addr;
  logic [63:0]        coef_word;
  logic [N-1:0][11:0] mac_coef;
  logic               mac_valid;
  logic               mac_first;
  logic               mac_last;
  logic [33:0]        mac_tag;
  logic               mac_out_valid;
  logic [15:0]        mac_out_i;
  logic [15:0]        mac_out_q;
  logic [33:0]        mac_out_tag;
  logic               est_pop;
  logic               output_busy;

  // unit clocks
  logic       pilot_active;
  logic [3:0] pilot_linger;
  logic       pilot_enable;
  logic       pilot_clk;
  logic       history_active;
  logic [2:0] history_linger;
  logic       history_enable;
  logic       history_clk;
  logic       coef_active;
  logic [2:0] coef_linger;
  logic       coef_enable;
  logic       coef_clk;
  logic [2:0] mac_linger;
  logic       mac_enable;
  logic       mac_clk;
  logic       output_enable;
  logic       output_clk;
  logic       scheduler_active;
  logic       scheduler_enable;
  logic       scheduler_clk;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // reset synchronizers
  enid_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst_only)
  );

  enid_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .scan_mode (scan_mode),
    .rst       (axi_rst)
  );

  // An AXI reset clears the register file, so it resets the core too.
  assign core_rst = core_rst_only | axi_rst;

  // AXI side
  enid_axi_slave #(
    .N (N)
  ) u_axi_slave (
    .axi_clk        (axi_clk),
    .axi_rst        (axi_rst),
    .core_rst_only  (core_rst_only),
    .scan_en        (scan_en),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .wr_valid       (wr_valid),
    .wr_stream      (wr_stream),
    .wr_filter      (wr_filter),
    .wr_data        (wr_data),
    .rd_stream      (rd_stream),
    .rd_cfg         (rd_cfg),
    .rd_filter      (rd_filter),
    .init_busy      (init_busy),
    .apply_req      (apply_req),
    .req_start      (req_start),
    .req_kind       (req_kind),
    .req_index      (req_index),
    .req_select     (req_select),
    .req_wdata      (req_wdata),
    .req_clear      (req_clear),
    .req_rotate     (req_rotate),
    .req_delta      (req_delta),
    .req_mode       (req_mode),
    .req_occ        (req_occ),
    .req_first_slot (req_first_slot),
    .req_slot_count (req_slot_count),
    .req_done       (req_done),
    .req_rdata      (req_rdata)
  );

  enid_regs u_regs (
    .axi_clk            (axi_clk),
    .axi_rst            (axi_rst),
    .scan_en            (scan_en),
    .wr_valid           (wr_valid),
    .wr_stream          (wr_stream),
    .wr_filter          (wr_filter),
    .wr_data            (wr_data),
    .rd_stream          (rd_stream),
    .rd_cfg             (rd_cfg),
    .rd_filter          (rd_filter),
    .cfg_enable         (cfg_enable),
    .cfg_mode           (cfg_mode),
    .cfg_occ            (cfg_occ),
    .cfg_first_slot     (cfg_first_slot),
    .cfg_slot_count     (cfg_slot_count),
    .cfg_slope          (cfg_slope),
    .flt_base           (flt_base),
    .flt_class_stride   (flt_class_stride),
    .flt_edge_stride    (flt_edge_stride),
    .flt_override       (flt_override),
    .flt_override_class (flt_override_class)
  );

  enid_clock_bridge u_bridge (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .core_rst         (core_rst),
    .core_rst_only    (core_rst_only),
    .axi_rst          (axi_rst),
    .scan_en          (scan_en),
    .req_start        (req_start),
    .req_kind         (req_kind),
    .req_index        (req_index),
    .req_select       (req_select),
    .req_wdata        (req_wdata),
    .req_clear        (req_clear),
    .req_rotate       (req_rotate),
    .req_delta        (req_delta),
    .req_mode         (req_mode),
    .req_occ          (req_occ),
    .req_first_slot   (req_first_slot),
    .req_slot_count   (req_slot_count),
    .req_done         (req_done),
    .req_rdata        (req_rdata),
    .acc_req          (acc_req),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (acc_done),
    .acc_rdata        (acc_rdata),
    .dropped_count    (dropped_count),
    .outside_count    (outside_count),
    .status_stream    (status_stream),
    .status_word      (status_word),
    .apply_req        (apply_req),
    .apply_stream     (apply_stream),
    .apply_clear      (apply_clear),
    .apply_rotate     (apply_rotate),
    .apply_delta      (apply_delta),
    .apply_mode       (apply_mode),
    .apply_occ        (apply_occ),
    .apply_first_slot (apply_first_slot),
    .apply_slot_count (apply_slot_count),
    .apply_ack        (apply_ack)
  );

  // unit clock gates
  // Each enable is built from the unit's inputs and a short count that keeps the clock running until its
  // pipeline has drained, so no gate depends on logic of its own gated clock. The scheduler and the output
  // stage report their own activity from a register instead.
  assign pilot_active = ci_valid | rerot_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pilot_linger <= '0;
    end else if (pilot_active) begin
      pilot_linger <= 4'(PILOT_LINGER);
    end else if (pilot_linger != 4'd0) begin
      pilot_linger <= pilot_linger - 4'd1;
    end
  end

  assign pilot_enable = core_rst | pilot_active | (pilot_linger != 4'd0);

  enid_clock_gate u_gate_pilot_unit (
    .clk     (clk),
    .enable  (pilot_enable),
    .scan_en (scan_en),
    .gclk    (pilot_clk)
  );

  assign history_active = (bank_men != 6'd0) | coef_rd_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      history_linger <= '0;
    end else if (history_active) begin
      history_linger <= 3'(HISTORY_LINGER);
    end else if (history_linger != 3'd0) begin
      history_linger <= history_linger - 3'd1;
    end
  end

  assign history_enable = core_rst | history_active | (history_linger != 3'd0);

  enid_clock_gate u_gate_history (
    .clk     (clk),
    .enable  (history_enable),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  assign coef_active = coef_rd_valid | acc_req;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      coef_linger <= '0;
    end else if (coef_active) begin
      coef_linger <= 3'(HISTORY_LINGER);
    end else if (coef_linger != 3'd0) begin
      coef_linger <= coef_linger - 3'd1;
    end
  end

  assign coef_enable = core_rst | coef_active | (coef_linger != 3'd0);

  enid_clock_gate u_gate_coef (
    .clk     (clk),
    .enable  (coef_enable),
    .scan_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mac_linger <= '0;
    end else if (mac_valid) begin
      mac_linger <= 3'(MAC_LINGER);
    end else if (mac_linger != 3'd0) begin
      mac_linger <= mac_linger - 3'd1;
    end
  end

  assign mac_enable = core_rst | mac_valid | (mac_linger != 3'd0);

  enid_clock_gate u_gate_mac_array (
    .clk     (clk),
    .enable  (mac_enable),
    .scan_en (scan_en),
    .gclk    (mac_clk)
  );

  assign output_enable = core_rst | mac_out_valid | output_busy;

  enid_clock_gate u_gate_output_stage (
    .clk     (clk),
    .enable  (output_enable),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  // The scheduler's own activity flag is one cycle late, so its new inputs open the gate as well.
  assign scheduler_enable = core_rst | scheduler_active | pu_valid | apply_req | est_pop;

  enid_clock_gate u_gate_scheduler (
    .clk     (clk),
    .enable  (scheduler_enable),
    .scan_en (scan_en),
    .gclk    (scheduler_clk)
  );

  // cell path
  enid_cell_input u_cell_input (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .cell_valid    (cell_valid),
    .cell_ready    (cell_ready),
    .cell_data     (cell_data),
    .hold          (hold),
    .cfg_enable    (cfg_enable),
    .credit_return (credit_return),
    .idle          (input_idle),
    .dropped_count (dropped_count),
    .ci_valid      (ci_valid),
    .ci_stream     (ci_stream),
    .ci_symbol     (ci_symbol),
    .ci_carrier    (ci_carrier),
    .ci_pilot      (ci_pilot),
    .ci_phase      (ci_phase),
    .ci_first      (ci_first),
    .ci_last       (ci_last),
    .ci_i          (ci_i),
    .ci_q          (ci_q)
  );

  enid_pilot_unit u_pilot_unit (
    .clk             (pilot_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .ci_valid        (ci_valid),
    .ci_stream       (ci_stream),
    .ci_symbol       (ci_symbol),
    .ci_carrier      (ci_carrier),
    .ci_pilot        (ci_pilot),
    .ci_phase        (ci_phase),
    .ci_first        (ci_first),
    .ci_last         (ci_last),
    .ci_i            (ci_i),
    .ci_q            (ci_q),
    .cfg_slope       (cfg_slope),
    .rerot_valid     (rerot_valid),
    .rerot_i         (rerot_i),
    .rerot_q         (rerot_q),
    .rerot_angle     (rerot_angle),
    .rerot_tag       (rerot_tag),
    .pu_valid        (pu_valid),
    .pu_stream       (pu_stream),
    .pu_symbol       (pu_symbol),
    .pu_carrier      (pu_carrier),
    .pu_pilot        (pu_pilot),
    .pu_first        (pu_first),
    .pu_last         (pu_last),
    .pu_i            (pu_i),
    .pu_q            (pu_q),
    .pu_ramp         (pu_ramp),
    .rerot_out_valid (rerot_out_valid),
    .rerot_out_i     (rerot_out_i),
    .rerot_out_q     (rerot_out_q),
    .rerot_out_tag   (rerot_out_tag)
  );

  enid_scheduler #(
    .N (N)
  ) u_scheduler (
    .clk                (scheduler_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .active             (scheduler_active),
    .pu_valid           (pu_valid),
    .pu_stream          (pu_stream),
    .pu_symbol          (pu_symbol),
    .pu_carrier         (pu_carrier),
    .pu_pilot           (pu_pilot),
    .pu_first           (pu_first),
    .pu_last            (pu_last),
    .pu_i               (pu_i),
    .pu_q               (pu_q),
    .pu_ramp            (pu_ramp),
    .credit_return      (credit_return),
    .upstream_idle      (input_idle),
    .cfg_mode           (cfg_mode),
    .cfg_occ            (cfg_occ),
    .cfg_first_slot     (cfg_first_slot),
    .cfg_slot_count     (cfg_slot_count),
    .flt_base           (flt_base),
    .flt_class_stride   (flt_class_stride),
    .flt_edge_stride    (flt_edge_stride),
    .flt_override       (flt_override),
    .flt_override_class (flt_override_class),
    .bank_men           (bank_men),
    .bank_wen           (bank_wen),
    .bank_addr          (bank_addr),
    .bank_wdata         (bank_wdata),
    .bank_whalf         (bank_whalf),
    .col_bank           (col_bank),
    .col_half           (col_half),
    .col_zero           (col_zero),
    .col_i              (col_i),
    .col_q              (col_q),
    .coef_rd_valid      (coef_rd_valid),
    .coef_rd_addr       (coef_rd_addr),
    .mac_valid          (mac_valid),
    .mac_first          (mac_first),
    .mac_last           (mac_last),
    .mac_tag            (mac_tag),
    .est_pop            (est_pop),
    .outside_count      (outside_count),
    .init_busy          (init_busy),
    .status_stream      (status_stream),
    .status_word        (status_word),
    .apply_req          (apply_req),
    .apply_stream       (apply_stream),
    .apply_clear        (apply_clear),
    .apply_rotate       (apply_rotate),
    .apply_delta        (apply_delta),
    .apply_mode         (apply_mode),
    .apply_occ          (apply_occ),
    .apply_first_slot   (apply_first_slot),
    .apply_slot_count   (apply_slot_count),
    .apply_ack          (apply_ack),
    .hold               (hold),
    .rerot_valid        (rerot_valid),
    .rerot_i            (rerot_i),
    .rerot_q            (rerot_q),
    .rerot_angle        (rerot_angle),
    .rerot_tag          (rerot_tag),
    .rerot_out_valid    (rerot_out_valid),
    .rerot_out_i        (rerot_out_i),
    .rerot_out_q        (rerot_out_q),
    .rerot_out_tag      (rerot_out_tag)
  );

  enid_history #(
    .N (N)
  ) u_history (
    .clk         (history_clk),
    .core_clk    (clk),
    .unit_enable (history_enable),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .bank_men    (bank_men),
    .bank_wen    (bank_wen),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_whalf  (bank_whalf),
    .col_bank    (col_bank),
    .col_half    (col_half),
    .col_zero    (col_zero),
    .col_i       (col_i),
    .col_q       (col_q)
  );

  enid_coef_store u_coef (
    .clk       (coef_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .rd_valid  (coef_rd_valid),
    .rd_addr   (coef_rd_addr),
    .coef_word (coef_word),
    .acc_req   (acc_req),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (acc_done),
    .acc_rdata (acc_rdata)
  );

  // coefficient n of a word in bits 12n+11:12n
  assign mac_coef = coef_word[12*N-1:0];

  enid_mac_array #(
    .N         (N),
    .TAG_WIDTH (34)
  ) u_mac_array (
    .clk        (mac_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .in_valid   (mac_valid),
    .in_first   (mac_first),
    .in_last    (mac_last),
    .in_pilot_i (col_i),
    .in_pilot_q (col_q),
    .in_coef    (mac_coef),
    .in_tag     (mac_tag),
    .out_valid  (mac_out_valid),
    .out_i      (mac_out_i),
    .out_q      (mac_out_q),
    .out_tag    (mac_out_tag)
  );

  enid_output_stage u_output_stage (
    .clk           (output_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .mac_out_valid (mac_out_valid),
    .mac_out_i     (mac_out_i),
    .mac_out_q     (mac_out_q),
    .mac_out_tag   (mac_out_tag),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .est_data      (est_data),
    .est_pop       (est_pop),
    .busy          (output_busy)
  );

endmodule
