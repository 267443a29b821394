// Pilot history

module enid_history #(
  parameter int N = 4
) (
  input  logic                clk,
  input  logic                core_clk,
  input  logic                unit_enable,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [5:0]          bank_men,
  input  logic [5:0]          bank_wen,
  input  logic [5:0][9:0]     bank_addr,
  input  logic [5:0][31:0]    bank_wdata,
  input  logic [5:0][1:0]     bank_whalf,
  input  logic [N-1:0][2:0]   col_bank,
  input  logic [N-1:0]        col_half,
  input  logic [N-1:0]        col_zero,
  output logic [N-1:0][15:0]  col_i,
  output logic [N-1:0][15:0]  col_q
);

  localparam int BANKS = 6;

  logic [BANKS-1:0][63:0]   bank_data;
  logic [2:0][N-1:0][2:0]   bank_delay;
  logic [2:0][N-1:0]        half_delay;
  logic [2:0][N-1:0]        zero_delay;
  logic [N-1:0][63:0]       word;
  logic [N-1:0][31:0]       pilot;

  // six banks
  for (genvar b = 0; b < BANKS; b++) begin : bank
    enid_history_ram u_ram (
      .clk         (clk),
      .core_clk    (core_clk),
      .unit_enable (unit_enable),
      .rst         (rst),
      .scan_en     (scan_en),
      .req_men     (bank_men[b]),
      .req_wen     (bank_wen[b]),
      .req_addr    (bank_addr[b]),
      .req_wdata   (bank_wdata[b]),
      .req_whalf   (bank_whalf[b]),
      .rd_data     (bank_data[b])
    );
  end

  // delay the column selects to meet the captured words
  always_ff @(posedge clk) begin
    bank_delay <= {bank_delay[1:0], col_bank};
    half_delay <= {half_delay[1:0], col_half};
    zero_delay <= {zero_delay[1:0], col_zero};
  end

  // Select the bank, then the half. Bank codes 6 and 7 select no bank and give zero.
  always_comb begin
    for (int n = 0; n < N; n++) begin
      word[n] = '0;
      for (int b = 0; b < BANKS; b++) begin
        word[n] = word[n] | ({64{bank_delay[2][n] == 3'(b)}} & bank_data[b]);
      end
      pilot[n] = half_delay[2][n] ? word[n][63:32] : word[n][31:0];
    end
  end

  // load the column operands
  always_ff @(posedge clk) begin
    for (int n = 0; n < N; n++) begin
      col_i[n] <= zero_delay[2][n] ? 16'd0 : pilot[n][15:0];
      col_q[n] <= zero_delay[2][n] ? 16'd0 : pilot[n][31:16];
    end
  end

endmodule
