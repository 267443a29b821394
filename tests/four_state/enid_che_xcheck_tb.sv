// Enid-CHE four-state reset check

`timescale 1ns / 1ps

module enid_che_xcheck_tb;

  localparam real HALF_PERIOD_NS = 4.854;

  // minimum length of both resets together: three axi_clk cycles each
  localparam real RESET_NS = 3 * 4 * HALF_PERIOD_NS;

  // A reset takes effect within three edges of its clock. Checking starts one axi_clk edge later.
  localparam int CHECK_START_AXI_EDGES = 4;

  localparam int INIT_TIMEOUT_CYCLES = 4000;
  localparam int AXI_TIMEOUT_CYCLES = 8000;
  localparam int DRAIN_TIMEOUT_CYCLES = 4000;
  localparam real RUN_LIMIT_NS = 400000.0;
  localparam int REPORT_LIMIT = 8;

  // stream under test: mode E, one slot
  localparam int STREAM = 5;
  localparam int DISABLED_STREAM = 9;
  localparam int SYMBOLS = 4;
  localparam int CELLS_PER_SYMBOL = 6;

  // register map
  localparam logic [13:0] ID_ADDRESS = 14'h0000;
  localparam logic [13:0] STATUS_ADDRESS = 14'h0004;
  localparam logic [13:0] DROPPED_ADDRESS = 14'h0008;
  localparam logic [13:0] STREAM_BASE = 14'h0100;
  localparam logic [13:0] COEF_BASE = 14'h2000;

  // ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic cell_valid = 1'b0;
  logic cell_ready;
  logic [71:0] cell_data = '0;
  logic est_valid;
  logic est_ready = 1'b1;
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
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  // clocks: axi_clk is clk divided by 2, rising edges aligned
  initial begin
    forever begin
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
    end
  end

  // run state
  int problems = 0;
  int unknown_reports = 0;
  bit checking = 1'b0;
  int axi_edges = 0;
  int words_per_filter = 0;
  int cells_sent = 0;
  int estimates_received = 0;
  logic [23:0] expected_tags[$];

  task automatic fail(string message);
    problems++;
    $error("xcheck: %s", message);
  endtask

  task automatic finish_run();
    if (problems == 0) begin
      $display("xcheck: %0d cells sent, %0d estimates checked", cells_sent, estimates_received);
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d problems", problems);
    end
    $finish;
  endtask

  always @(posedge axi_clk) begin
    axi_edges++;
    if (axi_edges == CHECK_START_AXI_EDGES) begin
      checking = 1'b1;
      $display("xcheck: %0t checking outputs from here on", $time);
    end
  end

  // watchdog
  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("run limit of %0.0f ns reached", RUN_LIMIT_NS));
    finish_run();
  end

  // unknown control outputs, sampled in the middle of every core cycle
  task automatic check_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknown_reports++;
      if (unknown_reports <= REPORT_LIMIT) begin
        fail($sformatf("%0t %s is unknown (%h)", $time, name, value));
      end else begin
        problems++;
      end
    end
  endtask

  always @(negedge clk) begin
    #2;
    if (checking) begin
      check_known("cell_ready", cell_ready);
      check_known("est_valid", est_valid);
      check_known("s_axi_awready", s_axi_awready);
      check_known("s_axi_wready", s_axi_wready);
      check_known("s_axi_bvalid", s_axi_bvalid);
      check_known("s_axi_bresp", s_axi_bresp);
      check_known("s_axi_arready", s_axi_arready);
      check_known("s_axi_rvalid", s_axi_rvalid);
      check_known("s_axi_rresp", s_axi_rresp);
      if (scan_en === 1'b0 && scan_mode === 1'b0) begin
        check_known("scan_out", scan_out);
      end
      if (est_valid === 1'b1) begin
        check_known("est_data[31:0] while est_valid", est_data[31:0]);
        check_known("est_data[55:32] while est_valid", est_data[55:32]);
      end
    end
  end

  // AXI accesses
  // Inputs change at a clk falling edge inside the low phase of axi_clk and are sampled 1 ns later, so every
  // decision is taken before the next axi_clk rising edge.
  task automatic axi_phase();
    do begin
      @(negedge clk);
    end while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    bit answered;
    int waited;
    address_taken = 1'b0;
    data_taken = 1'b0;
    answered = 1'b0;
    waited = 0;
    axi_phase();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (!answered) begin
      #1;
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_taken = 1'b1;
      if (address_taken && data_taken && s_axi_bvalid === 1'b1) begin
        answered = 1'b1;
        response = s_axi_bresp;
      end
      axi_phase();
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("write to 0x%04h not answered", address));
        finish_run();
      end
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit answered;
    int waited;
    address_taken = 1'b0;
    answered = 1'b0;
    waited = 0;
    axi_phase();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (!answered) begin
      #1;
      if (s_axi_arvalid && s_axi_arready === 1'b1) address_taken = 1'b1;
      if (address_taken && s_axi_rvalid === 1'b1) begin
        answered = 1'b1;
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
      axi_phase();
      if (address_taken) s_axi_arvalid = 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("read of 0x%04h not answered", address));
        finish_run();
      end
    end
    s_axi_rready = 1'b0;
  endtask

  task automatic write_register(string name, logic [13:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== 2'b00) begin
      fail($sformatf("write of %s answered %b", name, response));
    end
  endtask

  task automatic read_register(string name, logic [13:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00) begin
      fail($sformatf("read of %s answered %b", name, response));
    end
    if ($isunknown(data)) begin
      fail($sformatf("read of %s returned %h", name, data));
    end
  endtask

  // coefficient word of filter 0, different for each write round
  function automatic logic [63:0] coefficient_word(int word, int round);
    logic [63:0] value;
    for (int n = 0; n < 5; n++) begin
      value[12 * n +: 12] = 12'((word * 37 + n * 91 + round * 211) % 2048 - 1024);
    end
    value[63:60] = 4'(word + round);
    return value;
  endfunction

  task automatic write_coefficient(int word, int round);
    logic [63:0] value;
    value = coefficient_word(word, round);
    write_register("COEF_LOW", COEF_BASE + 14'(8 * word), value[31:0]);
    write_register("COEF_HIGH", COEF_BASE + 14'(8 * word + 4), value[63:32]);
  endtask

  // cells of mode E: x = 4, y = 4, k0 = 2
  // Every carrier sent lies on the symbol's pilot lattice, so each cell has lattice position 0 and
  // reads filter 0, the only filter written.
  function automatic logic [71:0] cell_word(int stream, int symbol, int carrier, int index, bit first, bit last);
    logic [71:0] word;
    word[15:0] = 16'((index * 1103 + 517) % 30000 - 15000);
    word[31:16] = 16'((index * 2713 + 91) % 30000 - 15000);
    word[37:32] = 6'(stream);
    word[45:38] = 8'(symbol);
    word[55:46] = 10'(carrier);
    word[59:56] = (index % 3 == 2) ? 4'd0 : 4'd1;
    word[69:60] = 10'(index * 97 + 13);
    word[70] = first;
    word[71] = last;
    return word;
  endfunction

  task automatic send_cell(logic [71:0] word, bit expect_estimate);
    int waited;
    waited = 0;
    @(negedge clk);
    cell_data = word;
    cell_valid = 1'b1;
    #1;
    while (cell_ready !== 1'b1) begin
      @(negedge clk);
      #1;
      waited++;
      if (waited > INIT_TIMEOUT_CYCLES) begin
        fail("cell_ready stays low");
        finish_run();
      end
    end
    @(negedge clk);
    cell_valid = 1'b0;
    cell_data = '0;
    cells_sent++;
    if (expect_estimate) begin
      expected_tags.push_back(word[55:32]);
    end
  endtask

  task automatic send_symbol(int stream, int symbol, int count, bit expect_estimate, inout int index);
    int carrier;
    carrier = -94 + 4 * (symbol % 4);
    for (int number = 0; number < count; number++) begin
      send_cell(cell_word(stream, symbol, carrier, index, number == 0, number == count - 1), expect_estimate);
      carrier += 16 * (1 + number % 2);
      index++;
    end
  endtask

  // estimate sink with some back-pressure
  always @(negedge clk) begin
    est_ready = ($urandom_range(0, 3) != 0);
    #1;
    if (est_valid === 1'b1 && est_ready) begin
      estimates_received++;
      if (expected_tags.size() == 0) begin
        fail($sformatf("%0t estimate without a cell (%h)", $time, est_data));
      end else if (est_data[55:32] !== expected_tags[0]) begin
        fail($sformatf("%0t estimate for stream/symbol/carrier %h, expected %h", $time, est_data[55:32],
                       expected_tags[0]));
        void'(expected_tags.pop_front());
      end else begin
        void'(expected_tags.pop_front());
      end
    end
  end

  task automatic wait_ready_after_init();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register("STATUS", STATUS_ADDRESS, status);
      polls++;
      if (polls * 10 > INIT_TIMEOUT_CYCLES) begin
        fail($sformatf("STATUS stays %h after reset", status));
        finish_run();
      end
    end while (status[1:0] != 2'b00);
    $display("xcheck: %0t history initialised, STATUS %h", $time, status);
  endtask

  // AXI traffic while cells flow
  task automatic background_writes();
    logic [31:0] value;
    for (int word = 0; word < words_per_filter; word += 3) begin
      write_coefficient(word, 1);
    end
    read_register("STATUS", STATUS_ADDRESS, value);
    write_register("STREAM_FILTER", STREAM_BASE + 14'(16 * DISABLED_STREAM + 4), 32'h0000_0203);
    read_register("DROPPED", DROPPED_ADDRESS, value);
  endtask

  initial begin
    logic [31:0] id;
    int index;
    int waited;

    // resets from the first instant, released together after their minimum length
    $timeformat(-9, 3, " ns", 0);
    #(RESET_NS);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("xcheck: %0t resets released", $time);

    // identity and history initialisation
    read_register("ID", ID_ADDRESS, id);
    if (id[31:16] !== 16'h454e) begin
      fail($sformatf("ID reads %h", id));
      finish_run();
    end
    words_per_filter = id[15:8];
    $display("xcheck: ID %h, %0d words a filter", id, words_per_filter);
    wait_ready_after_init();

    // filter 0 and the stream's configuration
    for (int word = 0; word < words_per_filter; word++) begin
      write_coefficient(word, 0);
    end
    write_register("STREAM_FILTER", STREAM_BASE + 14'(16 * STREAM + 4), 32'h0100_0000);
    // enable, mode E, occupancy 3, first slot 2, one slot, slope 7
    write_register("STREAM_CFG", STREAM_BASE + 14'(16 * STREAM),
                   {10'd7, 3'd0, 3'd1, 2'd0, 6'd2, 1'b0, 3'd3, 3'd4, 1'b1});
    $display("xcheck: %0t stream %0d enabled in mode E", $time, STREAM);

    // cells, with AXI writes alongside
    index = 0;
    fork
      begin
        for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
          send_symbol(STREAM, symbol, CELLS_PER_SYMBOL, 1'b1, index);
          if (symbol == 1) begin
            send_symbol(DISABLED_STREAM, symbol, 2, 1'b0, index);
          end
        end
      end
      background_writes();
    join
    $display("xcheck: %0t %0d cells sent", $time, cells_sent);

    // wait for every estimate
    waited = 0;
    while (expected_tags.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT_CYCLES) begin
        fail($sformatf("%0d estimates missing", expected_tags.size()));
        finish_run();
      end
    end
    repeat (20) @(negedge clk);
    if (estimates_received == 0) begin
      fail("no estimate received");
    end
    finish_run();
  end

endmodule
