// Coefficient store

module enid_coef_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rd_valid,
  input  logic [9:0]  rd_addr,
  output logic [63:0] coef_word,
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [9:0]  acc_addr,
  input  logic [63:0] acc_wdata,
  output logic        acc_done,
  output logic [63:0] acc_rdata
);

  localparam int BANKS = 2;

  logic                   access_sent;
  logic                   access_pending;
  logic                   access_blocked;
  logic                   access_issue;
  logic [BANKS-1:0]       estimate_hit;
  logic [BANKS-1:0]       access_hit;
  logic [BANKS-1:0]       req_men;
  logic [BANKS-1:0]       req_wen;
  logic [BANKS-1:0][8:0]  req_addr;
  logic [BANKS-1:0][63:0] bank_data;

  logic [2:0]             estimate_valid_delay;
  logic [2:0]             estimate_bank_delay;
  logic [2:0]             access_valid_delay;
  logic [2:0]             access_read_delay;
  logic [2:0]             access_bank_delay;
  logic                   access_clk;

  // Issue each access once, in the first cycle in which its bank has no estimate read,
  // because estimate reads must never wait or change. The bridge holds acc_req until
  // acc_done, so the access stays sent until the request falls.
  assign access_pending = acc_req & ~access_sent;
  assign access_blocked = rd_valid & (rd_addr[0] == acc_addr[0]);
  assign access_issue = access_pending & ~access_blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_sent <= 1'b0;
    end else begin
      access_sent <= acc_req & (access_sent | access_issue);
    end
  end

  // steer requests to the banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      estimate_hit[b] = rd_valid & (rd_addr[0] == 1'(b));
      access_hit[b] = access_issue & (acc_addr[0] == 1'(b));
      req_men[b] = estimate_hit[b] | access_hit[b];
      req_wen[b] = access_hit[b] & acc_write;
      req_addr[b] = estimate_hit[b] ? rd_addr[9:1] : acc_addr[9:1];
    end
  end

  // two banks
  for (genvar b = 0; b < BANKS; b++) begin : bank
    enid_coef_ram u_ram (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .req_men   (req_men[b]),
      .req_wen   (req_wen[b]),
      .req_addr  (req_addr[b]),
      .req_wdata (acc_wdata),
      .rd_data   (bank_data[b])
    );
  end

  // follow each request to its captured word
  always_ff @(posedge clk) begin
    if (rst) begin
      estimate_valid_delay <= '0;
      access_valid_delay <= '0;
      access_read_delay <= '0;
    end else begin
      estimate_valid_delay <= {estimate_valid_delay[1:0], rd_valid};
      access_valid_delay <= {access_valid_delay[1:0], access_issue};
      access_read_delay <= {access_read_delay[1:0], access_issue & ~acc_write};
    end
  end

  always_ff @(posedge clk) begin
    estimate_bank_delay <= {estimate_bank_delay[1:0], rd_addr[0]};
    access_bank_delay <= {access_bank_delay[1:0], acc_addr[0]};
  end

  // load the output words
  always_ff @(posedge clk) begin
    if (estimate_valid_delay[2]) begin
      coef_word <= bank_data[estimate_bank_delay[2]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= access_valid_delay[2];
    end
  end

  // clock the AXI read data only for an AXI read
  enid_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (access_read_delay[2]),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    acc_rdata <= bank_data[access_bank_delay[2]];
  end

endmodule
