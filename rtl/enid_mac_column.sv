// MAC array column

module enid_mac_column (
  input  logic               clk,
  input  logic signed [15:0] pilot_i,
  input  logic signed [15:0] pilot_q,
  input  logic signed [11:0] coef,
  output logic signed [27:0] prod_i,
  output logic signed [27:0] prod_q
);

  always_ff @(posedge clk) begin
    prod_i <= pilot_i * coef;
    prod_q <= pilot_q * coef;
  end

endmodule
