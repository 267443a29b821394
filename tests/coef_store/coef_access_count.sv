// Coefficient access count

`timescale 1ns / 1ps

// The monitor is a second top beside the testbench and reaches the design by name, because the bench rule of
// sign-off refuses a bind into the design.
module coef_access_count;

  localparam int BANKS = 2;

  longint bank_accesses[BANKS];
  longint estimate_reads[BANKS];
  longint unknown_samples;
  longint requests;
  longint done_pulses;
  logic request_before = 1'b0;
  logic store_running;

  // Unknown values are counted only once the store has left reset, because they are normal before it.
  assign store_running = enid_che_tb.dut.u_coef.rst === 1'b0;

  initial begin
    foreach (bank_accesses[b]) begin
      bank_accesses[b] = 0;
      estimate_reads[b] = 0;
    end
    unknown_samples = 0;
    requests = 0;
    done_pulses = 0;
    $display("coef_access_count: counting accesses at %m");
  end

  // count accesses at each macro
  always @(posedge enid_che_tb.dut.u_coef.bank[0].u_ram.u_macro.A_CLK)
    if (enid_che_tb.dut.u_coef.bank[0].u_ram.u_macro.A_MEN === 1'b1)
      bank_accesses[0]++;
    else if (enid_che_tb.dut.u_coef.bank[0].u_ram.u_macro.A_MEN !== 1'b0 && store_running)
      unknown_samples++;

  always @(posedge enid_che_tb.dut.u_coef.bank[1].u_ram.u_macro.A_CLK)
    if (enid_che_tb.dut.u_coef.bank[1].u_ram.u_macro.A_MEN === 1'b1)
      bank_accesses[1]++;
    else if (enid_che_tb.dut.u_coef.bank[1].u_ram.u_macro.A_MEN !== 1'b0 && store_running)
      unknown_samples++;

  // Count estimate reads and answers at the store clock, and only out of reset, because a read in reset never
  // reaches a macro.
  always @(posedge enid_che_tb.dut.u_coef.clk)
    if (store_running) begin
      if (enid_che_tb.dut.u_coef.rd_valid === 1'b1) begin
        if (enid_che_tb.dut.u_coef.rd_addr[0] === 1'b0)
          estimate_reads[0]++;
        else if (enid_che_tb.dut.u_coef.rd_addr[0] === 1'b1)
          estimate_reads[1]++;
        else
          unknown_samples++;
      end else if (enid_che_tb.dut.u_coef.rd_valid !== 1'b0) begin
        unknown_samples++;
      end

      if (enid_che_tb.dut.u_coef.acc_done === 1'b1)
        done_pulses++;
    end

  // Sample acc_req at the free-running core clock, so that a request is counted even when the store clock is
  // stopped between two of them.
  always @(posedge enid_che_tb.dut.clk) begin
    if (enid_che_tb.dut.u_coef.acc_req === 1'b1 && request_before !== 1'b1)
      requests++;
    request_before <= enid_che_tb.dut.u_coef.acc_req;
  end

  // report at the end of the run
  final begin
    longint accesses;
    longint reads;
    accesses = 0;
    reads = 0;
    for (int b = 0; b < BANKS; b++) begin
      $display("COEF ACCESS bank %0d: %0d bank accesses, %0d estimate reads, %0d AXI accesses", b,
               bank_accesses[b], estimate_reads[b], bank_accesses[b] - estimate_reads[b]);
      accesses += bank_accesses[b];
      reads += estimate_reads[b];
    end
    $display("COEF ACCESS total: %0d bank accesses, %0d estimate reads, %0d AXI accesses, %0d AXI requests, %0d acc_done pulses, %0d unknown samples",
             accesses, reads, accesses - reads, requests, done_pulses, unknown_samples);
  end

endmodule
