// Core and AXI request bridge

module enid_clock_bridge (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        core_rst,
  input  logic        core_rst_only,
  input  logic        axi_rst,
  input  logic        scan_en,

  // AXI side
  input  logic        req_start,
  input  logic [1:0]  req_kind,
  input  logic [9:0]  req_index,
  input  logic [1:0]  req_select,
  input  logic [63:0] req_wdata,
  input  logic        req_clear,
  input  logic        req_rotate,
  input  logic [9:0]  req_delta,
  input  logic [2:0]  req_mode,
  input  logic [2:0]  req_occ,
  input  logic [5:0]  req_first_slot,
  input  logic [2:0]  req_slot_count,
  output logic        req_done,
  output logic [31:0] req_rdata,

  // coefficient access
  output logic        acc_req,
  output logic        acc_write,
  output logic [9:0]  acc_addr,
  output logic [63:0] acc_wdata,
  input  logic        acc_done,
  input  logic [63:0] acc_rdata,

  // status sources
  input  logic [15:0] dropped_count,
  input  logic [15:0] outside_count,
  output logic [5:0]  status_stream,
  input  logic [31:0] status_word,

  // configuration apply
  output logic        apply_req,
  output logic [5:0]  apply_stream,
  output logic        apply_clear,
  output logic        apply_rotate,
  output logic [9:0]  apply_delta,
  output logic [2:0]  apply_mode,
  output logic [2:0]  apply_occ,
  output logic [5:0]  apply_first_slot,
  output logic [2:0]  apply_slot_count,
  input  logic        apply_ack
);

  localparam logic [1:0] KIND_COEF_READ = 2'd0;
  localparam logic [1:0] KIND_COEF_WRITE = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;
  localparam logic [1:0] KIND_APPLY = 2'd3;

  localparam logic [1:0] SELECT_DROPPED = 2'd0;
  localparam logic [1:0] SELECT_OUTSIDE = 2'd1;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_COEF,
    CORE_STATUS,
    CORE_APPLY
  } core_state_t;

  logic        axi_toggle_rst;
  logic        request_toggle;
  logic        request_waiting;
  logic        payload_clk;
  logic [1:0]  payload_kind;
  logic [9:0]  payload_index;
  logic [1:0]  payload_select;

  core_state_t core_state;
  logic        acknowledge_toggle;
  logic        request_new;
  logic [5:0]  status_index;
  logic [1:0]  status_select;
  logic        answer_load;
  logic [31:0] answer_data;
  logic        answer_clk;
  logic [31:0] answer;

  // AXI side: request toggle
  // Either reset clears both toggles, so a reset of one side cannot leave a request behind.
  assign axi_toggle_rst = axi_rst | core_rst_only;

  always_ff @(posedge axi_clk) begin
    if (axi_toggle_rst) begin
      request_toggle <= 1'b0;
      request_waiting <= 1'b0;
    end else if (req_start) begin
      request_toggle <= ~request_toggle;
      request_waiting <= 1'b1;
    end else if (req_done) begin
      request_waiting <= 1'b0;
    end
  end

  assign req_done = request_waiting & (acknowledge_toggle == request_toggle);
  assign req_rdata = answer;

  // AXI side: payload, held until acknowledged
  enid_clock_gate u_gate_payload (
    .clk     (axi_clk),
    .enable  (req_start),
    .scan_en (scan_en),
    .gclk    (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (req_start) begin
      payload_kind <= req_kind;
      payload_index <= req_index;
      payload_select <= req_select;
      acc_wdata <= req_wdata;
      apply_clear <= req_clear;
      apply_rotate <= req_rotate;
      apply_delta <= req_delta;
      apply_mode <= req_mode;
      apply_occ <= req_occ;
      apply_first_slot <= req_first_slot;
      apply_slot_count <= req_slot_count;
    end
  end

  assign acc_write = payload_kind == KIND_COEF_WRITE;
  assign acc_addr = payload_index;
  assign apply_stream = payload_index[5:0];

  // core side: dispatch
  assign request_new = request_toggle != acknowledge_toggle;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_state <= CORE_IDLE;
      acc_req <= 1'b0;
      apply_req <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_new) begin
            case (payload_kind)
              KIND_COEF_READ, KIND_COEF_WRITE: begin
                core_state <= CORE_COEF;
                acc_req <= 1'b1;
              end
              KIND_STATUS: begin
                core_state <= CORE_STATUS;
              end
              KIND_APPLY: begin
                core_state <= CORE_APPLY;
                apply_req <= 1'b1;
              end
            endcase
          end
        end
        CORE_COEF: begin
          if (acc_done) begin
            core_state <= CORE_IDLE;
            acc_req <= 1'b0;
          end
        end
        CORE_STATUS: begin
          core_state <= CORE_IDLE;
        end
        CORE_APPLY: begin
          if (apply_ack) begin
            core_state <= CORE_IDLE;
            apply_req <= 1'b0;
          end
        end
      endcase
    end
  end

  // core side: acknowledge toggle, flipped with the answer
  always_ff @(posedge clk) begin
    if (core_rst) begin
      acknowledge_toggle <= 1'b0;
    end else if (answer_load) begin
      acknowledge_toggle <= request_toggle;
    end
  end

  // core side: status index, registered ahead of the read
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE) begin
      status_index <= payload_index[5:0];
      status_select <= payload_select;
    end
  end

  assign status_stream = status_index;

  // core side: answer word, loaded with the acknowledge
  always_comb begin
    answer_load = 1'b0;
    answer_data = '0;
    case (core_state)
      CORE_COEF: begin
        answer_load = acc_done;
        answer_data = payload_select[0] ? acc_rdata[63:32] : acc_rdata[31:0];
      end
      CORE_STATUS: begin
        answer_load = 1'b1;
        if (status_select == SELECT_DROPPED) begin
          answer_data = {16'd0, dropped_count};
        end else if (status_select == SELECT_OUTSIDE) begin
          answer_data = {16'd0, outside_count};
        end else begin
          answer_data = status_word;
        end
      end
      CORE_APPLY: begin
        answer_load = apply_ack;
      end
      default: begin
      end
    endcase
  end

  enid_clock_gate u_gate_answer (
    .clk     (clk),
    .enable  (answer_load),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (answer_load) begin
      answer <= answer_data;
    end
  end

endmodule
