// Scan shift check input: a small stitched netlist with a cut chain
//
// Test input of the scan shift check, not a netlist of the design. It has the ports of enid_che and eight
// short chains: chain 1 behind a clock gate, chain 3 through a delay cell, chain 4 with its output gated by
// scan_en, and chains 5 to 7 on axi_clk. The scan input of chain2_stage1 is tied low instead of joining
// chain2_stage0, so chain 2 is cut.

module enid_che (clk,
    rst_n,
    axi_clk,
    axi_rst_n,
    cell_valid,
    cell_data,
    est_ready,
    s_axi_awaddr,
    s_axi_awvalid,
    s_axi_wdata,
    s_axi_wstrb,
    s_axi_wvalid,
    s_axi_bready,
    s_axi_araddr,
    s_axi_arvalid,
    s_axi_rready,
    scan_en,
    scan_mode,
    scan_in,
    cell_ready,
    est_valid,
    est_data,
    s_axi_awready,
    s_axi_wready,
    s_axi_bresp,
    s_axi_bvalid,
    s_axi_arready,
    s_axi_rdata,
    s_axi_rresp,
    s_axi_rvalid,
    scan_out);
 input clk;
 input rst_n;
 input axi_clk;
 input axi_rst_n;
 input cell_valid;
 input [71:0] cell_data;
 input est_ready;
 input [13:0] s_axi_awaddr;
 input s_axi_awvalid;
 input [31:0] s_axi_wdata;
 input [3:0] s_axi_wstrb;
 input s_axi_wvalid;
 input s_axi_bready;
 input [13:0] s_axi_araddr;
 input s_axi_arvalid;
 input s_axi_rready;
 input scan_en;
 input scan_mode;
 input [7:0] scan_in;
 output cell_ready;
 output est_valid;
 output [55:0] est_data;
 output s_axi_awready;
 output s_axi_wready;
 output [1:0] s_axi_bresp;
 output s_axi_bvalid;
 output s_axi_arready;
 output [31:0] s_axi_rdata;
 output [1:0] s_axi_rresp;
 output s_axi_rvalid;
 output [7:0] scan_out;

 wire low;
 wire high;
 wire gated_clk;
 wire buffered_clk;
 wire scan_in0_buffered;
 wire chain3_delayed;
 wire scan_out4_gated;
 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire chain3_q0;
 wire chain3_q1;
 wire chain4_q0;
 wire chain4_q1;
 wire chain4_q2;
 wire chain5_q0;
 wire chain5_q1;
 wire chain5_q2;
 wire chain6_q0;
 wire chain6_q1;
 wire chain6_q2;
 wire chain7_q0;
 wire chain7_q1;
 wire chain7_q2;

 assign cell_ready = 1'h0;
 assign est_valid = 1'h0;
 assign est_data = 56'h0;
 assign s_axi_awready = 1'h0;
 assign s_axi_wready = 1'h0;
 assign s_axi_bresp = 2'h0;
 assign s_axi_bvalid = 1'h0;
 assign s_axi_arready = 1'h0;
 assign s_axi_rdata = 32'h0;
 assign s_axi_rresp = 2'h0;
 assign s_axi_rvalid = 1'h0;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_slgcp_1 clock_gate (.GCLK(gated_clk), .GATE(low), .CLK(clk), .SCE(scan_en));
 sg13g2_buf_8 clock_buffer (.X(buffered_clk), .A(clk));
 sg13g2_buf_2 scan_in0_buffer (.X(scan_in0_buffered), .A(scan_in[0]));
 sg13g2_dlygate4sd3_1 chain3_hold (.X(chain3_delayed), .A(chain3_q0));
 sg13g2_sdfrbpq_1 chain0_stage0 (.CLK(clk), .D(chain0_q0), .RESET_B(high), .SCD(scan_in0_buffered), .SCE(scan_en), .Q(chain0_q0));
 sg13g2_sdfrbpq_1 chain0_stage1 (.CLK(clk), .D(chain0_q1), .RESET_B(high), .SCD(chain0_q0), .SCE(scan_en), .Q(chain0_q1));
 sg13g2_sdfrbpq_1 chain0_stage2 (.CLK(clk), .D(chain0_q2), .RESET_B(high), .SCD(chain0_q1), .SCE(scan_en), .Q(chain0_q2));
 sg13g2_buf_2 scan_out0_buffer (.X(scan_out[0]), .A(chain0_q2));
 sg13g2_sdfrbpq_1 chain1_stage0 (.CLK(gated_clk), .D(chain1_q0), .RESET_B(high), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_q0));
 sg13g2_sdfrbpq_1 chain1_stage1 (.CLK(gated_clk), .D(chain1_q1), .RESET_B(high), .SCD(chain1_q0), .SCE(scan_en), .Q(chain1_q1));
 sg13g2_sdfrbpq_1 chain1_stage2 (.CLK(gated_clk), .D(chain1_q2), .RESET_B(high), .SCD(chain1_q1), .SCE(scan_en), .Q(chain1_q2));
 sg13g2_buf_2 scan_out1_buffer (.X(scan_out[1]), .A(chain1_q2));
 sg13g2_sdfrbpq_1 chain2_stage0 (.CLK(clk), .D(chain2_q0), .RESET_B(high), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_q0));
 sg13g2_sdfrbpq_1 chain2_stage1 (.CLK(clk), .D(chain2_q1), .RESET_B(high), .SCD(low), .SCE(scan_en), .Q(chain2_q1));
 sg13g2_sdfrbpq_1 chain2_stage2 (.CLK(clk), .D(chain2_q2), .RESET_B(high), .SCD(chain2_q1), .SCE(scan_en), .Q(chain2_q2));
 sg13g2_buf_2 scan_out2_buffer (.X(scan_out[2]), .A(chain2_q2));
 sg13g2_sdfrbpq_1 chain3_stage0 (.CLK(clk), .D(chain3_q0), .RESET_B(high), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3_q0));
 sg13g2_sdfrbpq_1 chain3_stage1 (.CLK(clk), .D(chain3_q1), .RESET_B(high), .SCD(chain3_delayed), .SCE(scan_en), .Q(chain3_q1));
 sg13g2_buf_2 scan_out3_buffer (.X(scan_out[3]), .A(chain3_q1));
 sg13g2_sdfrbpq_1 chain4_stage0 (.CLK(buffered_clk), .D(chain4_q0), .RESET_B(high), .SCD(scan_in[4]), .SCE(scan_en), .Q(chain4_q0));
 sg13g2_sdfrbpq_1 chain4_stage1 (.CLK(buffered_clk), .D(chain4_q1), .RESET_B(high), .SCD(chain4_q0), .SCE(scan_en), .Q(chain4_q1));
 sg13g2_sdfrbpq_1 chain4_stage2 (.CLK(buffered_clk), .D(chain4_q2), .RESET_B(high), .SCD(chain4_q1), .SCE(scan_en), .Q(chain4_q2));
 sg13g2_and2_1 scan_out4_gate (.X(scan_out4_gated), .A(chain4_q2), .B(scan_en));
 sg13g2_buf_2 scan_out4_buffer (.X(scan_out[4]), .A(scan_out4_gated));
 sg13g2_sdfrbpq_1 chain5_stage0 (.CLK(axi_clk), .D(chain5_q0), .RESET_B(high), .SCD(scan_in[5]), .SCE(scan_en), .Q(chain5_q0));
 sg13g2_sdfrbpq_1 chain5_stage1 (.CLK(axi_clk), .D(chain5_q1), .RESET_B(high), .SCD(chain5_q0), .SCE(scan_en), .Q(chain5_q1));
 sg13g2_sdfrbpq_1 chain5_stage2 (.CLK(axi_clk), .D(chain5_q2), .RESET_B(high), .SCD(chain5_q1), .SCE(scan_en), .Q(chain5_q2));
 sg13g2_buf_2 scan_out5_buffer (.X(scan_out[5]), .A(chain5_q2));
 sg13g2_sdfrbpq_1 chain6_stage0 (.CLK(axi_clk), .D(chain6_q0), .RESET_B(high), .SCD(scan_in[6]), .SCE(scan_en), .Q(chain6_q0));
 sg13g2_sdfrbpq_1 chain6_stage1 (.CLK(axi_clk), .D(chain6_q1), .RESET_B(high), .SCD(chain6_q0), .SCE(scan_en), .Q(chain6_q1));
 sg13g2_sdfrbpq_1 chain6_stage2 (.CLK(axi_clk), .D(chain6_q2), .RESET_B(high), .SCD(chain6_q1), .SCE(scan_en), .Q(chain6_q2));
 sg13g2_buf_2 scan_out6_buffer (.X(scan_out[6]), .A(chain6_q2));
 sg13g2_sdfrbpq_1 chain7_stage0 (.CLK(axi_clk), .D(chain7_q0), .RESET_B(high), .SCD(scan_in[7]), .SCE(scan_en), .Q(chain7_q0));
 sg13g2_sdfrbpq_1 chain7_stage1 (.CLK(axi_clk), .D(chain7_q1), .RESET_B(high), .SCD(chain7_q0), .SCE(scan_en), .Q(chain7_q1));
 sg13g2_sdfrbpq_1 chain7_stage2 (.CLK(axi_clk), .D(chain7_q2), .RESET_B(high), .SCD(chain7_q1), .SCE(scan_en), .Q(chain7_q2));
 sg13g2_buf_2 scan_out7_buffer (.X(scan_out[7]), .A(chain7_q2));
endmodule
