// Power window around the testbench

`timescale 1ns / 1ps

module enid_che_power_window (
  output logic window_open,
  output logic window_closed
);

  enid_che_tb bench ();

  string test_name = "workload";
  real period_ns = 9.708;
  real full_load_ns = 2.5e6;
  int idle_polls = 60;
  longint axi_cycle = 0;
  longint last_read = -1;
  longint cells = 0;
  longint reads = 0;
  longint estimates = 0;
  int quiet_cycles = 1000;

  // count transfers as the testbench samples them, a quarter period after the falling edge
  always @(negedge bench.clk) begin
    #(period_ns / 4.0);
    if (window_open && !window_closed) begin
      cells += longint'(bench.cell_valid && bench.cell_ready);
      reads += longint'(!bench.axi_clk && bench.s_axi_arvalid && bench.s_axi_arready);
      estimates += longint'(bench.est_valid && bench.est_ready);
    end
  end

  // full48: one period of the 48 symbols from the first accepted cell
  task automatic full_load_window();
    do begin
      @(negedge bench.clk);
      #(period_ns / 4.0);
    end while (!(bench.rst_n && bench.cell_valid && bench.cell_ready));
    @(posedge bench.clk);
    window_open = 1'b1;
    $display("power window: opened at %0.3f ns by the first cell", $realtime);
    repeat (longint'($ceil(full_load_ns / period_ns))) @(posedge bench.clk);
  endtask

  // workload: from the first accepted cell until the block has been quiet for quiet_cycles, with no cell taken and
  // no estimate given, after its first estimate
  task automatic workload_window();
    int quiet = 0;
    do begin
      @(negedge bench.clk);
      #(period_ns / 4.0);
    end while (!(bench.rst_n && bench.cell_valid && bench.cell_ready));
    @(posedge bench.clk);
    window_open = 1'b1;
    $display("power window: opened at %0.3f ns by the first cell", $realtime);
    while (estimates == 0 || quiet < quiet_cycles) begin
      @(negedge bench.clk);
      #(period_ns / 4.0);
      quiet = (bench.cell_valid && bench.cell_ready) || (bench.est_valid && bench.est_ready) ? 0 : quiet + 1;
    end
    @(posedge bench.clk);
  endtask

  // idle: whole polling periods from the first poll after a gap, which follows the start-up reads
  task automatic idle_window();
    forever begin
      @(negedge bench.clk);
      #(period_ns / 4.0);
      if (!bench.axi_clk) begin
        axi_cycle++;
        if (bench.axi_rst_n && bench.s_axi_arvalid && bench.s_axi_arready) begin
          if (last_read >= 0 && axi_cycle - last_read >= 16)
            break;
          last_read = axi_cycle;
        end
      end
    end
    @(posedge bench.axi_clk);
    window_open = 1'b1;
    $display("power window: opened at %0.3f ns by a status poll", $realtime);
    repeat (32 * idle_polls) @(posedge bench.axi_clk);
  endtask

  initial begin
    window_open = 1'b0;
    window_closed = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("quiet_cycles=%d", quiet_cycles));
    if (test_name == "full48" || test_name == "idle" || test_name == "workload") begin
      if (test_name == "full48")
        full_load_window();
      else if (test_name == "workload")
        workload_window();
      else
        idle_window();
      window_closed = 1'b1;
      $display("power window: closed at %0.3f ns, %0d cells and %0d AXI reads inside", $realtime, cells, reads);
      $display("power window: %0d estimates inside", estimates);
    end else begin
      $display("power window: none for test %s", test_name);
    end
  end

endmodule
