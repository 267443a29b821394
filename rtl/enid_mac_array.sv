// MAC array and accumulator

module enid_mac_array #(
  parameter int N = 4,
  parameter int TAG_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic [N-1:0][15:0]    in_pilot_i,
  input  logic [N-1:0][15:0]    in_pilot_q,
  input  logic [N-1:0][11:0]    in_coef,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  output logic                  out_valid,
  output logic signed [15:0]    out_i,
  output logic signed [15:0]    out_q,
  output logic [TAG_WIDTH-1:0]  out_tag
);

  localparam logic signed [31:0] ACC_MAX = 32'sh7fffffff;
  localparam logic signed [31:0] ACC_MIN = 32'sh80000000;
  localparam logic signed [32:0] HALF = 33'sd512;

  logic                 partial_valid;
  logic                 partial_first;
  logic                 partial_last;
  logic [TAG_WIDTH-1:0] partial_tag;

  logic signed [27:0]   product_i [N];
  logic signed [27:0]   product_q [N];
  logic                 product_valid;
  logic                 product_first;
  logic                 product_last;
  logic [TAG_WIDTH-1:0] product_tag;

  logic signed [30:0]   column_sum_i;
  logic signed [30:0]   column_sum_q;
  logic signed [30:0]   sum_i;
  logic signed [30:0]   sum_q;
  logic                 sum_valid;
  logic                 sum_first;
  logic                 sum_last;
  logic [TAG_WIDTH-1:0] sum_tag;

  logic signed [32:0]   acc_next_i;
  logic signed [32:0]   acc_next_q;
  logic signed [31:0]   acc_i;
  logic signed [31:0]   acc_q;
  logic                 acc_done;
  logic [TAG_WIDTH-1:0] acc_tag;

  logic signed [22:0]   rounded_i;
  logic signed [22:0]   rounded_q;

  logic                 partial_clk;
  logic                 product_clk;
  logic                 sum_clk;
  logic                 acc_clk;
  logic                 tag_clk;
  logic                 out_clk;

  function automatic logic signed [31:0] saturate32(input logic signed [32:0] value);
    if (value[32] != value[31]) begin
      return value[32] ? ACC_MIN : ACC_MAX;
    end
    return value[31:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -23'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Clock each stage's data only for a valid cycle. The flags above stay on the unit clock, so no gate
  // depends on the registers that it clocks.
  enid_clock_gate u_partial_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  enid_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (partial_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  enid_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  enid_clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  enid_clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (sum_valid & sum_last),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  enid_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (acc_done),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // multiply in each column, in two stages
  for (genvar n = 0; n < N; n++) begin : column
    enid_mac_column u_column (
      .partial_clk (partial_clk),
      .product_clk (product_clk),
      .pilot_i     (in_pilot_i[n]),
      .pilot_q     (in_pilot_q[n]),
      .coef        (in_coef[n]),
      .prod_i      (product_i[n]),
      .prod_q      (product_q[n])
    );
  end

  // pass the flags along
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      acc_done <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      partial_valid <= in_valid;
      product_valid <= partial_valid;
      sum_valid <= product_valid;
      acc_done <= sum_valid & sum_last;
      out_valid <= acc_done;
    end
  end

  always_ff @(posedge partial_clk) begin
    partial_first <= in_first;
    partial_last <= in_last;
    partial_tag <= in_tag;
  end

  always_ff @(posedge product_clk) begin
    product_first <= partial_first;
    product_last <= partial_last;
    product_tag <= partial_tag;
  end

  // add the columns
  always_comb begin
    column_sum_i = '0;
    column_sum_q = '0;
    for (int n = 0; n < N; n++) begin
      column_sum_i = column_sum_i + 31'(product_i[n]);
      column_sum_q = column_sum_q + 31'(product_q[n]);
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_i <= column_sum_i;
    sum_q <= column_sum_q;
    sum_first <= product_first;
    sum_last <= product_last;
    sum_tag <= product_tag;
  end

  // Load the first sum without saturation, because a 31-bit column sum always
  // fits the accumulator. Later sums saturate in every cycle.
  assign acc_next_i = 33'(acc_i) + 33'(sum_i);
  assign acc_next_q = 33'(acc_q) + 33'(sum_q);

  always_ff @(posedge acc_clk) begin
    acc_i <= sum_first ? 32'(sum_i) : saturate32(acc_next_i);
    acc_q <= sum_first ? 32'(sum_q) : saturate32(acc_next_q);
  end

  always_ff @(posedge tag_clk) begin
    acc_tag <= sum_tag;
  end

  // round half up and saturate the result
  assign rounded_i = 23'((33'(acc_i) + HALF) >>> 10);
  assign rounded_q = 23'((33'(acc_q) + HALF) >>> 10);

  always_ff @(posedge out_clk) begin
    out_i <= saturate16(rounded_i);
    out_q <= saturate16(rounded_q);
    out_tag <= acc_tag;
  end

endmodule
