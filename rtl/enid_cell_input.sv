// Cell input port and skid buffer

module enid_cell_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // west port
  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic [71:0] cell_data,

  // control
  input  logic        hold,
  input  logic [47:0] cfg_enable,
  input  logic        credit_return,
  output logic        idle,
  output logic [15:0] dropped_count,

  // to the pilot unit
  output logic        ci_valid,
  output logic [5:0]  ci_stream,
  output logic [7:0]  ci_symbol,
  output logic [9:0]  ci_carrier,
  output logic        ci_pilot,
  output logic [9:0]  ci_phase,
  output logic        ci_first,
  output logic        ci_last,
  output logic [15:0] ci_i,
  output logic [15:0] ci_q
);

  localparam int SCHED_FIFO_DEPTH = 2;

  // skid entry: drop, last, first, phase, pilot, carrier, symbol, stream, q, i
  localparam int ENTRY_WIDTH = 70;

  logic                   port_valid;
  logic [71:0]            port_data;
  logic                   port_take;
  logic                   port_drop;
  logic [63:0]            enable_table;
  logic [ENTRY_WIDTH-1:0] port_entry;

  logic [ENTRY_WIDTH-1:0] entry [2];
  logic [1:0]             entry_clk;
  logic                   dropped_clk;
  logic                   write_pointer;
  logic                   read_pointer;
  logic [1:0]             count;
  logic [1:0]             count_next;
  logic [ENTRY_WIDTH-1:0] head;
  logic                   head_drop;
  logic                   release_cell;
  logic                   release_pass;
  logic                   release_drop;

  logic [1:0]             credits;
  logic [2:0]             hold_delay;
  logic                   data_clk;

  // data registers, clocked only while a cell is held
  enid_clock_gate u_gate_data (
    .clk     (clk),
    .enable  (port_take | port_valid | (count != 2'd0)),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // port registers
  assign port_take = cell_valid & cell_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_take;
    end
  end

  always_ff @(posedge data_clk) begin
    if (port_take) begin
      port_data <= cell_data;
    end
  end

  // look up the stream's enable as the cell enters the skid buffer
  assign enable_table = {16'd0, cfg_enable};
  assign port_drop = ~enable_table[port_data[37:32]];
  assign port_entry = {port_drop, port_data[71:60], port_data[59:56] == 4'd1, port_data[55:0]};

  // skid buffer
  assign head = entry[read_pointer];
  assign head_drop = head[69];
  assign release_cell = (count != 2'd0) & (head_drop | (credits != 2'd0));
  assign release_pass = release_cell & ~head_drop;
  assign release_drop = release_cell & head_drop;
  assign count_next = count + 2'(port_valid) - 2'(release_cell);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ port_valid;
      read_pointer <= read_pointer ^ release_cell;
    end
  end

  // clock each entry only when it is written
  for (genvar k = 0; k < 2; k++) begin : entry_slot
    logic [ENTRY_WIDTH-1:0] data;

    enid_clock_gate u_gate (
      .clk     (data_clk),
      .enable  (port_valid & (write_pointer == 1'(k))),
      .scan_en (scan_en),
      .gclk    (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      data <= port_entry;
    end

    assign entry[k] = data;
  end

  // release to the pilot unit
  always_ff @(posedge clk) begin
    if (rst) begin
      ci_valid <= 1'b0;
    end else begin
      ci_valid <= release_pass;
    end
  end

  always_ff @(posedge data_clk) begin
    if (release_pass) begin
      ci_i <= head[15:0];
      ci_q <= head[31:16];
      ci_stream <= head[37:32];
      ci_symbol <= head[45:38];
      ci_carrier <= head[55:46];
      ci_pilot <= head[56];
      ci_phase <= head[66:57];
      ci_first <= head[67];
      ci_last <= head[68];
    end
  end

  // credits for the scheduler's input FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 2'(SCHED_FIFO_DEPTH);
    end else begin
      credits <= credits - 2'(release_pass) + 2'(credit_return);
    end
  end

  assign idle = ~port_valid & (count == 2'd0) & (credits == 2'(SCHED_FIFO_DEPTH));

  // dropped cells
  enid_clock_gate u_dropped_gate (
    .clk     (clk),
    .enable  (rst | release_drop),
    .scan_en (scan_en),
    .gclk    (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (rst) begin
      dropped_count <= '0;
    end else if (dropped_count != 16'hffff) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  // ready
  // The port register and the skid buffer hold three cells, and a cell can arrive in the cycle after ready
  // falls, so ready stays high only while at most one cell is held. Ready rises four cycles after hold falls,
  // so that the register file update of an apply lands first.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_delay <= '1;
    end else begin
      hold_delay <= {hold_delay[1:0], hold};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_ready <= 1'b0;
    end else begin
      cell_ready <= ~hold & (hold_delay == 3'd0) & (2'(port_take) + count_next <= 2'd1);
    end
  end

endmodule
