// Echo-spread tracker and per-stream state

module enid_spread_tracker (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [5:0]  cell_stream,
  input  logic        cell_first,
  input  logic        cell_last,
  input  logic        cell_pilot,
  input  logic [7:0]  cell_pilot_i,
  input  logic [7:0]  cell_pilot_q,
  input  logic [1:0]  cell_ring,
  input  logic        cell_ring_step,
  input  logic [6:0]  cell_state,
  input  logic        clear,
  input  logic [5:0]  clear_stream,
  input  logic [5:0]  read_stream,
  output logic [8:0]  read_state,
  input  logic [5:0]  status_stream,
  output logic [31:0] status_word,
  output logic        busy
);

  localparam int STREAMS = 48;
  localparam int SUM_WIDTH = 27;
  localparam int STEPS = 11;

  logic [STEPS-1:0]               step;
  logic                           table_write;
  logic [8:0]                     write_state;
  logic [STREAMS-1:0]             entry_enable;
  logic [STREAMS-1:0]             entry_clk;
  logic [8:0]                     entry [STREAMS];

  logic signed [7:0]              pilot_i;
  logic signed [7:0]              pilot_q;
  logic signed [7:0]              lag_i [3];
  logic signed [7:0]              lag_q [3];
  logic signed [7:0]              factor_i;
  logic signed [7:0]              factor_q;
  logic signed [7:0]              operand_i;
  logic signed [7:0]              operand_q;
  logic                           operand_enable;
  logic                           operand_clk;
  logic                           product_enable;
  logic                           product_clk;
  logic signed [15:0]             product_i;
  logic signed [15:0]             product_q;
  logic                           pair_enable;
  logic                           pair_clk;
  logic signed [16:0]             pair;

  logic [3:0]                     sum_enable;
  logic [3:0]                     sum_clk;
  logic signed [SUM_WIDTH-1:0]    sum [4];
  logic signed [SUM_WIDTH-1:0]    sum_base;
  logic signed [SUM_WIDTH-1:0]    sum_next;
  logic                           history_enable;
  logic                           history_clk;
  logic signed [7:0]              history_i [3];
  logic signed [7:0]              history_q [3];

  logic signed [SUM_WIDTH:0]      energy;
  logic signed [SUM_WIDTH:0]      twice_lag [3];
  logic [1:0]                     decision;
  logic [1:0]                     candidate;

  logic [1:0]                     old_class;
  logic [1:0]                     old_candidate;
  logic [2:0]                     old_count;
  logic [1:0]                     new_class;
  logic [1:0]                     new_candidate;
  logic [2:0]                     new_count;

  // step through the cell
  // The cell fields are read in every step, so the caller holds them for STEPS cycles after start. The last two
  // steps only let a table write reach the read ports before busy falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= {step[STEPS-2:0], start};
    end
  end

  assign busy = |step;

  // pick the operands of each step
  // Step 0 takes the pilot itself, steps 1 to 3 the pilots one, two and three back, each multiplied by the pilot
  // one step later.
  assign pilot_i = cell_pilot ? cell_pilot_i : 8'sd0;
  assign pilot_q = cell_pilot ? cell_pilot_q : 8'sd0;

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      lag_i[d] = cell_first ? 8'sd0 : history_i[d];
      lag_q[d] = cell_first ? 8'sd0 : history_q[d];
    end
    factor_i = pilot_i;
    factor_q = pilot_q;
    for (int d = 0; d < 3; d++) begin
      if (step[d + 1]) begin
        factor_i = lag_i[d];
        factor_q = lag_q[d];
      end
    end
  end

  assign operand_enable = |step[3:0];

  enid_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (operand_enable),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_i <= factor_i;
    operand_q <= factor_q;
  end

  // multiply
  assign product_enable = |step[4:1];

  enid_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (product_enable),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_i <= pilot_i * operand_i;
    product_q <= pilot_q * operand_q;
  end

  // add the in-phase and quadrature products
  assign pair_enable = |step[5:2];

  enid_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (pair_enable),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair <= 17'(product_i) + 17'(product_q);
  end

  // accumulate energy and lags
  always_comb begin
    sum_base = '0;
    for (int d = 0; d < 4; d++) begin
      if (step[d + 3] & ~cell_first) begin
        sum_base = sum[d];
      end
    end
  end

  assign sum_next = sum_base + SUM_WIDTH'(pair);

  for (genvar d = 0; d < 4; d++) begin : accumulator
    logic signed [SUM_WIDTH-1:0] value;

    assign sum_enable[d] = rst | step[d + 3];

    enid_clock_gate u_gate (
      .clk     (clk),
      .enable  (sum_enable[d]),
      .scan_en (scan_en),
      .gclk    (sum_clk[d])
    );

    always_ff @(posedge sum_clk[d]) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= sum_next;
      end
    end

    assign sum[d] = value;
  end

  // keep the last three pilots of the symbol
  assign history_enable = rst | (step[6] & (cell_pilot | cell_first));

  enid_clock_gate u_history_gate (
    .clk     (clk),
    .enable  (history_enable),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (rst) begin
      for (int d = 0; d < 3; d++) begin
        history_i[d] <= '0;
        history_q[d] <= '0;
      end
    end else begin
      history_i[0] <= pilot_i;
      history_q[0] <= pilot_q;
      history_i[1] <= lag_i[0];
      history_q[1] <= lag_q[0];
      history_i[2] <= lag_i[1];
      history_q[2] <= lag_q[1];
    end
  end

  // choose the candidate class
  assign energy = (SUM_WIDTH + 1)'(sum[0]);

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      twice_lag[d] = {sum[d + 1], 1'b0};
    end
    if (twice_lag[2] >= energy) begin
      decision = 2'd0;
    end else if (twice_lag[1] >= energy) begin
      decision = 2'd1;
    end else if (twice_lag[0] >= energy) begin
      decision = 2'd2;
    end else begin
      decision = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (step[7]) begin
      candidate <= decision;
    end
  end

  // update the stream state
  assign old_class = cell_state[1:0];
  assign old_candidate = cell_state[3:2];
  assign old_count = cell_state[6:4];

  always_comb begin
    new_class = old_class;
    new_candidate = old_candidate;
    new_count = old_count;
    if (cell_last) begin
      if (candidate == old_candidate) begin
        new_count = (old_count >= 3'd4) ? 3'd4 : old_count + 3'd1;
      end else begin
        new_candidate = candidate;
        new_count = 3'd1;
      end
      if (new_count == 3'd4 && new_candidate != old_class) begin
        new_class = new_candidate;
      end
    end
  end

  assign table_write = step[8] & (cell_last | cell_ring_step);
  assign write_state = {cell_ring, new_count, new_candidate, new_class};

  // state table, one clock gate per stream
  for (genvar s = 0; s < STREAMS; s++) begin : stream
    assign entry_enable[s] = rst | (clear & (clear_stream == 6'(s))) | (table_write & (cell_stream == 6'(s)));

    enid_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_enable[s]),
      .scan_en (scan_en),
      .gclk    (entry_clk[s])
    );

    logic [8:0] state;

    always_ff @(posedge entry_clk[s]) begin
      if (rst | clear) begin
        state <= '0;
      end else begin
        state <= write_state;
      end
    end

    assign entry[s] = state;
  end

  // read ports
  always_comb begin
    read_state = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (read_stream == 6'(s)) begin
        read_state = entry[s];
      end
    end
  end

  always_comb begin
    status_word = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (status_stream == 6'(s)) begin
        status_word[6:0] = entry[s][6:0];
        status_word[9:8] = entry[s][8:7];
      end
    end
  end

  // Check that a new cell never starts inside the steps of the previous one.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start & busy));
    end
  end

endmodule
