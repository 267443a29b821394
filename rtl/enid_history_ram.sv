// History bank wrapper

module enid_history_ram (
  input  logic        clk,
  input  logic        core_clk,
  input  logic        unit_enable,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        req_men,
  input  logic        req_wen,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  input  logic [1:0]  req_whalf,
  output logic [63:0] rd_data
);

  logic        pin_men;
  logic        pin_wen;
  logic [9:0]  pin_addr;
  logic [31:0] pin_wdata;
  logic [1:0]  pin_whalf;
  logic        pin_ren;
  logic        read_taken;
  logic        address_clk;
  logic        write_clk;
  logic        macro_clk;
  logic        capture_clk;
  logic [63:0] macro_dout;

  // register the request at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_men <= 1'b0;
      pin_wen <= 1'b0;
    end else begin
      pin_men <= req_men;
      pin_wen <= req_wen;
    end
  end

  // Clock the address only for an access and the write data only for a write. The macro reads its data
  // input only in a write cycle.
  enid_clock_gate u_address_gate (
    .clk     (clk),
    .enable  (req_men),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  enid_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (req_men & req_wen),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge address_clk) begin
    pin_addr <= req_addr;
  end

  always_ff @(posedge write_clk) begin
    pin_wdata <= req_wdata;
    pin_whalf <= req_whalf;
  end

  assign pin_ren = pin_men & ~pin_wen;

  // Clock the macro only for an access. The gate takes the core clock with the unit gate's enable, which is
  // the same clock as behind the unit gate, one gate earlier, so that the macro can lead its capture
  // registers by the read's lead.
  enid_clock_gate u_macro_gate (
    .clk     (core_clk),
    .enable  (pin_men & unit_enable),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (pin_men),
    .A_WEN       (pin_wen),
    .A_REN       (pin_ren),
    .A_ADDR      (pin_addr),
    .A_DIN       ({pin_wdata, pin_wdata}),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({{32{pin_whalf[1]}}, {32{pin_whalf[0]}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // capture the read data at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= pin_ren;
    end
  end

  enid_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_taken),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= macro_dout;
  end

endmodule
