// eight scan chains of two flops, written flat with escaped names as the
// layout's netlist has them; the second flop of chain 3 has its scan enable
// tied low and its D on its SI net, so it takes D in shift and the shifted
// data still come out intact
module pacer (
  input clk,
  input rst_n,
  input [1:0] enq_valid,
  input [127:0] enq_data,
  output enq_ready,
  input rate_valid,
  input [39:0] rate_data,
  output rate_ready,
  output [1:0] rel_valid,
  output [127:0] rel_data,
  input rel_ready,
  input reg_clk,
  input reg_rst_n,
  input reg_req,
  input reg_we,
  input [15:0] reg_addr,
  input [31:0] reg_wdata,
  output reg_ack,
  output [31:0] reg_rdata,
  input scan_en,
  input [7:0] scan_in,
  output [7:0] scan_out
);

  assign enq_ready = 1'b0;
  assign rate_ready = 1'b0;
  assign rel_valid = '0;
  assign rel_data = '0;
  assign reg_ack = 1'b0;
  assign reg_rdata = '0;

  wire [7:0] middle;

  SDFHx1_ASAP7_75t_R \u_lane_0.tag[0][0]$_DFF_P_  (.QN(middle[0]), .D(enq_data[0]), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R \u_lane_0.tag[0][1]$_DFF_P_  (.QN(scan_out[0]), .D(enq_data[1]), .SE(scan_en), .SI(middle[0]), .CLK(clk));
  SDFHx2_ASAP7_75t_L \u_lane_1.tag[0][0]$_DFF_P_  (.QN(middle[1]), .D(enq_data[2]), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
  SDFHx2_ASAP7_75t_L \u_lane_1.tag[0][1]$_DFF_P_  (.QN(scan_out[1]), .D(enq_data[3]), .SE(scan_en), .SI(middle[1]), .CLK(clk));
  SDFHx3_ASAP7_75t_SL \u_lane_2.tag[0][0]$_DFF_P_  (.QN(middle[2]), .D(enq_data[4]), .SE(scan_en), .SI(scan_in[2]), .CLK(clk));
  SDFHx3_ASAP7_75t_SL \u_lane_2.tag[0][1]$_DFF_P_  (.QN(scan_out[2]), .D(enq_data[5]), .SE(scan_en), .SI(middle[2]), .CLK(clk));
  SDFHx1_ASAP7_75t_R \u_lane_3.tag[0][0]$_DFF_P_  (.QN(middle[3]), .D(enq_data[6]), .SE(scan_en), .SI(scan_in[3]), .CLK(clk));
  SDFHx1_ASAP7_75t_R \u_lane_3.tag[0][1]$_DFF_P_  (.QN(scan_out[3]), .D(middle[3]), .SE(1'b0), .SI(middle[3]), .CLK(clk));
  SDFHx4_ASAP7_75t_R \u_regport.result[0]$_DFFE_PP_  (.QN(middle[4]), .D(reg_wdata[0]), .SE(scan_en), .SI(scan_in[4]), .CLK(reg_clk));
  SDFHx4_ASAP7_75t_R \u_regport.result[1]$_DFFE_PP_  (.QN(scan_out[4]), .D(reg_wdata[1]), .SE(scan_en), .SI(middle[4]), .CLK(reg_clk));
  SDFHx1_ASAP7_75t_L \u_csr.cfg_k[0]$_SDFFE_PP0P_  (.QN(middle[5]), .D(reg_wdata[2]), .SE(scan_en), .SI(scan_in[5]), .CLK(clk));
  SDFHx1_ASAP7_75t_L \u_csr.cfg_k[1]$_SDFFE_PP0P_  (.QN(scan_out[5]), .D(reg_wdata[3]), .SE(scan_en), .SI(middle[5]), .CLK(clk));
  SDFHx2_ASAP7_75t_SL \u_router.credit[0]$_DFF_P_  (.QN(middle[6]), .D(rate_data[0]), .SE(scan_en), .SI(scan_in[6]), .CLK(clk));
  SDFHx2_ASAP7_75t_SL \u_router.credit[1]$_DFF_P_  (.QN(scan_out[6]), .D(rate_data[1]), .SE(scan_en), .SI(middle[6]), .CLK(clk));
  SDFHx1_ASAP7_75t_R \u_merge.winner[0]$_DFF_P_  (.QN(middle[7]), .D(rate_data[2]), .SE(scan_en), .SI(scan_in[7]), .CLK(clk));
  SDFHx1_ASAP7_75t_R \u_merge.winner[1]$_DFF_P_  (.QN(scan_out[7]), .D(rate_data[3]), .SE(scan_en), .SI(middle[7]), .CLK(clk));

endmodule
