// AXI4-Lite register slave

module enid_axi_slave #(
  parameter int N = 4
) (
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        core_rst_only,
  input  logic        scan_en,

  // AXI4-Lite port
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

  // register file
  output logic        wr_valid,
  output logic [5:0]  wr_stream,
  output logic        wr_filter,
  output logic [31:0] wr_data,
  output logic [5:0]  rd_stream,
  input  logic [31:0] rd_cfg,
  input  logic [31:0] rd_filter,

  // core status
  input  logic        init_busy,
  input  logic        apply_req,

  // core requests
  output logic        req_start,
  output logic [1:0]  req_kind,
  output logic [9:0]  req_index,
  output logic [1:0]  req_select,
  output logic [63:0] req_wdata,
  output logic        req_clear,
  output logic        req_rotate,
  output logic [9:0]  req_delta,
  output logic [2:0]  req_mode,
  output logic [2:0]  req_occ,
  output logic [5:0]  req_first_slot,
  output logic [2:0]  req_slot_count,
  input  logic        req_done,
  input  logic [31:0] req_rdata
);

  localparam int W = ((64 + N - 1) / N + 1) / 2 * 2;
  localparam logic [31:0] ID_VALUE = 32'h454E0000 + 32'(W * 256 + N);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [1:0] KIND_COEF_READ = 2'd0;
  localparam logic [1:0] KIND_COEF_WRITE = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;
  localparam logic [1:0] KIND_APPLY = 2'd3;

  localparam logic [1:0] SELECT_DROPPED = 2'd0;
  localparam logic [1:0] SELECT_OUTSIDE = 2'd1;
  localparam logic [1:0] SELECT_STREAM = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    DECODE,
    CORE_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        is_write;
  logic [13:2] address;
  logic [31:0] write_data;
  logic        strobe_ok;
  logic [31:0] staging;
  logic [1:0]  core_kind;

  logic        coef_space;
  logic        coef_high;
  logic [9:0]  coef_word;
  logic        stream_space;
  logic [5:0]  stream;
  logic [1:0]  stream_register;
  logic        global_space;
  logic [5:0]  global_register;

  logic [2:0]  new_mode;
  logic [2:0]  new_occ;
  logic [5:0]  new_first_slot;
  logic [2:0]  new_slot_count;
  logic [6:0]  slot_end;
  logic        mode_occ_ok;
  logic        cfg_ok;
  logic        old_enable;
  logic        new_enable;
  logic        layout_changed;

  logic        decode_error;
  logic        decode_local;
  logic [31:0] decode_data;
  logic        decode_core;
  logic        decode_request;
  logic        staging_load;
  logic        staging_write;
  logic        respond;
  logic [1:0]  respond_code;
  logic [31:0] respond_data;
  logic        capture;
  logic        data_clk;

  // address map
  assign coef_space = address[13];
  assign coef_high = address[2];
  assign coef_word = address[12:3];
  assign stream_space = (address[13:10] == 4'd0) & (address[9:8] != 2'd0);
  assign stream = {address[9:8] - 2'd1, address[7:4]};
  assign stream_register = address[3:2];
  assign global_space = address[13:8] == 6'd0;
  assign global_register = address[7:2];

  assign rd_stream = stream;

  // check a stream configuration
  assign new_enable = write_data[0];
  assign new_mode = write_data[3:1];
  assign new_occ = write_data[6:4];
  assign new_first_slot = write_data[13:8];
  assign new_slot_count = write_data[18:16];
  assign slot_end = 7'(new_first_slot) + 7'(new_slot_count);

  always_comb begin
    case (new_mode)
      3'd0, 3'd1, 3'd4: mode_occ_ok = new_occ <= 3'd5;
      3'd2, 3'd3: mode_occ_ok = (new_occ == 3'd3) | (new_occ == 3'd5);
      default: mode_occ_ok = 1'b0;
    endcase
  end

  assign cfg_ok = mode_occ_ok & (new_slot_count != 3'd0) & (new_slot_count <= 3'd5) & (slot_end <= 7'd48);

  // work out the apply from the old and new configuration
  assign old_enable = rd_cfg[0];
  assign layout_changed = {rd_cfg[18:16], rd_cfg[13:8], rd_cfg[6:1]}
                          != {new_slot_count, new_first_slot, new_occ, new_mode};

  always_comb begin
    req_clear = 1'b0;
    req_rotate = 1'b0;
    req_delta = '0;
    req_mode = rd_cfg[3:1];
    req_occ = rd_cfg[6:4];
    req_first_slot = rd_cfg[13:8];
    req_slot_count = rd_cfg[18:16];
    if (stream_register == 2'd0) begin
      req_clear = new_enable & (~old_enable | layout_changed);
      req_rotate = old_enable & new_enable & ~layout_changed & (rd_cfg[31:22] != write_data[31:22]);
      req_delta = write_data[31:22] - rd_cfg[31:22];
      req_mode = new_mode;
      req_occ = new_occ;
      req_first_slot = new_first_slot;
      req_slot_count = new_slot_count;
    end
  end

  // decode the access
  always_comb begin
    decode_error = 1'b1;
    decode_local = 1'b0;
    decode_data = '0;
    core_kind = KIND_STATUS;
    req_index = {4'd0, stream};
    req_select = SELECT_STREAM;
    staging_write = 1'b0;
    if (is_write) begin
      if (!strobe_ok) begin
        decode_error = 1'b1;
      end else if (coef_space & ~coef_high) begin
        decode_error = 1'b0;
        decode_local = 1'b1;
        staging_write = 1'b1;
      end else if (coef_space) begin
        decode_error = 1'b0;
        core_kind = KIND_COEF_WRITE;
        req_index = coef_word;
      end else if (stream_space & (stream_register == 2'd0)) begin
        decode_error = ~cfg_ok;
        core_kind = KIND_APPLY;
      end else if (stream_space & (stream_register == 2'd1)) begin
        decode_error = 1'b0;
        core_kind = KIND_APPLY;
      end
    end else begin
      if (coef_space) begin
        decode_error = 1'b0;
        core_kind = KIND_COEF_READ;
        req_index = coef_word;
        req_select = {1'b0, coef_high};
      end else if (stream_space & (stream_register == 2'd0)) begin
        decode_error = 1'b0;
        decode_local = 1'b1;
        decode_data = rd_cfg;
      end else if (stream_space & (stream_register == 2'd1)) begin
        decode_error = 1'b0;
        decode_local = 1'b1;
        decode_data = rd_filter;
      end else if (stream_space & (stream_register == 2'd2)) begin
        decode_error = 1'b0;
      end else if (global_space & (global_register == 6'd0)) begin
        decode_error = 1'b0;
        decode_local = 1'b1;
        decode_data = ID_VALUE;
      end else if (global_space & (global_register == 6'd1)) begin
        decode_error = 1'b0;
        decode_local = 1'b1;
        decode_data = {30'd0, init_busy | apply_req, core_rst_only};
      end else if (global_space & (global_register == 6'd2)) begin
        decode_error = 1'b0;
        req_select = SELECT_DROPPED;
      end else if (global_space & (global_register == 6'd3)) begin
        decode_error = 1'b0;
        req_select = SELECT_OUTSIDE;
      end
    end
  end

  // A stream register read is answered here but counts as a core access, so it is refused during a core reset
  // like the write.
  assign decode_core = ~staging_write & ~(decode_local & global_space);
  assign decode_request = ~decode_error & ~decode_local;
  assign staging_load = (state == DECODE) & staging_write;

  assign req_start = (state == DECODE) & decode_request & ~core_rst_only;
  assign req_kind = core_kind;
  assign req_wdata = {write_data, staging};

  // answer
  always_comb begin
    respond = 1'b0;
    respond_code = RESP_OKAY;
    respond_data = '0;
    wr_valid = 1'b0;
    case (state)
      DECODE: begin
        if (decode_error | (decode_core & core_rst_only)) begin
          respond = 1'b1;
          respond_code = RESP_SLVERR;
        end else if (decode_local) begin
          respond = 1'b1;
          respond_data = decode_data;
        end
      end
      CORE_WAIT: begin
        if (core_rst_only) begin
          respond = 1'b1;
          respond_code = RESP_SLVERR;
        end else if (req_done) begin
          respond = 1'b1;
          respond_data = req_rdata;
          wr_valid = is_write & (core_kind == KIND_APPLY);
        end
      end
      default: begin
      end
    endcase
  end

  assign wr_stream = stream;
  assign wr_filter = stream_register[0];
  assign wr_data = write_data;

  // handshakes
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axi_awvalid & s_axi_wvalid) begin
            state <= WRITE_ACCEPT;
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
          end else if (s_axi_arvalid) begin
            state <= READ_ACCEPT;
            s_axi_arready <= 1'b1;
          end
        end
        // A master in reset can drop its valid while ready is up, so the access goes ahead only with both high.
        WRITE_ACCEPT: begin
          state <= (s_axi_awvalid & s_axi_wvalid) ? DECODE : IDLE;
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
        end
        READ_ACCEPT: begin
          state <= s_axi_arvalid ? DECODE : IDLE;
          s_axi_arready <= 1'b0;
        end
        DECODE, CORE_WAIT: begin
          if (respond) begin
            state <= RESPOND;
            s_axi_bvalid <= is_write;
            s_axi_rvalid <= ~is_write;
          end else if (state == DECODE) begin
            state <= CORE_WAIT;
          end
        end
        default: begin
          if ((s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready)) begin
            state <= IDLE;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // data registers, clocked only when one loads
  assign capture = (state == WRITE_ACCEPT) | (state == READ_ACCEPT);

  enid_clock_gate u_gate_data (
    .clk     (axi_clk),
    .enable  (axi_rst | capture | respond | staging_load),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (state == WRITE_ACCEPT) begin
      is_write <= 1'b1;
      address <= s_axi_awaddr[13:2];
      write_data <= s_axi_wdata;
      strobe_ok <= &s_axi_wstrb;
    end else if (state == READ_ACCEPT) begin
      is_write <= 1'b0;
      address <= s_axi_araddr[13:2];
    end
  end

  // Reset the response codes as well, so that they are never unknown after reset.
  always_ff @(posedge data_clk) begin
    if (axi_rst) begin
      s_axi_bresp <= 2'b00;
      s_axi_rresp <= 2'b00;
    end else if (respond) begin
      s_axi_bresp <= respond_code;
      s_axi_rresp <= respond_code;
    end
  end

  always_ff @(posedge data_clk) begin
    if (respond) begin
      s_axi_rdata <= respond_data;
    end
  end

  // staging register for the low coefficient half
  always_ff @(posedge data_clk) begin
    if (axi_rst) begin
      staging <= '0;
    end else if (staging_load) begin
      staging <= write_data;
    end
  end

endmodule
