// Complex rotator

module enid_rotator #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic signed [15:0]   in_i,
  input  logic signed [15:0]   in_q,
  input  logic [9:0]           in_angle,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic signed [15:0]   out_i,
  output logic signed [15:0]   out_q,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam logic signed [31:0] HALF = 32'sd8192;

  logic                 input_valid;
  logic signed [15:0]   input_i;
  logic signed [15:0]   input_q;
  logic [9:0]           input_angle;
  logic [TAG_WIDTH-1:0] input_tag;

  logic                 table_valid;
  logic signed [15:0]   table_i;
  logic signed [15:0]   table_q;
  logic [TAG_WIDTH-1:0] table_tag;
  logic signed [15:0]   cos;
  logic signed [15:0]   sin;

  logic                 product_valid;
  logic signed [23:0]   product_ic_high;
  logic signed [23:0]   product_qs_high;
  logic signed [23:0]   product_is_high;
  logic signed [23:0]   product_qc_high;
  logic signed [24:0]   product_ic_low;
  logic signed [24:0]   product_qs_low;
  logic signed [24:0]   product_is_low;
  logic signed [24:0]   product_qc_low;
  logic [TAG_WIDTH-1:0] product_tag;
  logic signed [8:0]    cos_low;
  logic signed [8:0]    sin_low;
  logic signed [7:0]    cos_high;
  logic signed [7:0]    sin_high;
  logic signed [32:0]   total_i;
  logic signed [32:0]   total_q;

  logic                 input_clk;
  logic                 table_clk;
  logic                 product_clk;
  logic                 sum_clk;
  logic                 out_clk;

  logic                 sum_valid;
  logic signed [17:0]   sum_i;
  logic signed [17:0]   sum_q;
  logic [TAG_WIDTH-1:0] sum_tag;

  function automatic logic signed [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // pass the valid bits along
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      table_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
      table_valid <= input_valid;
      product_valid <= table_valid;
      sum_valid <= product_valid;
      out_valid <= sum_valid;
    end
  end

  // Clock each stage's data only for a valid one. The valid bits above stay on the unit clock, so no gate
  // depends on the registers that it clocks.
  enid_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  enid_clock_gate u_table_gate (
    .clk     (clk),
    .enable  (input_valid),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  enid_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (table_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  enid_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  enid_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // register the inputs
  always_ff @(posedge input_clk) begin
    input_i <= in_i;
    input_q <= in_q;
    input_angle <= in_angle;
    input_tag <= in_tag;
  end

  // look up cosine and sine
  enid_sincos u_sincos (
    .clk   (table_clk),
    .angle (input_angle),
    .cos   (cos),
    .sin   (sin)
  );

  always_ff @(posedge table_clk) begin
    table_i <= input_i;
    table_q <= input_q;
    table_tag <= input_tag;
  end

  // Split each 16 x 16 product into a high and a low byte of the sine or cosine, because a whole
  // product with its table fanout missed the clock at the slow corner. The sum stage adds them.
  assign cos_high = cos[15:8];
  assign sin_high = sin[15:8];
  assign cos_low = $signed({1'b0, cos[7:0]});
  assign sin_low = $signed({1'b0, sin[7:0]});

  // form the partial products
  always_ff @(posedge product_clk) begin
    product_ic_high <= table_i * cos_high;
    product_qs_high <= table_q * sin_high;
    product_is_high <= table_i * sin_high;
    product_qc_high <= table_q * cos_high;
    product_ic_low <= table_i * cos_low;
    product_qs_low <= table_q * sin_low;
    product_is_low <= table_i * sin_low;
    product_qc_low <= table_q * cos_low;
    product_tag <= table_tag;
  end

  // add, round half up and scale
  assign total_i = ((33'(product_ic_high) - 33'(product_qs_high)) <<< 8) + 33'(product_ic_low)
                 - 33'(product_qs_low) + 33'(HALF);
  assign total_q = ((33'(product_is_high) + 33'(product_qc_high)) <<< 8) + 33'(product_is_low)
                 + 33'(product_qc_low) + 33'(HALF);

  always_ff @(posedge sum_clk) begin
    sum_i <= 18'(total_i >>> 14);
    sum_q <= 18'(total_q >>> 14);
    sum_tag <= product_tag;
  end

  // saturate
  always_ff @(posedge out_clk) begin
    out_i <= saturate16(sum_i);
    out_q <= saturate16(sum_q);
    out_tag <= sum_tag;
  end

endmodule
