// Coefficient store waiting flag proof

module coef_waiting_proof (
  input  logic              clk,

  // resets, estimate reads and the gate's spare openings
  input  logic              core_reset_next,
  input  logic              axi_reset_next,
  input  logic              read_next,
  input  logic [9:0]        read_address_next,
  input  logic              coef_enable_more,
  input  logic              request_next,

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

  // the word that a read of an unwatched address returns, one for each bank
  input  logic [1:0][63:0]  other_word
);

  import enid_pkg::*;

  localparam int BANKS = 2;
  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_COEF = 2'd1;
  localparam logic [2:0] SLAVE_CORE_WAIT = 3'd4;

  // the coefficient clock's linger in enid_che
`ifdef SHORT_LINGER
  localparam int LINGER = HISTORY_LATENCY;
`else
  localparam int LINGER = HISTORY_LATENCY + 1;
`endif

  // clocks
  // axi_clk rises at every other edge of clk, in either phase, as the divider outside the block makes it.
  logic axi_phase;
  logic axi_clk;

  always_ff @(posedge clk) begin
    axi_phase <= ~axi_phase;
  end

  enid_clock_gate u_axi_clock (
    .clk     (clk),
    .enable  (axi_phase),
    .scan_en (1'b0),
    .gclk    (axi_clk)
  );

  // resets
  // Both start asserted and may then change at any edge of their own clock, as the synchronizer outputs do.
  logic core_rst_only = 1'b1;
  logic axi_rst = 1'b1;
  logic core_rst;
  logic core_rst_before;
  logic first_step = 1'b1;

  always_ff @(posedge clk) begin
    core_rst_only <= core_reset_next;
    core_rst_before <= core_rst_only;
    first_step <= 1'b0;
  end

  logic axi_started = 1'b0;

  always_ff @(posedge axi_clk) begin
    axi_rst <= axi_reset_next;
    axi_started <= 1'b1;
  end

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

  logic [63:0] rtl_coef_word;
  logic        rtl_acc_done;
  logic [63:0] rtl_acc_rdata;
  logic [63:0] mutant_coef_word;
  logic        mutant_acc_done;
  logic [63:0] mutant_acc_rdata;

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
    .acc_done         (rtl_acc_done),
    .acc_rdata        (rtl_acc_rdata),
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

  // estimate reads, registered as the scheduler drives them
  logic       rd_valid;
  logic [9:0] rd_addr;
  logic       read_before;
  logic       bank_before;

  always_ff @(posedge clk) begin
    rd_valid <= read_next;
    rd_addr <= read_address_next;
    read_before <= rd_valid;
    bank_before <= rd_addr[0];
  end

`ifndef FREE_READS
  // Two reads in a row never use one bank, as the scheduler proof shows.
  always_comb begin
    assume (!(rd_valid && read_before && rd_addr[0] == bank_before));
  end
`endif

  // requests to the stores
  // The self-test without the request rule drives the stores from a free register instead of the bridge.
  logic store_request;

`ifdef FREE_REQUEST
  always_ff @(posedge clk) begin
    store_request <= request_next;
  end
