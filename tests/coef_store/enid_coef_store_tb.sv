// Coefficient store unit test

`timescale 1ns / 1ps

module enid_coef_store_tb;

  localparam real HALF_PERIOD_NS = 5.0;
  localparam int RESET_CYCLES = 3;
  localparam int LINGER_CYCLES = 5;
  localparam int LATENCY = 4;
  localparam int MAX_BLOCK = 12;
  localparam int DONE_TIMEOUT = 24;
  localparam int PRELOAD_WORDS = 16;
  localparam int HISTORY = 8192;
  localparam int MAX_REQUESTS = 1024;
  localparam int REPORT_LIMIT = 8;
  localparam real RUN_LIMIT_NS = 2.0 * HALF_PERIOD_NS * HISTORY;

  // request gaps, in low cycles of acc_req between two requests
  localparam int GAPS[10] = '{1, 1, 2, 1, 3, 1, 5, 9, 1, 14};

  // failure classes
  localparam int COUNT = 0;
  localparam int TIMING = 1;
  localparam int DATA = 2;
  localparam int ESTIMATE = 3;
  localparam int STRAY = 4;
  localparam int UNKNOWN = 5;
  localparam int HANDSHAKE = 6;
  localparam int BENCH = 7;
  localparam int CLASSES = 8;

  // ports
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic rd_valid = 1'b0;
  logic [9:0] rd_addr = '0;
  logic [63:0] coef_word;
  logic acc_req = 1'b0;
  logic acc_write = 1'b0;
  logic [9:0] acc_addr = '0;
  logic [63:0] acc_wdata = '0;
  logic acc_done;
  logic [63:0] acc_rdata;

  always #(HALF_PERIOD_NS) clk = ~clk;

  // coefficient clock, gated as at the top
  logic [2:0] linger;
  logic coef_enable;
  logic coef_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      linger <= '0;
    end else if (rd_valid | acc_req) begin
      linger <= 3'(LINGER_CYCLES);
    end else if (linger != 3'd0) begin
      linger <= linger - 3'd1;
    end
  end

  assign coef_enable = rst | rd_valid | acc_req | (linger != 3'd0);

  enid_clock_gate u_gate_coef (
    .clk     (clk),
    .enable  (coef_enable),
    .scan_en (scan_en),
    .gclk    (coef_clk)
  );

  enid_coef_store dut (
    .clk       (coef_clk),
    .rst       (rst),
    .scan_en   (scan_en),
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

  // run state
  int cycle = 0;
  bit checking = 1'b0;
  bit stop_run = 1'b0;
  int failures[CLASSES];
  int estimate_reads = 0;
  int axi_accesses = 0;
  int done_pulses = 0;
  int miscounted = 0;

  // inputs of each cycle
  int request_at[HISTORY];
  int estimate_bank_at[HISTORY];
  int estimate_address_at[HISTORY];
  logic [63:0] estimate_word_at[HISTORY];

  // requests
  int request_count = 0;
  int current_request = -1;
  bit request_write[MAX_REQUESTS];
  int request_address[MAX_REQUESTS];
  logic [63:0] request_word[MAX_REQUESTS];
  int request_rise[MAX_REQUESTS];
  int request_issue[MAX_REQUESTS];
  int request_end[MAX_REQUESTS];
  int request_accesses[MAX_REQUESTS];
  int request_dones[MAX_REQUESTS];
  int finished_requests = 0;

  // reference memory
  logic [63:0] memory_word[1024];
  bit memory_known[1024];
  int known_list[2][512];
  int known_count[2];

  function automatic void fail(int kind, string message);
    failures[kind]++;
    if (failures[kind] <= REPORT_LIMIT) begin
      $display("coef_store_tb: FAIL %s", message);
    end
  endfunction

  function automatic int failure_total();
    int total;
    total = 0;
    for (int kind = 0; kind < CLASSES; kind++) begin
      total += failures[kind];
    end
    return total;
  endfunction

  function automatic string describe(int id);
    return $sformatf("request %0d (%s of word %0d, bank %0d, raised in cycle %0d, blocked %0d cycles)", id,
                     request_write[id] ? "write" : "read", request_address[id], request_address[id] % 2,
                     request_rise[id], request_issue[id] < 0 ? -1 : request_issue[id] - request_rise[id]);
  endfunction

  // Bank accesses are counted at each SRAM macro: its enable pin A_MEN high at a rising edge of its clock A_CLK.
  // The pins are taken in the middle of the cycle before the edge, because they change at the edges.
  logic snapshot_men[2];
  logic snapshot_wen[2];
  logic [8:0] snapshot_addr[2];
  logic [63:0] snapshot_din[2];
  bit access_seen[2];
  bit access_write[2];
  int access_row[2];
  logic [63:0] access_data[2];

  for (genvar b = 0; b < 2; b++) begin : watch
    always @(negedge clk) begin
      snapshot_men[b] = dut.bank[b].u_ram.u_macro.A_MEN;
      snapshot_wen[b] = dut.bank[b].u_ram.u_macro.A_WEN;
      snapshot_addr[b] = dut.bank[b].u_ram.u_macro.A_ADDR;
      snapshot_din[b] = dut.bank[b].u_ram.u_macro.A_DIN;
      if (checking && $isunknown(snapshot_men[b])) begin
        fail(UNKNOWN, $sformatf("cycle %0d: A_MEN of bank %0d is unknown", cycle, b));
      end
    end

    always @(posedge dut.bank[b].u_ram.u_macro.A_CLK) begin
      if (checking && snapshot_men[b] === 1'b1) begin
        if (access_seen[b]) begin
          fail(STRAY, $sformatf("cycle %0d: bank %0d access went unchecked", cycle, b));
        end
        access_seen[b] = 1'b1;
        access_write[b] = snapshot_wen[b];
        access_row[b] = snapshot_addr[b];
        access_data[b] = snapshot_din[b];
      end
    end
  end

  // record the inputs of this cycle and the issue cycle of the request
  task automatic note_cycle();
    int id;
    request_at[cycle] = acc_req ? current_request : -1;
    estimate_bank_at[cycle] = -1;
    if (rd_valid) begin
      estimate_bank_at[cycle] = rd_addr[0];
      estimate_address_at[cycle] = rd_addr;
      estimate_word_at[cycle] = memory_word[rd_addr];
    end
    id = current_request;
    if (acc_req && request_issue[id] < 0 && !(rd_valid && rd_addr[0] == acc_addr[0])) begin
      request_issue[id] = cycle;
      if (acc_write) begin
        memory_word[acc_addr] = acc_wdata;
        if (!memory_known[acc_addr]) begin
          memory_known[acc_addr] = 1'b1;
          known_list[acc_addr[0]][known_count[acc_addr[0]]] = acc_addr;
          known_count[acc_addr[0]]++;
        end
      end else begin
        request_word[id] = memory_word[acc_addr];
      end
    end
  endtask

  // a request is complete once its last access and answer can have shown
  task automatic finish_requests();
    int id;
    while (finished_requests < request_count && request_end[finished_requests] >= 0 &&
           request_end[finished_requests] + LATENCY + 1 <= cycle) begin
      id = finished_requests;
      if (request_accesses[id] != 1 || request_dones[id] != 1) begin
        miscounted++;
        fail(COUNT, $sformatf("access count: %s made %0d bank accesses and %0d acc_done pulses, expected 1 of each",
                              describe(id), request_accesses[id], request_dones[id]));
      end
      finished_requests++;
    end
  endtask

  // Each acc_done is charged to the request that was high four cycles earlier, so a repeated answer counts
  // against the request that caused it, even after the next request has risen.
  int done_owner = -1;

  task automatic check_done();
    int id;
    done_owner = -1;
    if ($isunknown(acc_done)) begin
      fail(UNKNOWN, $sformatf("cycle %0d: acc_done is unknown", cycle));
      return;
    end
    if (acc_done !== 1'b1) begin
      return;
    end
    done_pulses++;
    id = cycle >= LATENCY ? request_at[cycle - LATENCY] : -1;
    done_owner = id;
    if (id < 0) begin
      fail(STRAY, $sformatf("cycle %0d: acc_done without a request %0d cycles before", cycle, LATENCY));
      return;
    end
    request_dones[id]++;
    if (request_dones[id] > 1) begin
      return;
    end
    if (cycle != request_issue[id] + LATENCY) begin
      fail(TIMING, $sformatf("%s: acc_done in cycle %0d, expected in cycle %0d", describe(id), cycle,
                             request_issue[id] + LATENCY));
    end
    if (!request_write[id] && acc_rdata !== request_word[id]) begin
      fail(DATA, $sformatf("%s: acc_rdata %h, expected %h", describe(id), acc_rdata, request_word[id]));
    end
  endtask

  task automatic check_estimate();
    int read_cycle;
    read_cycle = cycle - LATENCY;
    if (read_cycle < 0 || estimate_bank_at[read_cycle] < 0) begin
      return;
    end
    estimate_reads++;
    if (coef_word !== estimate_word_at[read_cycle]) begin
      fail(ESTIMATE, $sformatf("cycle %0d: coef_word %h for the read of word %0d in cycle %0d, expected %h", cycle,
                               coef_word, estimate_address_at[read_cycle], read_cycle, estimate_word_at[read_cycle]));
    end
  endtask

  // A bank access at the last edge comes from the store's inputs two cycles earlier.
  task automatic check_accesses();
    int request_cycle;
    int id;
    request_cycle = cycle - 2;
    for (int b = 0; b < 2; b++) begin
      if (!access_seen[b]) begin
        if (request_cycle >= 0 && estimate_bank_at[request_cycle] == b) begin
          fail(ESTIMATE, $sformatf("cycle %0d: the estimate read of bank %0d made no bank access", request_cycle, b));
        end
        continue;
      end
      access_seen[b] = 1'b0;
      if (request_cycle < 0) begin
        continue;
      end
      if (estimate_bank_at[request_cycle] == b) begin
        if (access_write[b] !== 1'b0 || access_row[b] != estimate_address_at[request_cycle] / 2) begin
          fail(ESTIMATE, $sformatf("cycle %0d: the estimate read of word %0d reached bank %0d as %s of row %0d",
                                   request_cycle, estimate_address_at[request_cycle], b,
                                   access_write[b] ? "a write" : "a read", access_row[b]));
        end
        continue;
      end
      axi_accesses++;
      id = request_at[request_cycle];
      if (id < 0) begin
        fail(STRAY, $sformatf("cycle %0d: bank %0d access without a request or an estimate read", request_cycle, b));
        continue;
      end
      request_accesses[id]++;
      if (request_accesses[id] == 1 && request_cycle != request_issue[id]) begin
        fail(TIMING, $sformatf("%s: bank access from cycle %0d, expected from cycle %0d", describe(id), request_cycle,
                               request_issue[id]));
      end
      if (b != request_address[id] % 2 || access_row[b] != request_address[id] / 2 ||
          access_write[b] !== request_write[id] || (request_write[id] && access_data[b] !== request_word[id])) begin
        fail(DATA, $sformatf("%s: bank %0d took %s of row %0d (data %h)", describe(id), b,
                             access_write[b] ? "a write" : "a read", access_row[b], access_data[b]));
      end
    end
  endtask

  // end one cycle and check what the store shows in the next
  task automatic advance();
    note_cycle();
    @(negedge clk);
    cycle++;
    if (cycle >= HISTORY - 1) begin
      fail(HANDSHAKE, "the run outgrew its cycle history");
      stop_run = 1'b1;
    end
    if (checking) begin
      check_done();
      check_estimate();
      check_accesses();
      finish_requests();
    end
  endtask

  // pick a written word of a bank for an estimate read, the request's own word half of the time
  function automatic int pick_word(int bank);
    if (bank < 0 || known_count[bank] == 0) begin
      return -1;
    end
    if (acc_req && acc_addr[0] == bank && memory_known[acc_addr] && $urandom_range(1) == 1) begin
      return acc_addr;
    end
    return known_list[bank][$urandom_range(known_count[bank] - 1)];
  endfunction

  // drive the estimate port for this cycle, bank -1 for no read
  task automatic set_estimate(int bank);
    int address;
    address = pick_word(bank);
    rd_valid = address >= 0;
    rd_addr = address >= 0 ? 10'(address) : 10'($urandom);
  endtask

  // estimate reads once the request is issued: none, alternating banks, random, or the request's own bank
  function automatic int free_pattern_bank(int pattern, int step, int own_bank);
    case (pattern)
      0: return -1;
      1: return step % 2 == 0 ? 1 - own_bank : own_bank;
      2: return $urandom_range(2) == 2 ? -1 : int'($urandom_range(1));
      default: return own_bank;
    endcase
  endfunction

  // One AXI access by the clock bridge's rule: acc_req rises with its payload, stays high until acc_done and
  // falls in the next cycle. Estimate reads hold the request's bank for its first block cycles.
  task automatic request(bit write, int address, int block, bit parallel, int pattern, int gap);
    int id;
    int offset;
    bit answered;
    id = request_count;
    request_count++;
    request_write[id] = write;
    request_address[id] = address;
    request_word[id] = {$urandom, $urandom};
    request_rise[id] = cycle;
    request_issue[id] = -1;
    request_end[id] = -1;
    current_request = id;

    acc_req = 1'b1;
    acc_write = write;
    acc_addr = 10'(address);
    acc_wdata = write ? request_word[id] : {$urandom, $urandom};

    offset = 0;
    answered = 1'b0;
    while (!answered) begin
      if (offset < block) begin
        set_estimate(address % 2);
      end else if (offset == block) begin
        set_estimate(parallel ? 1 - address % 2 : -1);
      end else begin
        set_estimate(free_pattern_bank(pattern, offset - block, address % 2));
      end
      answered = acc_done === 1'b1;
      if (answered && done_owner != id) begin
        fail(HANDSHAKE, $sformatf("%s: ended in cycle %0d by acc_done of %s", describe(id), cycle,
                                  done_owner < 0 ? "no request" : $sformatf("request %0d", done_owner)));
      end
      advance();
      offset++;
      if (!answered && offset > block + DONE_TIMEOUT) begin
        fail(TIMING, $sformatf("%s: no acc_done within %0d cycles", describe(id), offset));
        stop_run = 1'b1;
        answered = 1'b1;
      end
    end
    request_end[id] = cycle - 1;
    current_request = -1;
    if (request_issue[id] >= 0 && request_issue[id] != request_rise[id] + block) begin
      fail(BENCH, $sformatf("%s: the bench meant to block it for %0d cycles", describe(id), block));
    end

    // Long gaps have no estimate reads, so the coefficient clock stops.
    acc_req = 1'b0;
    for (int step = 0; step < gap; step++) begin
      acc_write = $urandom_range(1);
      acc_addr = 10'($urandom);
      acc_wdata = {$urandom, $urandom};
      set_estimate(gap >= 8 ? -1 : free_pattern_bank(2, step, 0));
      advance();
    end
  endtask

  task automatic finish_run();
    int total;
    rd_valid = 1'b0;
    acc_req = 1'b0;
    for (int step = 0; step <= 2 * LATENCY; step++) begin
      advance();
    end
    total = failure_total();
    $display("coef_store_tb: %0d requests, %0d AXI bank accesses, %0d acc_done pulses, %0d estimate reads checked",
             request_count, axi_accesses, done_pulses, estimate_reads);
    if (total == 0 && finished_requests == request_count) begin
      $display("COEF STORE PASS: %0d requests, each with exactly one bank access and one acc_done", request_count);
      $finish;
    end
    if (finished_requests != request_count) begin
      $display("coef_store_tb: FAIL %0d requests were not completed", request_count - finished_requests);
    end
    $display("coef_store_tb: failures: count %0d, timing %0d, data %0d, estimate %0d, stray %0d, unknown %0d, handshake %0d, bench %0d",
             failures[COUNT], failures[TIMING], failures[DATA], failures[ESTIMATE], failures[STRAY], failures[UNKNOWN],
             failures[HANDSHAKE], failures[BENCH]);
    $error("coef_store_tb: %0d failures", total);
    $display("COEF STORE FAIL: %0d of %0d requests with a wrong access count (%0d AXI bank accesses and %0d acc_done pulses for %0d requests)",
             miscounted, request_count, axi_accesses, done_pulses, request_count);
    $finish;
  endtask

  // watchdog
  initial begin
    #(RUN_LIMIT_NS);
    $display("coef_store_tb: FAIL run limit of %0.0f ns reached in cycle %0d", RUN_LIMIT_NS, cycle);
    $error("coef_store_tb: run limit reached");
    $display("COEF STORE FAIL: run limit reached");
    $finish;
  end

  // campaign
  initial begin
    int next_row[2];
    int gap_index;
    int address;
    int first_request;

    for (int c = 0; c < HISTORY; c++) begin
      request_at[c] = -1;
      estimate_bank_at[c] = -1;
    end
    for (int a = 0; a < 1024; a++) begin
      memory_known[a] = 1'b0;
    end
    known_count[0] = 0;
    known_count[1] = 0;
    $display("coef_store_tb: bank accesses are counted at A_MEN of each SRAM macro on a rising edge of A_CLK");

    // reset
    rst = 1'b1;
    repeat (RESET_CYCLES) begin
      advance();
    end
    rst = 1'b0;
    checking = 1'b1;

    // fill the first words, from the first cycle after reset
    $display("coef_store_tb: writing words 0 to %0d", PRELOAD_WORDS - 1);
    for (int word = 0; word < PRELOAD_WORDS && !stop_run; word++) begin
      request(1'b1, word, 0, 1'b0, 2, 1);
    end
    next_row[0] = PRELOAD_WORDS / 2;
    next_row[1] = PRELOAD_WORDS / 2;

    // write a word and read it back, in both banks, blocked for 0 to MAX_BLOCK cycles
    gap_index = 0;
    for (int block = 0; block <= MAX_BLOCK && !stop_run; block++) begin
      first_request = request_count;
      for (int bank = 0; bank < 2 && !stop_run; bank++) begin
        for (int parallel = 0; parallel < 2 && !stop_run; parallel++) begin
          address = 2 * next_row[bank] + bank;
          next_row[bank] += 7;
          if (next_row[bank] >= 512) begin
            next_row[bank] -= 512 - PRELOAD_WORDS / 2;
          end
          request(1'b1, address, block, parallel, gap_index % 4, GAPS[gap_index % 10]);
          gap_index++;
          request(1'b0, address, block, parallel, gap_index % 4, GAPS[gap_index % 10]);
          gap_index++;
        end
      end
      $display("coef_store_tb: blocked %0d cycles: %0d requests, cycle %0d, %0d failures so far", block,
               request_count - first_request, cycle, failure_total());
    end

    finish_run();
  end

endmodule
