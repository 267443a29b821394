// Sine and cosine table

module enid_sincos (
  input  logic               clk,
  input  logic [9:0]         angle,
  output logic signed [15:0] cos,
  output logic signed [15:0] sin
);

  `include "enid_sincos_table.svh"

  logic [1:0]         quadrant;
  logic [7:0]         offset;
  logic [8:0]         mirror;
  logic signed [15:0] near_value;
  logic signed [15:0] far_value;
  logic signed [15:0] cos_next;
  logic signed [15:0] sin_next;

  // look up both ends of the quarter wave
  assign quadrant = angle[9:8];
  assign offset = angle[7:0];
  assign mirror = 9'd256 - {1'b0, offset};
  assign near_value = {1'b0, QUARTER_SINE[{1'b0, offset}]};
  assign far_value = {1'b0, QUARTER_SINE[mirror]};

  // unfold by quadrant
  always_comb begin
    case (quadrant)
      2'd0: begin
        cos_next = far_value;
        sin_next = near_value;
      end
      2'd1: begin
        cos_next = -near_value;
        sin_next = far_value;
      end
      2'd2: begin
        cos_next = -far_value;
        sin_next = -near_value;
      end
      default: begin
        cos_next = near_value;
        sin_next = -far_value;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    cos <= cos_next;
    sin <= sin_next;
  end

endmodule
