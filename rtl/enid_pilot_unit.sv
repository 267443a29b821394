// Pilot unit

module enid_pilot_unit (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // cells from the input
  input  logic             ci_valid,
  input  logic [5:0]       ci_stream,
  input  logic [7:0]       ci_symbol,
  input  logic [9:0]       ci_carrier,
  input  logic             ci_pilot,
  input  logic [9:0]       ci_phase,
  input  logic             ci_first,
  input  logic             ci_last,
  input  logic [15:0]      ci_i,
  input  logic [15:0]      ci_q,
  input  logic [47:0][9:0] cfg_slope,

  // stored pilots to rotate during a slope change
  input  logic             rerot_valid,
  input  logic [15:0]      rerot_i,
  input  logic [15:0]      rerot_q,
  input  logic [9:0]       rerot_angle,
  input  logic [15:0]      rerot_tag,

  // cells to the scheduler
  output logic             pu_valid,
  output logic [5:0]       pu_stream,
  output logic [7:0]       pu_symbol,
  output logic [9:0]       pu_carrier,
  output logic             pu_pilot,
  output logic             pu_first,
  output logic             pu_last,
  output logic [15:0]      pu_i,
  output logic [15:0]      pu_q,
  output logic [9:0]       pu_ramp,

  // rotated stored pilots
  output logic             rerot_out_valid,
  output logic [15:0]      rerot_out_i,
  output logic [15:0]      rerot_out_q,
  output logic [15:0]      rerot_out_tag
);

  // rotator tag: rerot select, ramp, last, first, pilot, carrier, symbol, stream
  localparam int TAG_WIDTH = 38;

  logic                 slope_valid;
  logic [9:0]           slope;
  logic [5:0]           slope_stream;
  logic [7:0]           slope_symbol;
  logic [9:0]           slope_carrier;
  logic                 slope_pilot;
  logic [9:0]           slope_phase;
  logic                 slope_first;
  logic                 slope_last;
  logic [15:0]          slope_i;
  logic [15:0]          slope_q;
  logic [9:0]           stream_slope;

  logic                 ramp_valid;
  logic [9:0]           ramp;
  logic [5:0]           ramp_stream;
  logic [7:0]           ramp_symbol;
  logic [9:0]           ramp_carrier;
  logic                 ramp_pilot;
  logic [9:0]           ramp_phase;
  logic                 ramp_first;
  logic                 ramp_last;
  logic [15:0]          ramp_i;
  logic [15:0]          ramp_q;
  logic [9:0]           ramp_product;

  logic                 stored_valid;
  logic [15:0]          stored_i;
  logic [15:0]          stored_q;
  logic [9:0]           stored_angle;
  logic [15:0]          stored_tag;

  logic                 rotate_valid;
  logic [15:0]          rotate_i;
  logic [15:0]          rotate_q;
  logic [9:0]           rotate_angle;
  logic [TAG_WIDTH-1:0] rotate_tag;
  logic                 rotated_valid;
  logic [TAG_WIDTH-1:0] rotated_tag;
  logic [15:0]          rotated_i;
  logic [15:0]          rotated_q;

  logic                 slope_clk;
  logic                 ramp_clk;
  logic                 stored_clk;

  // valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      slope_valid <= 1'b0;
      ramp_valid <= 1'b0;
      stored_valid <= 1'b0;
    end else begin
      slope_valid <= ci_valid;
      ramp_valid <= slope_valid;
      stored_valid <= rerot_valid;
    end
  end

  // read the stream's slope
  always_comb begin
    stream_slope = '0;
    for (int s = 0; s < 48; s++) begin
      if (ci_stream == 6'(s)) begin
        stream_slope = cfg_slope[s];
      end
    end
  end

  // clock each stage's data only for a cell in it
  enid_clock_gate u_slope_gate (
    .clk     (clk),
    .enable  (ci_valid),
    .scan_en (scan_en),
    .gclk    (slope_clk)
  );

  always_ff @(posedge slope_clk) begin
    slope <= stream_slope;
    slope_stream <= ci_stream;
    slope_symbol <= ci_symbol;
    slope_carrier <= ci_carrier;
    slope_pilot <= ci_pilot;
    slope_phase <= ci_phase;
    slope_first <= ci_first;
    slope_last <= ci_last;
    slope_i <= ci_i;
    slope_q <= ci_q;
  end

  // ramp phase of the carrier
  // Only the low ten bits of the product are kept, and these are the same for signed and unsigned operands.
  assign ramp_product = slope_carrier * slope;

  enid_clock_gate u_ramp_gate (
    .clk     (clk),
    .enable  (slope_valid),
    .scan_en (scan_en),
    .gclk    (ramp_clk)
  );

  always_ff @(posedge ramp_clk) begin
    ramp <= ramp_product;
    ramp_stream <= slope_stream;
    ramp_symbol <= slope_symbol;
    ramp_carrier <= slope_carrier;
    ramp_pilot <= slope_pilot;
    ramp_phase <= slope_phase;
    ramp_first <= slope_first;
    ramp_last <= slope_last;
    ramp_i <= slope_i;
    ramp_q <= slope_q;
  end

  // stored pilots
  enid_clock_gate u_stored_gate (
    .clk     (clk),
    .enable  (rerot_valid),
    .scan_en (scan_en),
    .gclk    (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored_i <= rerot_i;
    stored_q <= rerot_q;
    stored_angle <= rerot_angle;
    stored_tag <= rerot_tag;
  end

  // rotate by the negated reference phase plus ramp, or by the stored pilot's angle
  always_comb begin
    rotate_valid = ramp_valid | stored_valid;
    if (stored_valid) begin
      rotate_i = stored_i;
      rotate_q = stored_q;
      rotate_angle = stored_angle;
      rotate_tag = {1'b1, 21'd0, stored_tag};
    end else begin
      rotate_i = ramp_i;
      rotate_q = ramp_q;
      rotate_angle = 10'd0 - (ramp_phase + ramp);
      rotate_tag = {1'b0, ramp, ramp_last, ramp_first, ramp_pilot, ramp_carrier, ramp_symbol, ramp_stream};
    end
  end

  enid_rotator #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_rotator (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (rotate_valid),
    .in_i      (rotate_i),
    .in_q      (rotate_q),
    .in_angle  (rotate_angle),
    .in_tag    (rotate_tag),
    .out_valid (rotated_valid),
    .out_i     (rotated_i),
    .out_q     (rotated_q),
    .out_tag   (rotated_tag)
  );

  // split the results
  assign pu_valid = rotated_valid & ~rotated_tag[37];
  assign pu_ramp = rotated_tag[36:27];
  assign pu_last = rotated_tag[26];
  assign pu_first = rotated_tag[25];
  assign pu_pilot = rotated_tag[24];
  assign pu_carrier = rotated_tag[23:14];
  assign pu_symbol = rotated_tag[13:6];
  assign pu_stream = rotated_tag[5:0];
  assign pu_i = rotated_i;
  assign pu_q = rotated_q;

  assign rerot_out_valid = rotated_valid & rotated_tag[37];
  assign rerot_out_i = rotated_i;
  assign rerot_out_q = rotated_q;
  assign rerot_out_tag = rotated_tag[15:0];

endmodule
