// Scheduler coefficient read order proof

module scheduler_reads_proof (
  input  logic                clk,

  // reset and the gate's spare openings
  input  logic                reset_next,
  input  logic                enable_more,

  // every input of the scheduler, all free
  input  logic                pu_valid,
  input  logic [5:0]          pu_stream,
  input  logic [7:0]          pu_symbol,
  input  logic [9:0]          pu_carrier,
  input  logic                pu_pilot,
  input  logic                pu_first,
  input  logic                pu_last,
  input  logic [15:0]         pu_i,
  input  logic [15:0]         pu_q,
  input  logic [9:0]          pu_ramp,
  input  logic                upstream_idle,
  input  logic [47:0][2:0]    cfg_mode,
  input  logic [47:0][2:0]    cfg_occ,
  input  logic [47:0][5:0]    cfg_first_slot,
  input  logic [47:0][2:0]    cfg_slot_count,
  input  logic [47:0][6:0]    flt_base,
  input  logic [47:0][6:0]    flt_class_stride,
  input  logic [47:0][6:0]    flt_edge_stride,
  input  logic [47:0]         flt_override,
  input  logic [47:0][1:0]    flt_override_class,
  input  logic [2:0][15:0]    col_i,
  input  logic [2:0][15:0]    col_q,
  input  logic                est_pop,
  input  logic [5:0]          status_stream,
  input  logic                apply_req,
  input  logic [5:0]          apply_stream,
  input  logic                apply_clear,
  input  logic                apply_rotate,
  input  logic [9:0]          apply_delta,
  input  logic [2:0]          apply_mode,
  input  logic [2:0]          apply_occ,
  input  logic [5:0]          apply_first_slot,
  input  logic [2:0]          apply_slot_count,
  input  logic                rerot_out_valid,
  input  logic [15:0]         rerot_out_i,
  input  logic [15:0]         rerot_out_q,
  input  logic [15:0]         rerot_out_tag
);

  // scheduler outputs
  logic                active;
  logic                credit_return;
  logic [5:0]          bank_men;
  logic [5:0]          bank_wen;
  logic [5:0][9:0]     bank_addr;
  logic [5:0][31:0]    bank_wdata;
  logic [5:0][1:0]     bank_whalf;
  logic [2:0][2:0]     col_bank;
  logic [2:0]          col_half;
  logic [2:0]          col_zero;
  logic                coef_rd_valid;
  logic [9:0]          coef_rd_addr;
  logic                mac_valid;
  logic                mac_first;
  logic                mac_last;
  logic [33:0]         mac_tag;
  logic [15:0]         outside_count;
  logic                init_busy;
  logic [31:0]         status_word;
  logic                apply_ack;
  logic                hold;
  logic                rerot_valid;
  logic [15:0]         rerot_i;
  logic [15:0]         rerot_q;
  logic [9:0]          rerot_angle;
  logic [15:0]         rerot_tag;

  // reset, asserted first and then free
  logic rst = 1'b1;
  logic first_step = 1'b1;

  always_ff @(posedge clk) begin
    rst <= reset_next;
    first_step <= 1'b0;
  end

  // scheduler clock gate
  // The gate opens at least on a reset and on the unit's own activity, as in enid_che, and may open at any
  // other time.
  logic scheduler_enable;
  logic scheduler_clk;

`ifdef FREE_GATE
  assign scheduler_enable = rst | enable_more;
`else
  assign scheduler_enable = rst | active | enable_more;
`endif

  enid_clock_gate u_gate_scheduler (
    .clk     (clk),
    .enable  (scheduler_enable),
    .scan_en (1'b0),
    .gclk    (scheduler_clk)
  );

  enid_scheduler #(
    .N (3)
  ) u_scheduler (
    .clk                (scheduler_clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .pu_valid           (pu_valid),
    .pu_stream          (pu_stream),
    .pu_symbol          (pu_symbol),
    .pu_carrier         (pu_carrier),
    .pu_pilot           (pu_pilot),
    .pu_first           (pu_first),
    .pu_last            (pu_last),
    .pu_i               (pu_i),
    .pu_q               (pu_q),
    .pu_ramp            (pu_ramp),
    .upstream_idle      (upstream_idle),
    .cfg_mode           (cfg_mode),
    .cfg_occ            (cfg_occ),
    .cfg_first_slot     (cfg_first_slot),
    .cfg_slot_count     (cfg_slot_count),
    .flt_base           (flt_base),
    .flt_class_stride   (flt_class_stride),
    .flt_edge_stride    (flt_edge_stride),
    .flt_override       (flt_override),
    .flt_override_class (flt_override_class),
    .col_i              (col_i),
    .col_q              (col_q),
    .est_pop            (est_pop),
    .status_stream      (status_stream),
    .apply_req          (apply_req),
    .apply_stream       (apply_stream),
    .apply_clear        (apply_clear),
    .apply_rotate       (apply_rotate),
    .apply_delta        (apply_delta),
    .apply_mode         (apply_mode),
    .apply_occ          (apply_occ),
    .apply_first_slot   (apply_first_slot),
    .apply_slot_count   (apply_slot_count),
    .rerot_out_valid    (rerot_out_valid),
    .rerot_out_i        (rerot_out_i),
    .rerot_out_q        (rerot_out_q),
    .rerot_out_tag      (rerot_out_tag),
    .active             (active),
    .credit_return      (credit_return),
    .bank_men           (bank_men),
    .bank_wen           (bank_wen),
    .bank_addr          (bank_addr),
    .bank_wdata         (bank_wdata),
    .bank_whalf         (bank_whalf),
    .col_bank           (col_bank),
    .col_half           (col_half),
    .col_zero           (col_zero),
    .coef_rd_valid      (coef_rd_valid),
    .coef_rd_addr       (coef_rd_addr),
    .mac_valid          (mac_valid),
    .mac_first          (mac_first),
    .mac_last           (mac_last),
    .mac_tag            (mac_tag),
    .outside_count      (outside_count),
    .init_busy          (init_busy),
    .status_word        (status_word),
    .apply_ack          (apply_ack),
    .hold               (hold),
    .rerot_valid        (rerot_valid),
    .rerot_i            (rerot_i),
    .rerot_q            (rerot_q),
    .rerot_angle        (rerot_angle),
    .rerot_tag          (rerot_tag)
  );

  // two reads in a row, as the store sees them on clk
  logic read_before;
  logic bank_before;

  always_ff @(posedge clk) begin
    read_before <= coef_rd_valid;
    bank_before <= coef_rd_addr[0];
  end

  always_comb begin
    if (!first_step && read_before && coef_rd_valid) begin
      assert (coef_rd_addr[0] != bank_before);
    end
  end

  // reads in a row across two estimates
  always_comb begin
    cover (!first_step && read_before && coef_rd_valid && u_scheduler.out_first);
  end

endmodule
