// Coefficient store access proof

module coef_access_proof (
  input  logic              clk,

  // clock phase, resets, estimate reads and the gate's spare openings
  input  logic              axi_phase_next,
  input  logic              core_reset_next,
  input  logic              axi_reset_next,
  input  logic              rd_valid,
  input  logic [9:0]        rd_addr,
  input  logic              coef_enable_more,

  // AXI master, register file and core status
  input  logic [13:0]       s_axi_awaddr,
  input  logic              s_axi_awvalid,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  input  logic              s_axi_wvalid,
  input  logic              s_axi_bready,
  input  logic [13:0]       s_axi_araddr,
  input  logic              s_axi_arvalid,
  input  logic              s_axi_rready,
  input  logic [31:0]       rd_cfg,
  input  logic [31:0]       rd_filter,
  input  logic              init_busy,
  input  logic [15:0]       dropped_count,
  input  logic [15:0]       outside_count,
  input  logic [31:0]       status_word,
  input  logic              apply_ack,

  // the words that the two banks return
  input  logic [1:0][63:0]  read_word
);

  import enid_pkg::*;

  localparam int BANKS = 2;
  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_COEF = 2'd1;
  localparam logic [2:0] SLAVE_CORE_WAIT = 3'd4;

  // coefficient clock linger, HISTORY_LINGER in enid_che
`ifdef LINGER
  localparam int LINGER = `LINGER;
`else
  localparam int LINGER = HISTORY_LATENCY + 1;
`endif

  // clocks
  // axi_clk rises at every other edge of clk, in either phase, as the divider outside the block makes it.
  logic axi_phase;
  logic axi_clk;

`ifdef FREE_AXI_CLOCK
  always_ff @(posedge clk) begin
    axi_phase <= axi_phase_next;
  end
`else
  always_ff @(posedge clk) begin
    axi_phase <= ~axi_phase;
  end
`endif

  enid_clock_gate u_axi_clock (
    .clk     (clk),
    .enable  (axi_phase),
    .scan_en (1'b0),
    .gclk    (axi_clk)
  );

  // resets
  // Both start asserted and may then change at any edge of their own clock, as the synchronizer outputs do.
`ifdef FREE_START
  logic core_rst_only;
  logic axi_rst;
`else
  logic core_rst_only = 1'b1;
  logic axi_rst = 1'b1;
`endif
  logic core_rst;
  logic core_rst_before;

  always_ff @(posedge clk) begin
    core_rst_only <= core_reset_next;
    core_rst_before <= core_rst_only;
  end

  logic axi_started = 1'b0;

  always_ff @(posedge axi_clk) begin
    axi_started <= 1'b1;
  end

`ifdef FREE_AXI_RESET
  always_ff @(posedge clk) begin
    axi_rst <= axi_reset_next;
  end
`else
  always_ff @(posedge axi_clk) begin
    axi_rst <= axi_reset_next;
  end
`endif

  assign core_rst = core_rst_only | axi_rst;

`ifndef SHORT_RESET
  // The synchronized core reset lasts two clk cycles at least, so an axi_clk edge samples it.
  always_comb begin
    assume (!(core_rst_only && !core_rst_before && !core_reset_next));
  end
