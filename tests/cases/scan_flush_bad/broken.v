module fap_top (clk, rst_n, aresetn, aclken, pix_valid, pix_sol, pix_eol, pix_data, res_valid, res_ready, res_eol,
    res_data, s_axi_awaddr, s_axi_awprot, s_axi_awvalid, s_axi_awready, s_axi_wdata, s_axi_wstrb, s_axi_wvalid,
    s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_bready, s_axi_araddr, s_axi_arprot, s_axi_arvalid,
    s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready, irq, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input aresetn;
 input aclken;
 input pix_valid;
 input pix_sol;
 input pix_eol;
 input [23:0] pix_data;
 output res_valid;
 input res_ready;
 output res_eol;
 output [31:0] res_data;
 input [15:0] s_axi_awaddr;
 input [2:0] s_axi_awprot;
 input s_axi_awvalid;
 output s_axi_awready;
 input [31:0] s_axi_wdata;
 input [3:0] s_axi_wstrb;
 input s_axi_wvalid;
 output s_axi_wready;
 output [1:0] s_axi_bresp;
 output s_axi_bvalid;
 input s_axi_bready;
 input [15:0] s_axi_araddr;
 input [2:0] s_axi_arprot;
 input s_axi_arvalid;
 output s_axi_arready;
 output [31:0] s_axi_rdata;
 output [1:0] s_axi_rresp;
 output s_axi_rvalid;
 input s_axi_rready;
 output irq;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire high;
 wire low;
 wire gated_clk;
 wire chain_9_middle;
 wire chain_9_tail;

 sg13g2_tiehi u_high (.L_HI(high));
 sg13g2_tielo u_low (.L_LO(low));
 sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(low), .SCE(scan_en), .GCLK(gated_clk));

 sg13g2_sdfrbpq_1 u_flop_0 (.CLK(clk), .RESET_B(high), .D(low), .SCD(scan_in[0]), .SCE(scan_en), .Q(scan_out[0]));
 sg13g2_sdfrbpq_1 u_flop_1 (.CLK(clk), .RESET_B(high), .D(low), .SCD(scan_in[1]), .SCE(scan_en), .Q(scan_out[1]));
 sg13g2_sdfrbpq_1 u_flop_2 (.CLK(clk), .RESET_B(high), .D(low), .SCD(scan_in[2]), .SCE(scan_en), .Q(scan_out[2]));
 sg13g2_sdfrbpq_1 u_flop_3 (.CLK(clk), .RESET_B(high), .D(low), .SCD(scan_in[3]), .SCE(scan_en), .Q(scan_out[3]));
 sg13g2_sdfrbpq_1 u_flop_4 (.CLK(gated_clk), .RESET_B(high), .D(low), .SCD(low), .SCE(scan_en), .Q(scan_out[4]));
 sg13g2_sdfrbpq_1 u_flop_5 (.CLK(clk), .RESET_B(high), .D(low), .SCD(scan_in[5]), .SCE(scan_en), .Q(scan_out[5]));
 sg13g2_sdfrbpq_1 u_flop_6 (.CLK(clk), .RESET_B(high), .D(low), .SCD(scan_in[6]), .SCE(scan_en), .Q(scan_out[6]));
 sg13g2_sdfrbpq_1 u_flop_7 (.CLK(clk), .RESET_B(high), .D(low), .SCD(scan_in[7]), .SCE(scan_en), .Q(scan_out[7]));
 sg13g2_sdfrbpq_1 u_flop_8 (.CLK(clk), .RESET_B(high), .D(low), .SCD(scan_in[8]), .SCE(scan_en), .Q(scan_out[8]));
 sg13g2_sdfrbpq_1 u_flop_9 (.CLK(clk), .RESET_B(high), .D(low), .SCD(scan_in[9]), .SCE(scan_en), .Q(chain_9_middle));
 sg13g2_sdfrbpq_1 u_flop_9b (.CLK(clk), .RESET_B(high), .D(low), .SCD(chain_9_middle), .SCE(low), .Q(chain_9_tail));
 sg13g2_buf_1 u_buffer_9 (.A(chain_9_tail), .X(scan_out[9]));
 sg13g2_sdfrbpq_1 u_flop_10 (.CLK(clk), .RESET_B(high), .D(low), .SCD(scan_in[10]), .SCE(scan_en), .Q(scan_out[10]));
 sg13g2_sdfrbpq_1 u_flop_11 (.CLK(clk), .RESET_B(high), .D(low), .SCD(scan_in[11]), .SCE(scan_en), .Q(scan_out[11]));
 sg13g2_sdfrbpq_1 u_flop_12 (.CLK(clk), .RESET_B(high), .D(low), .SCD(scan_in[12]), .SCE(scan_en), .Q(chain_9_middle));
 sg13g2_sdfrbpq_1 u_flop_13 (.CLK(clk), .RESET_B(high), .D(low), .SCD(scan_in[13]), .SCE(scan_en), .Q(scan_out[13]));
 sg13g2_sdfrbpq_1 u_flop_14 (.CLK(clk), .RESET_B(low), .D(low), .SCD(scan_in[14]), .SCE(scan_en), .Q(scan_out[14]));
 sg13g2_sdfrbpq_1 u_flop_15 (.CLK(clk), .RESET_B(high), .D(low), .SCD(scan_in[15]), .SCE(scan_en), .Q(scan_out[15]));

 assign res_valid = low;
 assign res_eol = low;
 assign res_data = 32'b0;
 assign s_axi_awready = low;
 assign s_axi_wready = low;
 assign s_axi_bresp = 2'b0;
 assign s_axi_bvalid = low;
 assign s_axi_arready = low;
 assign s_axi_rdata = 32'b0;
 assign s_axi_rresp = 2'b0;
 assign s_axi_rvalid = low;
 assign irq = low;
endmodule