`else
  assign store_request = acc_req;
`endif

  // coefficient clock gate
  // The gate opens at least when enid_che opens it, and may open at any other time.
  logic              coef_active;
  logic [LINGER-1:0] coef_recent;
  logic              coef_enable;
  logic              coef_clk;

  assign coef_active = rd_valid | store_request;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      coef_recent <= '0;
    end else begin
      coef_recent <= {coef_recent[LINGER-2:0], coef_active};
    end
  end

  assign coef_enable = core_rst | coef_active | (|coef_recent) | coef_enable_more;

  enid_clock_gate u_gate_coef (
    .clk     (clk),
    .enable  (coef_enable),
    .scan_en (1'b0),
    .gclk    (coef_clk)
  );

  // the two stores
  enid_coef_store rtl_store (
    .clk       (coef_clk),
    .rst       (core_rst),
    .scan_en   (1'b0),
    .rd_valid  (rd_valid),
    .rd_addr   (rd_addr),
    .coef_word (rtl_coef_word),
    .acc_req   (store_request),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (rtl_acc_done),
    .acc_rdata (rtl_acc_rdata)
  );

  enid_coef_store_waiting0 mutant_store (
    .clk       (coef_clk),
    .rst       (core_rst),
    .scan_en   (1'b0),
    .rd_valid  (rd_valid),
    .rd_addr   (rd_addr),
    .coef_word (mutant_coef_word),
    .acc_req   (store_request),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (mutant_acc_done),
    .acc_rdata (mutant_acc_rdata)
  );

  // memory words
  // Every bank remembers the word at one free address. A read of another address returns a free word that
  // both stores share, which is sound while the stores read one address whenever both read a bank.
  logic [8:0] watch_address;

  always_ff @(posedge clk) begin
    watch_address <= watch_address;
  end

  for (genvar b = 0; b < BANKS; b++) begin : couple
    assign rtl_store.bank[b].u_ram.u_macro.watch_address = watch_address;
    assign mutant_store.bank[b].u_ram.u_macro.watch_address = watch_address;
    assign rtl_store.bank[b].u_ram.u_macro.other_word = other_word[b];
    assign mutant_store.bank[b].u_ram.u_macro.other_word = other_word[b];
  end

  // follow the watched word to acc_rdata
  // A tag marks a register that holds the watched word or its power-up value, which both stores must agree on.
  logic rtl_rdata_tag = 1'b1;
  logic mutant_rdata_tag = 1'b1;

  for (genvar b = 0; b < BANKS; b++) begin : tag
    logic rtl_read = 1'b1;
    logic mutant_read = 1'b1;

    always_ff @(posedge rtl_store.bank[b].u_ram.capture_clk) begin
      rtl_read <= rtl_store.bank[b].u_ram.u_macro.dout_watched;
    end

    always_ff @(posedge mutant_store.bank[b].u_ram.capture_clk) begin
      mutant_read <= mutant_store.bank[b].u_ram.u_macro.dout_watched;
    end
  end

  always_ff @(posedge rtl_store.access_clk) begin
    rtl_rdata_tag <= rtl_store.access_bank_delay[2] ? tag[1].rtl_read : tag[0].rtl_read;
  end

  always_ff @(posedge mutant_store.access_clk) begin
    mutant_rdata_tag <= mutant_store.access_bank_delay[2] ? tag[1].mutant_read : tag[0].mutant_read;
  end

  // start both stores alike
  // Both stores power up in the same state, with the mutant's flag at 0, as a stuck flag reads.
  always_comb begin
    if (first_step) begin
      assume (mutant_store.access_waiting == 1'b0);
      assume (mutant_store.estimate_valid_delay == rtl_store.estimate_valid_delay);
      assume (mutant_store.estimate_bank_delay == rtl_store.estimate_bank_delay);
      assume (mutant_store.access_valid_delay == rtl_store.access_valid_delay);
      assume (mutant_store.access_read_delay == rtl_store.access_read_delay);
      assume (mutant_store.access_bank_delay == rtl_store.access_bank_delay);
      assume (mutant_store.coef_word == rtl_store.coef_word);
      assume (mutant_store.acc_done == rtl_store.acc_done);
      assume (mutant_store.acc_rdata == rtl_store.acc_rdata);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : start
    always_comb begin
      if (first_step) begin
        assume (mutant_store.bank[b].u_ram.pin_men == rtl_store.bank[b].u_ram.pin_men);
        assume (mutant_store.bank[b].u_ram.pin_wen == rtl_store.bank[b].u_ram.pin_wen);
        assume (mutant_store.bank[b].u_ram.pin_addr == rtl_store.bank[b].u_ram.pin_addr);
        assume (mutant_store.bank[b].u_ram.pin_wdata == rtl_store.bank[b].u_ram.pin_wdata);
        assume (mutant_store.bank[b].u_ram.read_taken == rtl_store.bank[b].u_ram.read_taken);
        assume (mutant_store.bank[b].u_ram.rd_data == rtl_store.bank[b].u_ram.rd_data);
        assume (mutant_store.bank[b].u_ram.u_macro.A_DOUT == rtl_store.bank[b].u_ram.u_macro.A_DOUT);
        assume (mutant_store.bank[b].u_ram.u_macro.watched_word == rtl_store.bank[b].u_ram.u_macro.watched_word);
        assume (rtl_store.bank[b].u_ram.u_macro.dout_watched);
        assume (mutant_store.bank[b].u_ram.u_macro.dout_watched);
      end
    end
  end

  // outputs of the store
  always_comb begin
    assert (rtl_coef_word == mutant_coef_word);
    assert (rtl_rdata_tag == mutant_rdata_tag);
    if (rtl_rdata_tag) begin
      assert (rtl_acc_rdata == mutant_acc_rdata);
    end
`ifdef STRICT_DONE
    assert (rtl_acc_done == mutant_acc_done);
`else
    if (mutant_acc_done) begin
      assert (rtl_acc_done);
    end
    if (store_request) begin
      assert (rtl_acc_done == mutant_acc_done);
    end
`endif
  end

  // memory words and bank accesses
  for (genvar b = 0; b < BANKS; b++) begin : check
    always_comb begin
      assert (rtl_store.bank[b].u_ram.u_macro.watched_word == mutant_store.bank[b].u_ram.u_macro.watched_word);
      if (mutant_store.bank[b].u_ram.pin_men) begin
        assert (rtl_store.bank[b].u_ram.pin_men);
        assert (rtl_store.bank[b].u_ram.pin_wen == mutant_store.bank[b].u_ram.pin_wen);
        assert (rtl_store.bank[b].u_ram.pin_addr == mutant_store.bank[b].u_ram.pin_addr);
        if (mutant_store.bank[b].u_ram.pin_wen) begin
          assert (rtl_store.bank[b].u_ram.pin_wdata == mutant_store.bank[b].u_ram.pin_wdata);
        end
      end
    end
  end

  // The bridge takes acc_done and acc_rdata only in CORE_COEF, so it must hold acc_req high exactly there.
  always_comb begin
    if (!first_step) begin
      assert (acc_req == (u_bridge.core_state == CORE_COEF));
    end
  end

`ifndef WITHOUT_LEMMAS
  // request handshake between the clocks
  // A request is open from the slave's DECODE until the core answers it, and the slave waits for it alone.
  // A core reset may open the toggles for the one cycle before an axi_clk edge clears them.
  always_comb begin
    if (axi_started) begin
      assert (u_bridge.request_waiting == (u_axi_slave.state == SLAVE_CORE_WAIT));
      if (u_bridge.request_toggle != u_bridge.acknowledge_toggle) begin
        assert (u_bridge.request_waiting || core_rst);
      end
      if (u_bridge.core_state != CORE_IDLE) begin
        assert (u_bridge.request_toggle != u_bridge.acknowledge_toggle);
      end
    end
  end

  // quiet stores
  // Each store must be quiet when its clock can stop, since a register held under a stopped clock shows later.
  logic clock_may_stop;

  assign clock_may_stop = !first_step && !coef_active && coef_recent == '0;

  always_comb begin
    assert (!mutant_store.access_waiting);
    if (clock_may_stop) begin
      assert (!rtl_store.access_waiting);
      assert (rtl_store.estimate_valid_delay == '0 && mutant_store.estimate_valid_delay == '0);
      assert (rtl_store.access_valid_delay == '0 && mutant_store.access_valid_delay == '0);
      assert (rtl_store.access_read_delay == '0 && mutant_store.access_read_delay == '0);
      assert (!rtl_acc_done && !mutant_acc_done);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : quiet
    always_comb begin
      if (clock_may_stop) begin
        assert (!rtl_store.bank[b].u_ram.pin_men && !mutant_store.bank[b].u_ram.pin_men);
        assert (!rtl_store.bank[b].u_ram.read_taken && !mutant_store.bank[b].u_ram.read_taken);
      end
    end
  end
`endif

endmodule