`endif

  // slave, bridge and store connections
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        wr_valid;
  logic [5:0]  wr_stream;
  logic        wr_filter;
  logic [31:0] wr_data;
  logic [5:0]  rd_stream;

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
  logic [63:0] coef_word;
  logic [5:0]  status_stream;
  logic        apply_req;
  logic [5:0]  apply_stream;
  logic        apply_clear;
  logic        apply_rotate;
  logic [9:0]  apply_delta;
  logic [2:0]  apply_mode;
  logic [2:0]  apply_occ;
  logic [5:0]  apply_first_slot;
  logic [2:0]  apply_slot_count;

  // AXI slave and clock bridge, as enid_che connects them
  enid_axi_slave #(
    .N (3)
  ) u_axi_slave (
    .axi_clk        (axi_clk),
    .axi_rst        (axi_rst),
    .core_rst_only  (core_rst_only),
    .scan_en        (1'b0),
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

  enid_clock_bridge u_bridge (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .core_rst         (core_rst),
    .core_rst_only    (core_rst_only),
    .axi_rst          (axi_rst),
    .scan_en          (1'b0),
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

  // coefficient clock gate, as u_gate_coef in enid_che
  // It may also open at any other time.
  logic       coef_active;
  logic [2:0] coef_linger;
  logic       coef_enable;
  logic       coef_clk;

  assign coef_active = rd_valid | acc_req;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      coef_linger <= '0;
    end else if (coef_active) begin
      coef_linger <= 3'(LINGER);
    end else if (coef_linger != 3'd0) begin
      coef_linger <= coef_linger - 3'd1;
    end
  end

  assign coef_enable = core_rst | coef_active | (coef_linger != 3'd0) | coef_enable_more;

  enid_clock_gate u_gate_coef (
    .clk     (clk),
    .enable  (coef_enable),
    .scan_en (1'b0),
    .gclk    (coef_clk)
  );

  enid_coef_store u_store (
    .clk       (coef_clk),
    .rst       (core_rst),
    .scan_en   (1'b0),
    .rd_valid  (rd_valid),
    .rd_addr   (rd_addr),
    .coef_word (coef_word),
    .acc_req   (acc_req),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (acc_done),
    .acc_rdata (acc_rdata)
  );

  // cycles since power-up, up to 7
  logic [2:0] age = 3'd0;

  always_ff @(posedge clk) begin
    if (age != 3'd7) begin
      age <= age + 3'd1;
    end
  end

  // bank accesses at the macro pins
  // The macro model flips a toggle at every access and keeps the pins that it sampled.
  logic [BANKS-1:0]       access_toggle;
  logic [BANKS-1:0]       toggle_before;
  logic [BANKS-1:0]       access_seen;
  logic [BANKS-1:0]       access_write;
  logic [BANKS-1:0][8:0]  access_address;
  logic [BANKS-1:0][63:0] access_data;
  logic [BANKS-1:0][63:0] bank_dout;

  for (genvar b = 0; b < BANKS; b++) begin : macro
    assign access_toggle[b] = u_store.bank[b].u_ram.u_macro.access_toggle;
    assign access_write[b] = u_store.bank[b].u_ram.u_macro.access_write;
    assign access_address[b] = u_store.bank[b].u_ram.u_macro.access_address;
    assign access_data[b] = u_store.bank[b].u_ram.u_macro.access_data;
    assign bank_dout[b] = u_store.bank[b].u_ram.u_macro.A_DOUT;
    assign u_store.bank[b].u_ram.u_macro.read_word = read_word[b];
  end

  always_ff @(posedge clk) begin
    toggle_before <= access_toggle;
  end

  assign access_seen = access_toggle ^ toggle_before;

  // history on clk
  // Index n holds the value of n cycles ago. Before power-up every stage reads as a reset.
  logic [4:1]       reset_history = '1;
  logic [4:1]       estimate_history = '0;
  logic [2:1]       read_bank_history;
  logic [2:1][8:0]  read_row_history;
  logic [2:1]       request_history = '0;
  logic [2:1]       held_history;
  logic [2:1]       request_bank_history;
  logic [2:1][8:0]  request_row_history;
  logic [2:1]       request_write_history;
  logic [2:1][63:0] request_data_history;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[3:1], core_rst};
    estimate_history <= {estimate_history[3:1], rd_valid & ~core_rst};
    read_bank_history <= {read_bank_history[1], rd_addr[0]};
    read_row_history <= {read_row_history[1], rd_addr[9:1]};
    request_history <= {request_history[1], acc_req & ~core_rst};
    held_history <= {held_history[1], rd_valid & (rd_addr[0] == acc_addr[0])};
    request_bank_history <= {request_bank_history[1], acc_addr[0]};
    request_row_history <= {request_row_history[1], acc_addr[9:1]};
    request_write_history <= {request_write_history[1], acc_write};
    request_data_history <= {request_data_history[1], acc_wdata};
  end

  // accesses of the AXI requests
  // An access that no estimate read of two cycles ago explains belongs to the request of two cycles ago.
  logic [BANKS-1:0] estimate_due;
  logic [BANKS-1:0] axi_access;
  logic             axi_accessed = 1'b0;

  for (genvar b = 0; b < BANKS; b++) begin : attribute
    assign estimate_due[b] = estimate_history[2] & (read_bank_history[2] == 1'(b));
    assign axi_access[b] = access_seen[b] & ~estimate_due[b];
  end

  always_ff @(posedge clk) begin
    axi_accessed <= request_history[2] & (axi_accessed | (|axi_access));
  end

  // every estimate read reaches its bank two cycles later, as a read of its row
  for (genvar b = 0; b < BANKS; b++) begin : estimate_check
    always_comb begin
      if (age >= 3'd2 && estimate_due[b]) begin
        assert (access_seen[b]);
        assert (!access_write[b]);
        assert (access_address[b] == read_row_history[2]);
      end
    end
  end

  // one access per request, in its first cycle with a free bank
  for (genvar b = 0; b < BANKS; b++) begin : access_check
    always_comb begin
      if (age >= 3'd2) begin
        if (axi_access[b]) begin
          assert (request_history[2]);
          assert (!axi_accessed);
          assert (request_bank_history[2] == 1'(b));
          assert (access_write[b] == request_write_history[2]);
          assert (access_address[b] == request_row_history[2]);
          if (access_write[b]) begin
            assert (access_data[b] == request_data_history[2]);
          end
        end
        if (request_history[2] && !held_history[2] && !axi_accessed && request_bank_history[2] == 1'(b)) begin
          assert (axi_access[b]);
        end
      end
    end
  end

  // acc_done and acc_rdata
  // acc_done follows its issue by exactly 4 cycles, so it follows the access at the pins by 2.
  logic [2:1]       axi_access_history = '0;
  logic [2:1]       axi_read_history;
  logic [2:1][63:0] answer_history;
  logic             done_seen = 1'b0;
  logic             acc_req_before;
  logic             acc_done_before;
  logic [9:0]       acc_addr_before;
  logic             acc_write_before;
  logic [63:0]      acc_wdata_before;

  always_ff @(posedge clk) begin
    axi_access_history <= {axi_access_history[1], |axi_access};
    axi_read_history <= {axi_read_history[1], axi_access[1] ? !access_write[1] : !access_write[0]};
    answer_history <= {answer_history[1], axi_access[1] ? bank_dout[1] : bank_dout[0]};
    done_seen <= acc_req & ~core_rst & (done_seen | acc_done);
    acc_req_before <= acc_req;
    acc_done_before <= acc_done;
    acc_addr_before <= acc_addr;
    acc_write_before <= acc_write;
    acc_wdata_before <= acc_wdata;
  end

  always_comb begin
    if (age >= 3'd1) begin
      assert (acc_done == (axi_access_history[2] && reset_history[3:1] == '0));
      if (acc_done) begin
        assert (acc_req);
        assert (!done_seen);
        if (axi_read_history[2]) begin
          assert (acc_rdata == answer_history[2]);
        end
      end
    end
  end

  // coef_word loads the word of the estimate read of four cycles ago and holds otherwise
  logic [4:3][63:0] estimate_word;
  logic [63:0]      coef_word_before;

  always_ff @(posedge clk) begin
    estimate_word <= {estimate_word[3], read_bank_history[2] ? bank_dout[1] : bank_dout[0]};
    coef_word_before <= coef_word;
  end

  always_comb begin
    if (age >= 3'd2) begin
      if (estimate_history[4] && reset_history[3:2] == '0) begin
        assert (coef_word == estimate_word[4]);
      end else begin
        assert (coef_word == coef_word_before);
      end
    end
  end

  // request rule of the bridge
  // acc_req holds its access until the cycle after acc_done, and falls then unless a core reset
  // ended it first.
  always_comb begin
    if (age >= 3'd1 && acc_req_before && !reset_history[1]) begin
      assert (acc_req == !acc_done_before);
      if (acc_req) begin
        assert (acc_addr == acc_addr_before);
        assert (acc_write == acc_write_before);
        assert (acc_wdata == acc_wdata_before);
      end
    end
  end

  // cases that the proof must reach
  logic [1:0] held_run = 2'd0;

  always_ff @(posedge clk) begin
    if (request_history[2] && held_history[2] && !axi_accessed) begin
      held_run <= held_run + 2'(held_run != 2'd3);
    end else begin
      held_run <= '0;
    end
  end

  always_comb begin
    cover (age >= 3'd2 && held_run == 2'd3 && axi_access != '0);
    cover (age >= 3'd2 && acc_done && axi_read_history[2]);
    cover (age >= 3'd2 && ((axi_access[0] && access_write[0]) || (axi_access[1] && access_write[1])));
    cover (age >= 3'd2 && estimate_history[4] && reset_history[3:2] == '0);
    cover (age >= 3'd2 && acc_req && !acc_req_before && coef_linger == 3'd0);
  end

`ifndef WITHOUT_LEMMAS
  // request handshake between the clocks
  // A request is open from the slave's DECODE until the core answers it, and the slave waits for it alone.
  // A core reset may open the toggles for the one cycle before an axi_clk edge clears them.
  always_comb begin
    if (axi_started) begin
      assert (acc_req == (u_bridge.core_state == CORE_COEF));
      assert (u_bridge.request_waiting == (u_axi_slave.state == SLAVE_CORE_WAIT));
      if (u_bridge.request_toggle != u_bridge.acknowledge_toggle) begin
        assert (u_bridge.request_waiting || core_rst);
      end
      if (u_bridge.core_state != CORE_IDLE) begin
        assert (u_bridge.request_toggle != u_bridge.acknowledge_toggle);
      end
    end
  end

  // sent flag
  // The store's access_sent of two cycles ago says whether the request had its access by then.
  logic [2:1] sent_history;

  always_ff @(posedge clk) begin
    sent_history <= {sent_history[1], u_store.access_sent};
  end

  always_comb begin
    if (age >= 3'd3) begin
      assert (axi_accessed == sent_history[2]);
    end
  end

  // The bridge lowers acc_req in the cycle after acc_done.
  always_comb begin
    if (done_seen) begin
      assert (!acc_req);
    end
  end

  // quiet store
  // The store must be quiet whenever its clock may stop, since a register held under a stopped clock
  // shows later.
  logic clock_may_stop;

  assign clock_may_stop = age >= 3'd2 && !coef_active && coef_linger == 3'd0;

  always_comb begin
    if (clock_may_stop) begin
      assert (!u_store.access_sent);
      assert (u_store.estimate_valid_delay == '0);
      assert (u_store.access_valid_delay == '0);
      assert (u_store.access_read_delay == '0);
      assert (!acc_done);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : quiet
    always_comb begin
      if (clock_may_stop) begin
        assert (!u_store.bank[b].u_ram.pin_men);
        assert (!u_store.bank[b].u_ram.read_taken);
      end
    end
  end
`endif

endmodule
