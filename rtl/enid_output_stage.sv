// Output stage

module enid_output_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // results from the MAC array
  input  logic        mac_out_valid,
  input  logic [15:0] mac_out_i,
  input  logic [15:0] mac_out_q,
  input  logic [33:0] mac_out_tag,

  // east port
  output logic        est_valid,
  input  logic        est_ready,
  output logic [55:0] est_data,

  // credit return and clock enable
  output logic        est_pop,
  output logic        busy
);

  localparam int DEPTH = 4;

  logic                  rotated_valid;
  logic [15:0]           rotated_i;
  logic [15:0]           rotated_q;
  logic [23:0]           rotated_tag;

  logic [55:0]           fifo [DEPTH];
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            count;
  logic                  fifo_read;
  logic                  est_take;
  logic [2:0]            in_flight;
  logic [2:0]            in_flight_next;
  logic [DEPTH-1:0]      entry_clk;
  logic                  port_clk;

  // restore the ramp
  enid_rotator #(
    .TAG_WIDTH (24)
  ) u_rotator (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (mac_out_valid),
    .in_i      (mac_out_i),
    .in_q      (mac_out_q),
    .in_angle  (mac_out_tag[33:24]),
    .in_tag    (mac_out_tag[23:0]),
    .out_valid (rotated_valid),
    .out_i     (rotated_i),
    .out_q     (rotated_q),
    .out_tag   (rotated_tag)
  );

  // FIFO
  assign est_take = est_valid & est_ready;
  assign fifo_read = (count != 3'd0) & (~est_valid | est_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(rotated_valid);
      read_pointer <= read_pointer + 2'(fifo_read);
      count <= count + 3'(rotated_valid) - 3'(fifo_read);
    end
  end

  // clock each entry only when it is written
  for (genvar k = 0; k < DEPTH; k++) begin : entry
    logic [55:0] data;

    enid_clock_gate u_gate (
      .clk     (clk),
      .enable  (rotated_valid & (write_pointer == 2'(k))),
      .scan_en (scan_en),
      .gclk    (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      data <= {rotated_tag, rotated_q, rotated_i};
    end

    assign fifo[k] = data;
  end

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid <= 1'b0;
    end else if (fifo_read) begin
      est_valid <= 1'b1;
    end else if (est_ready) begin
      est_valid <= 1'b0;
    end
  end

  enid_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (fifo_read),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    est_data <= fifo[read_pointer];
  end

  // credit pulse per estimate taken
  always_ff @(posedge clk) begin
    if (rst) begin
      est_pop <= 1'b0;
    end else begin
      est_pop <= est_take;
    end
  end

  // Count the estimates between the MAC array and the port. The unit's clock runs while any is held or a credit
  // pulse is still to be cleared.
  assign in_flight_next = in_flight + 3'(mac_out_valid) - 3'(est_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      busy <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      busy <= (in_flight_next != 3'd0) | est_take;
    end
  end

endmodule
