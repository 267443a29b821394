// Lattice scheduler

module enid_scheduler
  import enid_pkg::HISTORY_LATENCY;
#(
  parameter int N = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  output logic                 active,

  input  logic                 pu_valid,
  input  logic [5:0]           pu_stream,
  input  logic [7:0]           pu_symbol,
  input  logic [9:0]           pu_carrier,
  input  logic                 pu_pilot,
  input  logic                 pu_first,
  input  logic                 pu_last,
  input  logic [15:0]          pu_i,
  input  logic [15:0]          pu_q,
  input  logic [9:0]           pu_ramp,
  output logic                 credit_return,
  input  logic                 upstream_idle,

  input  logic [47:0][2:0]     cfg_mode,
  input  logic [47:0][2:0]     cfg_occ,
  input  logic [47:0][5:0]     cfg_first_slot,
  input  logic [47:0][2:0]     cfg_slot_count,
  input  logic [47:0][6:0]     flt_base,
  input  logic [47:0][6:0]     flt_class_stride,
  input  logic [47:0][6:0]     flt_edge_stride,
  input  logic [47:0]          flt_override,
  input  logic [47:0][1:0]     flt_override_class,

  output logic [5:0]           bank_men,
  output logic [5:0]           bank_wen,
  output logic [5:0][9:0]      bank_addr,
  output logic [5:0][31:0]     bank_wdata,
  output logic [5:0][1:0]      bank_whalf,
  output logic [N-1:0][2:0]    col_bank,
  output logic [N-1:0]         col_half,
  output logic [N-1:0]         col_zero,
  // only column 0 is read here, for the pilot rotation
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [N-1:0][15:0]   col_i,
  input  logic [N-1:0][15:0]   col_q,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                 coef_rd_valid,
  output logic [9:0]           coef_rd_addr,

  output logic                 mac_valid,
  output logic                 mac_first,
  output logic                 mac_last,
  output logic [33:0]          mac_tag,
  input  logic                 est_pop,

  output logic [15:0]          outside_count,
  output logic                 init_busy,
  input  logic [5:0]           status_stream,
  output logic [31:0]          status_word,

  input  logic                 apply_req,
  input  logic [5:0]           apply_stream,
  input  logic                 apply_clear,
  input  logic                 apply_rotate,
  input  logic [9:0]           apply_delta,
  input  logic [2:0]           apply_mode,
  input  logic [2:0]           apply_occ,
  input  logic [5:0]           apply_first_slot,
  input  logic [2:0]           apply_slot_count,
  output logic                 apply_ack,
  output logic                 hold,

  output logic                 rerot_valid,
  output logic [15:0]          rerot_i,
  output logic [15:0]          rerot_q,
  output logic [9:0]           rerot_angle,
  output logic [15:0]          rerot_tag,
  input  logic                 rerot_out_valid,
  input  logic [15:0]          rerot_out_i,
  input  logic [15:0]          rerot_out_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          rerot_out_tag
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int W = ((64 + N - 1) / N + 1) / 2 * 2;
  localparam int BANKS = 6;
  localparam int STREAMS = 48;
  localparam int SETUP_CYCLES = 7;
  localparam int ESTIMATES_IN_FLIGHT = 4;
  localparam int DRAIN_WAIT = 4;
  localparam int ANGLE_CYCLES = 11;

  localparam logic [2:0] MODE_A = 3'd0;
  localparam logic [2:0] MODE_B = 3'd1;
  localparam logic [2:0] MODE_C = 3'd2;
  localparam logic [2:0] MODE_D = 3'd3;

  typedef struct packed {
    logic [5:0]  stream;
    logic [7:0]  symbol;
    logic [9:0]  carrier;
    logic        pilot;
    logic        first;
    logic        last;
    logic [15:0] i;
    logic [15:0] q;
    logic [9:0]  ramp;
  } cell_t;

  typedef struct packed {
    logic [1:0]         shift;
    logic [1:0]         k0;
    logic signed [10:0] kmin;
    logic [8:0]         last_position;
    logic [5:0]         hole;
    logic               has_hole;
  } lattice_t;

  typedef enum logic [2:0] {
    APPLY_IDLE,
    APPLY_DRAIN,
    APPLY_CLEAR,
    APPLY_READ,
    APPLY_WRITE,
    APPLY_DONE
  } apply_state_t;

  // lattice of a mode and occupancy
  // Occupancies that the register file refuses for modes C and D fall back to occupancy 3, and modes above E to E.
  function automatic lattice_t lattice(input logic [2:0] mode, input logic [2:0] occ);
    lattice_t l;
    l.has_hole = 1'b0;
    l.hole = '0;
    case (mode)
      3'd0: begin
        l.shift = 2'd2;
        l.k0 = 2'd2;
        case (occ)
          3'd0: begin l.kmin = 11'sd2; l.last_position = 9'd25; end
          3'd1: begin l.kmin = 11'sd2; l.last_position = 9'd28; end
          3'd2: begin l.kmin = -11'sd102; l.last_position = 9'd51; end
          3'd3: begin l.kmin = -11'sd114; l.last_position = 9'd57; end
          3'd4: begin l.kmin = -11'sd98; l.last_position = 9'd103; end
          default: begin l.kmin = -11'sd110; l.last_position = 9'd115; end
        endcase
      end
      3'd1: begin
        l.shift = 2'd1;
        l.k0 = 2'd1;
        case (occ)
          3'd0: begin l.kmin = 11'sd1; l.last_position = 9'd45; end
          3'd1: begin l.kmin = 11'sd1; l.last_position = 9'd51; end
          3'd2: begin l.kmin = -11'sd91; l.last_position = 9'd91; end
          3'd3: begin l.kmin = -11'sd103; l.last_position = 9'd103; end
          3'd4: begin l.kmin = -11'sd87; l.last_position = 9'd183; end
          default: begin l.kmin = -11'sd99; l.last_position = 9'd205; end
        endcase
      end
      3'd2: begin
        l.shift = 2'd1;
        l.k0 = 2'd1;
        if (occ == 3'd5) begin
          l.kmin = -11'sd67;
          l.last_position = 9'd140;
        end else begin
          l.kmin = -11'sd69;
          l.last_position = 9'd69;
        end
      end
      3'd3: begin
        l.shift = 2'd0;
        l.k0 = 2'd1;
        l.has_hole = 1'b1;
        if (occ == 3'd5) begin
          l.kmin = -11'sd43;
          l.last_position = 9'd178;
          l.hole = 6'd43;
        end else begin
          l.kmin = -11'sd44;
          l.last_position = 9'd88;
          l.hole = 6'd44;
        end
      end
      default: begin
        l.shift = 2'd2;
        l.k0 = 2'd2;
        l.kmin = -11'sd106;
        l.last_position = 9'd53;
      end
    endcase
    return l;
  endfunction

  // symbol index modulo y, from the sum of its two nibbles (16 is 1 modulo 5 and modulo 3)
  function automatic logic [2:0] symbol_phase(input logic [2:0] mode, input logic [4:0] nibble_sum,
                                              input logic [1:0] symbol_low);
    case (mode)
      MODE_A: return 3'(nibble_sum % 5'd5);
      MODE_B: return 3'(nibble_sum % 5'd3);
      MODE_C: return {2'b00, symbol_low[0]};
      MODE_D: return 3'(nibble_sum % 5'd3);
      default: return {1'b0, symbol_low};
    endcase
  endfunction

  // first half of the lattice position: a digit sum with the residue of lval modulo 5 or 3
  function automatic logic [5:0] lattice_digits(input logic [2:0] mode, input logic [10:0] lval);
    case (mode)
      MODE_A: return 6'(lval[5:2]) + 6'(lval[9:6]) + {3'b000, lval[10], 2'b00};
      MODE_B: return 6'(lval[4:1]) + 6'(lval[8:5]) + 6'(lval[9]) + 6'(lval[10]);
      MODE_C: return {4'b0000, lval[1:0]};
      MODE_D: return 6'(lval[3:0]) + 6'(lval[7:4]) + 6'(lval[9:8]) + {4'b0000, lval[10], 1'b0};
      default: return {2'b00, lval[3:0]};
    endcase
  endfunction

  // second half of the lattice position
  function automatic logic [4:0] lattice_finish(input logic [2:0] mode, input logic [5:0] digits,
                                                input logic [1:0] low);
    case (mode)
      MODE_A: return {3'(digits % 6'd5), low};
      MODE_B: return {2'b00, 2'(digits % 6'd3), low[0]};
      MODE_C: return 5'(digits);
      MODE_D: return 5'(digits % 6'd3);
      default: return 5'(digits);
    endcase
  endfunction

  // six bits of a division by 3, most significant first
  function automatic logic [7:0] divide3_step(input logic [1:0] remainder_in, input logic [5:0] bits);
    logic [1:0] remainder;
    logic [2:0] partial;
    logic [5:0] quotient;
    remainder = remainder_in;
    for (int b = 5; b >= 0; b--) begin
      partial = {remainder, bits[b]};
      quotient[b] = partial >= 3'd3;
      remainder = quotient[b] ? 2'(partial - 3'd3) : partial[1:0];
    end
    return {quotient, remainder};
  endfunction

  // select a stream's configuration
  function automatic logic [38:0] stream_config(input logic [5:0] stream,
                                                input logic [47:0][38:0] table_words);
    logic [38:0] value;
    value = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (stream == 6'(s)) begin
        value = table_words[s];
      end
    end
    return value;
  endfunction

  // input FIFO
  logic [1:0]   fifo_count;
  logic         fifo_pop;
  logic         head_load;
  logic         head_from_second;
  logic         second_load;
  logic         head_clk;
  logic         second_clk;
  cell_t        pu_cell;
  cell_t        head;
  cell_t        second;
  logic         head_valid;

  // set-up of the head cell
  logic [3:0]   setup_age;
  logic         setup_ready;
  logic         setup_enable;
  logic         setup_clk;
  logic [47:0][38:0] config_words;
  logic [38:0]  head_config;
  lattice_t     head_lattice;

  logic [2:0]   a_mode;
  logic [2:0]   a_occ;
  logic [5:0]   a_first_slot;
  logic [2:0]   a_slot_count;
  logic [6:0]   a_base;
  logic [6:0]   a_class_stride;
  logic [6:0]   a_edge_stride;
  logic         a_override;
  logic [1:0]   a_override_class;
  logic [4:0]   a_nibble_sum;

  logic signed [10:0] b_offset;
  logic [2:0]   b_phase;
  logic [8:0]   b_top;
  logic [9:0]   b_top_margin;
  logic [6:0]   b_hole_margin;
  logic [1:0]   b_shift;
  logic [1:0]   b_k0;
  logic         b_has_hole;
  logic [5:0]   b_hole;
  logic         b_ring_step;
  logic [8:0]   slot_top;

  logic signed [10:0] c_position;
  logic         c_inside;
  logic signed [10:0] c_lval;
  logic signed [10:0] position_next;

  logic         d_low_clip;
  logic         d_high_clip;
  logic [2:0]   d_low;
  logic [3:0]   d_high;
  logic [8:0]   d_start;
  logic         d_hole_hit;
  logic [11:0]  d_write_word;
  logic [5:0]   d_digits;
  logic [1:0]   d_digits_low;
  logic signed [11:0] window_room;
  logic signed [11:0] hole_offset;

  logic         e_start_hole;
  logic         e_hole_valid;
  logic [3:0]   e_hole_offset;
  logic [11:0]  e_base_word;
  logic [3:0]   e_span;
  logic [4:0]   e_lattice;
  logic [7:0]   e_write_upper;
  logic [8:0]   start_fixed;
  logic         start_on_hole;

  logic [9:0]   f_write_row;
  logic [1:0]   f_write_pair;
  logic [7:0]   f_base_upper;
  logic [6:0]   f_filter;
  logic [6:0]   f_class_stride3;
  logic [7:0]   write_lower;

  logic [9:0]   g_base_row;
  logic [1:0]   g_base_pair;
  logic [7:0]   base_lower;

  logic [8:0]   head_state;
  logic [6:0]   head_filter;
  logic [1:0]   head_class;
  logic [6:0]   class_offset;

  // issue
  logic [2:0]   in_flight;
  logic         transfer;
  logic         issue_busy;
  logic         issue_write;
  logic [4:0]   issue_cycle;
  logic [N-1:0][6:0] issue_tap;
  logic         slot_read;
  logic         slot_write;
  logic         cell_done;
  logic [1:0]   ring_next;
  logic         tracker_busy;
  logic [8:0]   tracker_read_state;

  logic         current_clk;
  logic [5:0]   current_stream;
  logic [7:0]   current_symbol;
  logic [9:0]   current_carrier;
  logic [9:0]   current_ramp;
  logic         current_first;
  logic         current_last;
  logic         current_write;
  logic         current_outside;
  logic [31:0]  current_pilot;
  logic [1:0]   current_ring;
  logic         current_ring_step;
  logic [6:0]   current_state;
  logic [9:0]   current_write_row;
  logic [2:0]   current_write_bank;
  logic [2:0]   current_low;
  logic [3:0]   current_high;
  logic [3:0]   current_span;
  logic         current_start_hole;
  logic         current_hole_valid;
  logic [3:0]   current_hole_offset;
  logic [9:0]   current_base_row;
  logic [1:0]   current_base_pair;
  logic [9:0]   current_coef_base;

  // address stages
  logic         x1_valid;
  logic         x1_write;
  logic         x1_first;
  logic         x1_last;
  logic         x1_clk;
  logic [N-1:0][3:0] x1_offset;
  logic [N-1:0][1:0] x1_entry;
  logic [N-1:0] x1_zero;
  logic [1:0]   x1_base_pair;
  logic         x1_start_hole;
  logic         x1_hole_valid;
  logic [3:0]   x1_hole_offset;
  logic [9:0]   x1_base_row;

  logic         x2_valid;
  logic         x2_write;
  logic         x2_first;
  logic         x2_last;
  logic         x2_clk;
  logic [N-1:0][4:0] x2_pair;
  logic [N-1:0][1:0] x2_entry;
  logic [N-1:0] x2_zero;
  logic [9:0]   x2_base_row;

  logic         x3_valid;
  logic         x3_write;
  logic         x3_first;
  logic         x3_last;
  logic         x3_clk;
  logic [N-1:0][9:0] x3_row;
  logic [N-1:0][2:0] x3_bank;
  logic [N-1:0] x3_half;
  logic [N-1:0] x3_zero;

  // history and coefficient requests
  logic         out_clk;
  logic         write_data_clk;
  logic         outside_clk;
  logic         out_enable;
  logic         out_read;
  logic         out_first;
  logic         out_last;
  logic         out_rotate;
  logic [1:0]   out_rotate_entry;
  logic [5:0]   next_men;
  logic [5:0]   next_wen;
  logic [5:0][9:0] next_addr;
  logic [31:0]  next_wdata;
  logic [1:0]   next_whalf;
  logic [N-1:0][2:0] next_col_bank;
  logic [N-1:0] next_col_half;
  logic [N-1:0] next_col_zero;
  logic [31:0]  write_data;
  logic [1:0]   write_half;
  logic [31:0]  out_wdata;
  logic [1:0]   out_whalf;

  logic [HISTORY_LATENCY-1:0] delay_read;
  logic [HISTORY_LATENCY-1:0] delay_first;
  logic [HISTORY_LATENCY-1:0] delay_last;
  logic [HISTORY_LATENCY-1:0] delay_rotate;
  logic [HISTORY_LATENCY-1:0][1:0] delay_entry;
  logic         tag_clk;
  logic         tag_load;

  // initialisation and apply
  logic [9:0]   init_row;
  apply_state_t apply_state;
  logic         apply_seen;
  logic         apply_hold;
  logic         drained;
  logic [3:0]   apply_count;
  logic         apply_clk;
  logic         apply_enable;
  logic [11:0]  low_word;
  logic [11:0]  high_word;
  logic [7:0]   low_upper;
  logic [7:0]   high_upper;
  logic [7:0]   low_lower;
  logic [7:0]   high_lower;
  logic         apply_start;
  logic [9:0]   low_row;
  logic [1:0]   low_pair;
  logic [9:0]   high_row;
  logic [1:0]   high_pair;
  logic [9:0]   angle_product;
  logic [9:0]   clear_row;
  logic [9:0]   clear_end_row;
  logic [2:0]   clear_end_bank;
  logic [5:0]   clear_mask;
  logic [8:0]   rotate_position;
  logic [8:0]   rotate_top;
  logic [9:0]   rotate_row;
  logic [1:0]   rotate_pair;
  logic [9:0]   rotate_angle;
  logic [9:0]   rotate_step;
  logic [1:0]   rotate_entry;
  logic [1:0]   rotate_written;
  logic         rotate_read;
  logic         rotate_write;
  logic [2:0]   rotate_write_bank;
  logic         tracker_clear;
  /* verilator lint_off UNUSEDSIGNAL */
  lattice_t     apply_lattice;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]   apply_slot_top;
  logic [5:0]   high_slot;

  // ----------------------------------------------------------------------------------------------------------------
  // input FIFO
  // ----------------------------------------------------------------------------------------------------------------

  assign pu_cell = '{stream: pu_stream, symbol: pu_symbol, carrier: pu_carrier, pilot: pu_pilot, first: pu_first,
                     last: pu_last, i: pu_i, q: pu_q, ramp: pu_ramp};

  assign head_valid = fifo_count != 2'd0;
  assign fifo_pop = transfer;
  assign head_from_second = fifo_pop & (fifo_count == 2'd2);
  assign head_load = head_from_second | (pu_valid & ((fifo_count == 2'd0) | (fifo_count == 2'd1 & fifo_pop)));
  assign second_load = pu_valid & ((fifo_count == 2'd1 & ~fifo_pop) | (fifo_count == 2'd2 & fifo_pop));

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= 2'd0;
    end else begin
      fifo_count <= fifo_count + 2'(pu_valid) - 2'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= fifo_pop;
    end
  end

  enid_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_from_second ? second : pu_cell;
  end

  enid_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (second_load),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second <= pu_cell;
  end

  // ----------------------------------------------------------------------------------------------------------------
  // set-up of the head cell
  // ----------------------------------------------------------------------------------------------------------------

  // The head stays in place while the stages below settle on it, one stage a cycle, and the registers stop once
  // the cell is ready. A table write of the tracker must reach the class and ring reads first, so readiness also
  // waits for the tracker.
  always_ff @(posedge clk) begin
    if (rst) begin
      setup_age <= '0;
    end else if (head_load) begin
      setup_age <= '0;
    end else if (head_valid && setup_age != 4'(SETUP_CYCLES)) begin
      setup_age <= setup_age + 4'd1;
    end
  end

  assign setup_ready = head_valid & (setup_age == 4'(SETUP_CYCLES)) & ~tracker_busy;
  assign setup_enable = head_valid & ~setup_ready;

  enid_clock_gate u_setup_gate (
    .clk     (clk),
    .enable  (setup_enable),
    .scan_en (scan_en),
    .gclk    (setup_clk)
  );

  // read the configuration
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      config_words[s] = {cfg_mode[s], cfg_occ[s], cfg_first_slot[s], cfg_slot_count[s], flt_base[s],
                         flt_class_stride[s], flt_edge_stride[s], flt_override[s], flt_override_class[s]};
    end
  end

  assign head_config = stream_config(head.stream, config_words);

  always_ff @(posedge setup_clk) begin
    {a_mode, a_occ, a_first_slot, a_slot_count, a_base, a_class_stride, a_edge_stride, a_override,
     a_override_class} <= head_config;
    a_nibble_sum <= 5'(head.symbol[3:0]) + 5'(head.symbol[7:4]);
  end

  // look up the lattice, offset from kmin, symbol phase
  assign head_lattice = lattice(a_mode, a_occ);
  assign slot_top = {a_slot_count, 6'b111111} - 9'd64;

  always_ff @(posedge setup_clk) begin
    b_offset <= $signed({head.carrier[9], head.carrier}) - head_lattice.kmin;
    b_phase <= symbol_phase(a_mode, a_nibble_sum, head.symbol[1:0]);
    b_top <= (head_lattice.last_position < slot_top) ? head_lattice.last_position : slot_top;
    b_top_margin <= ((head_lattice.last_position < slot_top) ? {1'b0, head_lattice.last_position} : {1'b0, slot_top})
                    + 10'd7;
    b_hole_margin <= {1'b0, head_lattice.hole} + 7'd7;
    b_shift <= head_lattice.shift;
    b_k0 <= head_lattice.k0;
    b_has_hole <= head_lattice.has_hole;
    b_hole <= head_lattice.hole;
    b_ring_step <= head.first & (symbol_phase(a_mode, a_nibble_sum, head.symbol[1:0]) == 3'd0);
  end

  // position and range check
  assign position_next = b_offset >>> b_shift;

  always_ff @(posedge setup_clk) begin
    c_position <= position_next;
    c_inside <= (position_next >= 11'sd0) & (position_next < $signed({2'b00, a_slot_count, 6'b000000}));
    c_lval <= $signed({head.carrier[9], head.carrier}) - $signed({9'd0, b_k0})
              - $signed({6'd0, b_phase, 2'b00} >> (2'd2 - b_shift));
  end

  // window limits and hole
  // The window runs from pb - 7 to pb + 8, and window_room = ptop - (pb - 7) gives both of its clipped ends.
  assign window_room = $signed({2'b00, b_top_margin}) - 12'(c_position);
  assign hole_offset = $signed({5'd0, b_hole_margin}) - 12'(c_position);

  always_ff @(posedge setup_clk) begin
    d_low_clip <= c_position < 11'sd7;
    d_high_clip <= window_room < 12'sd15;
    d_low <= (c_position < 11'sd7) ? 3'(11'sd7 - c_position) : 3'd0;
    if (window_room > 12'sd15) begin
      d_high <= 4'd15;
    end else if (window_room < 12'sd0) begin
      d_high <= 4'd0;
    end else begin
      d_high <= 4'(window_room);
    end
    if (c_position < 11'sd7) begin
      d_start <= 9'd0;
    end else if (window_room < 12'sd0) begin
      d_start <= b_top;
    end else begin
      d_start <= 9'(c_position - 11'sd7);
    end
    d_hole_hit <= b_has_hole & (hole_offset >= 12'sd0) & (hole_offset <= 12'sd15);
    d_write_word <= {a_first_slot, 6'b000000} + 12'(c_position[8:0]);
    d_digits <= lattice_digits(a_mode, c_lval);
    d_digits_low <= c_lval[1:0];
  end

  // window start off the hole, lattice position, first half of the write row
  assign start_on_hole = b_has_hole & (d_start == {3'b000, b_hole});
  assign start_fixed = start_on_hole ? d_start - 9'd1 : d_start;

  always_ff @(posedge setup_clk) begin
    e_start_hole <= start_on_hole;
    e_hole_valid <= d_hole_hit & ~start_on_hole;
    e_hole_offset <= 4'({3'b000, b_hole} - d_start);
    e_base_word <= {a_first_slot, 6'b000000} + {3'b000, start_fixed};
    e_span <= d_high - {1'b0, d_low};
    e_lattice <= lattice_finish(a_mode, d_digits, d_digits_low);
    e_write_upper <= divide3_step(2'd0, d_write_word[11:6]);
  end

  // write row, first half of the window row, filter index without the class
  assign write_lower = divide3_step(e_write_upper[1:0], d_write_word[5:0]);

  always_ff @(posedge setup_clk) begin
    f_write_row <= 10'({e_write_upper[7:2], write_lower[7:2]});
    f_write_pair <= write_lower[1:0];
    f_base_upper <= divide3_step(2'd0, e_base_word[11:6]);
    f_filter <= a_base + 7'(e_lattice) + ((d_low_clip | d_high_clip | d_hole_hit) ? a_edge_stride : 7'd0);
    f_class_stride3 <= a_class_stride + {a_class_stride[5:0], 1'b0};
  end

  // window row
  assign base_lower = divide3_step(f_base_upper[1:0], e_base_word[5:0]);

  always_ff @(posedge setup_clk) begin
    g_base_row <= 10'({f_base_upper[7:2], base_lower[7:2]});
    g_base_pair <= base_lower[1:0];
  end

  // class and ring of the head's stream
  assign head_class = a_override ? a_override_class : head_state[1:0];

  always_comb begin
    case (head_class)
      2'd0: class_offset = 7'd0;
      2'd1: class_offset = a_class_stride;
      2'd2: class_offset = {a_class_stride[5:0], 1'b0};
      default: class_offset = f_class_stride3;
    endcase
  end

  always_ff @(posedge setup_clk) begin
    head_state <= tracker_read_state;
    head_filter <= f_filter + class_offset;
  end

  // ----------------------------------------------------------------------------------------------------------------
  // issue
  // ----------------------------------------------------------------------------------------------------------------

  // count estimates until they leave the output FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(transfer) - 3'(est_pop);
    end
  end

  assign slot_write = issue_busy & issue_write;
  assign slot_read = issue_busy & ~issue_write;
  assign cell_done = slot_read & (issue_cycle == 5'(W - 1));
  assign transfer = setup_ready & (~issue_busy | cell_done) & (in_flight < 3'(ESTIMATES_IN_FLIGHT));

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_busy <= 1'b0;
      issue_write <= 1'b0;
      issue_cycle <= '0;
      issue_tap <= '0;
    end else if (transfer) begin
      issue_busy <= 1'b1;
      issue_write <= head.pilot & c_inside;
      issue_cycle <= '0;
      for (int n = 0; n < N; n++) begin
        issue_tap[n] <= 7'(n);
      end
    end else if (cell_done) begin
      issue_busy <= 1'b0;
    end else if (slot_write) begin
      issue_write <= 1'b0;
    end else if (slot_read) begin
      issue_cycle <= issue_cycle + 5'd1;
      for (int n = 0; n < N; n++) begin
        issue_tap[n] <= issue_tap[n] + 7'(N);
      end
    end
  end

  // take the cell
  assign ring_next = head_state[8:7] + 2'(b_ring_step);

  enid_clock_gate u_current_gate (
    .clk     (clk),
    .enable  (transfer),
    .scan_en (scan_en),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_stream <= head.stream;
    current_symbol <= head.symbol;
    current_carrier <= head.carrier;
    current_ramp <= head.ramp;
    current_first <= head.first;
    current_last <= head.last;
    current_write <= head.pilot & c_inside;
    current_outside <= ~c_inside;
    current_pilot <= {head.q, head.i};
    current_ring <= ring_next;
    current_ring_step <= b_ring_step;
    current_state <= head_state[6:0];
    current_write_row <= f_write_row;
    current_write_bank <= {f_write_pair, ring_next[1]};
    current_low <= d_low;
    current_high <= d_high;
    current_span <= e_span;
    current_start_hole <= e_start_hole;
    current_hole_valid <= e_hole_valid;
    current_hole_offset <= e_hole_offset;
    current_base_row <= g_base_row;
    current_base_pair <= g_base_pair;
    current_coef_base <= 10'(head_filter * 10'(W));
  end

  enid_clock_gate u_outside_gate (
    .clk     (clk),
    .enable  (rst | (transfer & ~c_inside)),
    .scan_en (scan_en),
    .gclk    (outside_clk)
  );

  always_ff @(posedge outside_clk) begin
    if (rst) begin
      outside_count <= '0;
    end else if (outside_count != 16'hffff) begin
      outside_count <= outside_count + 16'd1;
    end
  end

  // ----------------------------------------------------------------------------------------------------------------
  // tracker and per-stream state
  // ----------------------------------------------------------------------------------------------------------------

  enid_spread_tracker u_tracker (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (transfer),
    .cell_stream    (current_stream),
    .cell_first     (current_first),
    .cell_last      (current_last),
    .cell_pilot     (current_write),
    .cell_pilot_i   (current_pilot[15:8]),
    .cell_pilot_q   (current_pilot[31:24]),
    .cell_ring      (current_ring),
    .cell_ring_step (current_ring_step),
    .cell_state     (current_state),
    .clear          (tracker_clear),
    .clear_stream   (apply_stream),
    .read_stream    (head.stream),
    .read_state     (tracker_read_state),
    .status_stream  (status_stream),
    .status_word    (status_word),
    .busy           (tracker_busy)
  );

  // ----------------------------------------------------------------------------------------------------------------
  // address stages
  // ----------------------------------------------------------------------------------------------------------------

  // clamp each tap's window position and pick its ring entry
  always_ff @(posedge clk) begin
    if (rst) begin
      x1_valid <= 1'b0;
    end else begin
      x1_valid <= issue_busy;
    end
  end

  always_ff @(posedge clk) begin
    x1_write <= slot_write;
    x1_first <= slot_read & (issue_cycle == 5'd0);
    x1_last <= cell_done;
  end

  enid_clock_gate u_x1_gate (
    .clk     (clk),
    .enable  (issue_busy),
    .scan_en (scan_en),
    .gclk    (x1_clk)
  );

  always_ff @(posedge x1_clk) begin
    for (int n = 0; n < N; n++) begin
      if (issue_tap[n][6:2] < 5'(current_low)) begin
        x1_offset[n] <= 4'd0;
      end else if (issue_tap[n][6:2] > 5'(current_high)) begin
        x1_offset[n] <= current_span;
      end else begin
        x1_offset[n] <= 4'(issue_tap[n][6:2] - 5'(current_low));
      end
      x1_entry[n] <= current_ring - issue_tap[n][1:0];
      x1_zero[n] <= issue_tap[n][6] | current_outside;
    end
    x1_base_pair <= current_base_pair;
    x1_start_hole <= current_start_hole;
    x1_hole_valid <= current_hole_valid;
    x1_hole_offset <= current_hole_offset;
    x1_base_row <= current_base_row;
  end

  // step over the hole and count word pairs from the window's first row
  always_ff @(posedge clk) begin
    if (rst) begin
      x2_valid <= 1'b0;
    end else begin
      x2_valid <= x1_valid;
    end
  end

  always_ff @(posedge clk) begin
    x2_write <= x1_write;
    x2_first <= x1_first;
    x2_last <= x1_last;
  end

  enid_clock_gate u_x2_gate (
    .clk     (clk),
    .enable  (x1_valid),
    .scan_en (scan_en),
    .gclk    (x2_clk)
  );

  always_ff @(posedge x2_clk) begin
    for (int n = 0; n < N; n++) begin
      if (x1_start_hole && x1_offset[n] != 4'd0) begin
        x2_pair[n] <= 5'(x1_base_pair) + 5'(x1_offset[n]) + 5'd1;
      end else if (x1_hole_valid && x1_offset[n] == x1_hole_offset) begin
        x2_pair[n] <= 5'(x1_base_pair) + 5'(x1_offset[n]) - 5'd1;
      end else begin
        x2_pair[n] <= 5'(x1_base_pair) + 5'(x1_offset[n]);
      end
    end
    x2_entry <= x1_entry;
    x2_zero <= x1_zero;
    x2_base_row <= x1_base_row;
  end

  // turn word pairs into row and bank
  always_ff @(posedge clk) begin
    if (rst) begin
      x3_valid <= 1'b0;
    end else begin
      x3_valid <= x2_valid;
    end
  end

  always_ff @(posedge clk) begin
    x3_write <= x2_write;
    x3_first <= x2_first;
    x3_last <= x2_last;
  end

  enid_clock_gate u_x3_gate (
    .clk     (clk),
    .enable  (x2_valid),
    .scan_en (scan_en),
    .gclk    (x3_clk)
  );

  always_ff @(posedge x3_clk) begin
    for (int n = 0; n < N; n++) begin
      x3_row[n] <= x2_base_row + 10'(x2_pair[n] / 5'd3);
      x3_bank[n] <= {2'(x2_pair[n] % 5'd3), x2_entry[n][1]};
      x3_half[n] <= x2_entry[n][0];
    end
    x3_zero <= x2_zero;
  end

  // ----------------------------------------------------------------------------------------------------------------
  // history and coefficient requests
  // ----------------------------------------------------------------------------------------------------------------

  assign write_data = current_pilot;
  assign write_half = current_ring[0] ? 2'b10 : 2'b01;
  assign rotate_write = (apply_state == APPLY_WRITE) & rerot_out_valid;
  assign rotate_write_bank = {rotate_pair, rerot_out_tag[1]};

  always_comb begin
    next_men = '0;
    next_wen = '0;
    next_addr = '0;
    next_wdata = '0;
    next_whalf = 2'b11;
    next_col_bank = '0;
    next_col_half = '0;
    next_col_zero = '1;
    if (init_busy) begin
      next_men = '1;
      next_wen = '1;
      for (int b = 0; b < BANKS; b++) begin
        next_addr[b] = init_row;
      end
    end else if (apply_state == APPLY_CLEAR) begin
      next_men = clear_mask;
      next_wen = clear_mask;
      for (int b = 0; b < BANKS; b++) begin
        next_addr[b] = clear_row;
      end
    end else if (rotate_read) begin
      next_men[{rotate_pair, rotate_entry[1]}] = 1'b1;
      next_addr[{rotate_pair, rotate_entry[1]}] = rotate_row;
      next_col_bank[0] = {rotate_pair, rotate_entry[1]};
      next_col_half[0] = rotate_entry[0];
      next_col_zero[0] = 1'b0;
    end else if (rotate_write) begin
      next_men[rotate_write_bank] = 1'b1;
      next_wen[rotate_write_bank] = 1'b1;
      next_addr[rotate_write_bank] = rotate_row;
      next_wdata = {rerot_out_q, rerot_out_i};
      next_whalf = rerot_out_tag[0] ? 2'b10 : 2'b01;
    end else if (x3_valid && x3_write) begin
      next_men[current_write_bank] = 1'b1;
      next_wen[current_write_bank] = 1'b1;
      next_addr[current_write_bank] = current_write_row;
      next_wdata = write_data;
      next_whalf = write_half;
    end else if (x3_valid) begin
      for (int n = 0; n < N; n++) begin
        if (!x3_zero[n]) begin
          next_men[x3_bank[n]] = 1'b1;
          next_addr[x3_bank[n]] = next_addr[x3_bank[n]] | x3_row[n];
        end
      end
      next_col_bank = x3_bank;
      next_col_half = x3_half;
      next_col_zero = x3_zero;
    end
  end

  // Two columns may share a word, never a bank with different rows.
  always_ff @(posedge clk) begin
    if (!rst && x3_valid && !x3_write) begin
      for (int n = 0; n < N; n++) begin
        for (int m = n + 1; m < N; m++) begin
          assert (x3_zero[n] || x3_zero[m] || x3_bank[n] != x3_bank[m] || x3_row[n] == x3_row[m]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_men <= '0;
      bank_wen <= '0;
      coef_rd_valid <= 1'b0;
      out_read <= 1'b0;
      out_rotate <= 1'b0;
    end else begin
      bank_men <= next_men;
      bank_wen <= next_wen;
      coef_rd_valid <= x3_valid & ~x3_write;
      out_read <= x3_valid & ~x3_write;
      out_rotate <= rotate_read;
    end
  end

  assign out_enable = init_busy | (apply_state != APPLY_IDLE) | x3_valid;

  enid_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_enable),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // clock the write data only for a write
  enid_clock_gate u_write_data_gate (
    .clk     (out_clk),
    .enable  (next_wen != '0),
    .scan_en (scan_en),
    .gclk    (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    out_wdata <= next_wdata;
    out_whalf <= next_whalf;
  end

  always_ff @(posedge out_clk) begin
    bank_addr <= next_addr;
    col_bank <= next_col_bank;
    col_half <= next_col_half;
    col_zero <= next_col_zero;
    out_first <= x3_valid & x3_first;
    out_last <= x3_valid & x3_last;
    out_rotate_entry <= rotate_entry;
    if (x3_valid && x3_first) begin
      coef_rd_addr <= current_coef_base;
    end else if (x3_valid && !x3_write) begin
      coef_rd_addr <= coef_rd_addr + 10'd1;
    end
  end

  // one write port shared by the banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wdata[b] = out_wdata;
      bank_whalf[b] = out_whalf;
    end
  end

  // follow the reads to the column data
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_read <= '0;
      delay_rotate <= '0;
    end else begin
      delay_read <= {delay_read[HISTORY_LATENCY-2:0], out_read};
      delay_rotate <= {delay_rotate[HISTORY_LATENCY-2:0], out_rotate};
    end
  end

  always_ff @(posedge clk) begin
    delay_first <= {delay_first[HISTORY_LATENCY-2:0], out_first & out_read};
    delay_last <= {delay_last[HISTORY_LATENCY-2:0], out_last & out_read};
    delay_entry <= {delay_entry[HISTORY_LATENCY-2:0], out_rotate_entry};
  end

  assign mac_valid = delay_read[HISTORY_LATENCY-1];
  assign mac_first = delay_first[HISTORY_LATENCY-1] & mac_valid;
  assign mac_last = delay_last[HISTORY_LATENCY-1] & mac_valid;

  // The current cell still holds the estimate's fields when its first read reaches the array, because an estimate
  // lasts longer than the address stages and the history together.
  assign tag_load = delay_first[HISTORY_LATENCY-2] & delay_read[HISTORY_LATENCY-2];

  enid_clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (tag_load),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    mac_tag <= {current_ramp, current_carrier, current_symbol, current_stream};
  end

  // ----------------------------------------------------------------------------------------------------------------
  // initialisation
  // ----------------------------------------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_row <= '0;
    end else if (init_busy) begin
      init_row <= init_row + 10'd1;
      if (init_row == 10'd1023) begin
        init_busy <= 1'b0;
      end
    end
  end

  assign hold = init_busy | apply_hold;

  // ----------------------------------------------------------------------------------------------------------------
  // configuration apply
  // ----------------------------------------------------------------------------------------------------------------

  assign drained = upstream_idle & (fifo_count == 2'd0) & ~issue_busy & ~x1_valid & ~x2_valid & ~x3_valid
                   & ~tracker_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_state <= APPLY_IDLE;
      apply_seen <= 1'b0;
      apply_hold <= 1'b0;
      apply_ack <= 1'b0;
      apply_count <= '0;
      rotate_entry <= '0;
      rotate_written <= '0;
      rotate_read <= 1'b0;
      tracker_clear <= 1'b0;
    end else begin
      apply_ack <= 1'b0;
      tracker_clear <= 1'b0;
      if (!apply_req) begin
        apply_seen <= 1'b0;
      end
      case (apply_state)
        APPLY_IDLE: begin
          if (apply_req && !apply_seen && !init_busy) begin
            apply_state <= APPLY_DRAIN;
            apply_seen <= 1'b1;
            apply_hold <= 1'b1;
            apply_count <= '0;
          end
        end
        APPLY_DRAIN: begin
          if (apply_count != 4'hf) begin
            apply_count <= apply_count + 4'd1;
          end
          if (apply_start) begin
            if (apply_clear) begin
              apply_state <= APPLY_CLEAR;
              tracker_clear <= 1'b1;
            end else if (apply_rotate) begin
              apply_state <= APPLY_READ;
              rotate_entry <= '0;
              rotate_read <= 1'b1;
            end else begin
              apply_state <= APPLY_DONE;
            end
          end
        end
        APPLY_CLEAR: begin
          if (clear_row == clear_end_row) begin
            apply_state <= APPLY_DONE;
          end
        end
        APPLY_READ: begin
          rotate_entry <= rotate_entry + 2'd1;
          if (rotate_entry == 2'd3) begin
            rotate_read <= 1'b0;
            rotate_written <= '0;
            apply_state <= APPLY_WRITE;
          end
        end
        APPLY_WRITE: begin
          if (rerot_out_valid) begin
            rotate_written <= rotate_written + 2'd1;
            if (rotate_written == 2'd3) begin
              if (rotate_position == rotate_top) begin
                apply_state <= APPLY_DONE;
              end else begin
                apply_state <= APPLY_READ;
                rotate_entry <= '0;
                rotate_read <= 1'b1;
              end
            end
          end
        end
        default: begin
          apply_state <= APPLY_IDLE;
          apply_hold <= 1'b0;
          apply_ack <= 1'b1;
        end
      endcase
    end
  end

  // Cells that the input took in the cycles after hold rose reach upstream_idle late, so drained is only trusted
  // a few cycles later. The slot rows take 2 cycles of that wait and the angle of a rotation 11.
  assign apply_start = (apply_state == APPLY_DRAIN) & drained
                       & (apply_count >= (apply_rotate ? 4'(ANGLE_CYCLES) : 4'(DRAIN_WAIT)));

  // arithmetic of the apply
  // The first and the end row of the stream's slots come from two divisions by 3, and the angle of position 0
  // from a multiplication modulo 1024, one bit a cycle.
  assign apply_lattice = lattice(apply_mode, apply_occ);
  assign apply_slot_top = {apply_slot_count, 6'b111111} - 9'd64;
  assign high_slot = apply_first_slot + 6'(apply_slot_count);
  assign low_word = {apply_first_slot, 6'b000000};
  assign high_word = {high_slot, 6'b000000};
  assign low_lower = divide3_step(low_upper[1:0], low_word[5:0]);
  assign high_lower = divide3_step(high_upper[1:0], high_word[5:0]);
  assign apply_enable = apply_state != APPLY_IDLE;

  enid_clock_gate u_apply_gate (
    .clk     (clk),
    .enable  (apply_enable),
    .scan_en (scan_en),
    .gclk    (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    if (apply_state == APPLY_DRAIN) begin
      low_upper <= divide3_step(2'd0, low_word[11:6]);
      high_upper <= divide3_step(2'd0, high_word[11:6]);
      low_row <= 10'({low_upper[7:2], low_lower[7:2]});
      low_pair <= low_lower[1:0];
      high_row <= 10'({high_upper[7:2], high_lower[7:2]});
      high_pair <= high_lower[1:0];
      if (apply_count == 4'd0) begin
        angle_product <= '0;
      end else if (apply_count <= 4'd10) begin
        angle_product <= {angle_product[8:0], 1'b0}
                         + (apply_lattice.kmin[4'd10 - apply_count] ? apply_delta : 10'd0);
      end
    end
  end

  // clear: zero words 128 FIRST_SLOT to 128 (FIRST_SLOT + SLOT_COUNT) - 1, six banks a cycle
  always_ff @(posedge apply_clk) begin
    if (apply_start) begin
      clear_row <= low_row;
      if (high_pair == 2'd0) begin
        clear_end_row <= high_row - 10'd1;
        clear_end_bank <= 3'd5;
      end else begin
        clear_end_row <= high_row;
        clear_end_bank <= {high_pair, 1'b0} - 3'd1;
      end
    end else if (apply_state == APPLY_CLEAR) begin
      clear_row <= clear_row + 10'd1;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      clear_mask[b] = ((clear_row != low_row) || (3'(b) >= {low_pair, 1'b0}))
                      && ((clear_row != clear_end_row) || (3'(b) <= clear_end_bank));
    end
  end

  // rotate: every ring entry of positions 0 to ptop, by -(kp * delta) with kp = kmin + x p
  always_ff @(posedge apply_clk) begin
    if (apply_start) begin
      rotate_position <= '0;
      rotate_top <= (apply_lattice.last_position < apply_slot_top) ? apply_lattice.last_position : apply_slot_top;
      rotate_row <= low_row;
      rotate_pair <= low_pair;
      rotate_angle <= -angle_product;
      rotate_step <= apply_delta << apply_lattice.shift;
    end else if (apply_state == APPLY_WRITE && rerot_out_valid && rotate_written == 2'd3) begin
      rotate_position <= rotate_position + 9'd1;
      rotate_angle <= rotate_angle - rotate_step;
      if (rotate_pair == 2'd2) begin
        rotate_pair <= 2'd0;
        rotate_row <= rotate_row + 10'd1;
      end else begin
        rotate_pair <= rotate_pair + 2'd1;
      end
    end
  end

  // send the pilots read for rotation to the rotator, straight from the column registers
  assign rerot_valid = delay_rotate[HISTORY_LATENCY-1];
  assign rerot_i = col_i[0];
  assign rerot_q = col_q[0];
  assign rerot_angle = rotate_angle;
  assign rerot_tag = {14'd0, delay_entry[HISTORY_LATENCY-1]};

  // ----------------------------------------------------------------------------------------------------------------
  // activity for the unit's clock gate
  // ----------------------------------------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b1;
    end else begin
      active <= pu_valid | apply_req | head_valid | issue_busy | x1_valid | x2_valid | x3_valid
                | (bank_men != '0) | coef_rd_valid | out_read | out_rotate | (delay_read != '0)
                | (delay_rotate != '0) | rerot_valid | tracker_busy | (in_flight != '0) | init_busy
                | (apply_state != APPLY_IDLE) | apply_ack | apply_seen | credit_return;
    end
  end

endmodule
