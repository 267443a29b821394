// MAC array column

module enid_mac_column (
  input  logic               partial_clk,
  input  logic               product_clk,
  input  logic signed [15:0] pilot_i,
  input  logic signed [15:0] pilot_q,
  input  logic signed [11:0] coef,
  output logic signed [27:0] prod_i,
  output logic signed [27:0] prod_q
);

  logic signed [6:0]  coef_low;
  logic signed [5:0]  coef_high;
  logic signed [21:0] partial_low_i;
  logic signed [21:0] partial_low_q;
  logic signed [21:0] partial_high_i;
  logic signed [21:0] partial_high_q;

  // Split the coefficient into its low 6 bits, taken as unsigned, and its high 6 bits, taken as signed, so that
  // coef = coef_high * 64 + coef_low and the two partial products add up to the exact product.
  assign coef_low = {1'b0, coef[5:0]};
  assign coef_high = coef[11:6];

  // multiply by both fields
  always_ff @(posedge partial_clk) begin
    partial_low_i <= pilot_i * coef_low;
    partial_low_q <= pilot_q * coef_low;
    partial_high_i <= pilot_i * coef_high;
    partial_high_q <= pilot_q * coef_high;
  end

  // add the partial products
  always_ff @(posedge product_clk) begin
    prod_i <= (28'(partial_high_i) <<< 6) + 28'(partial_low_i);
    prod_q <= (28'(partial_high_q) <<< 6) + 28'(partial_low_q);
  end

endmodule
