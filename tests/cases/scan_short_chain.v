// Bad input of the scan shift simulation: eight chains of two scan flops,
// where the second flop of chain 5 takes scan_in[5] in place of the first
// flop's output, so that chain 5 is one flop short of its description.
module mre (clk, rst_n, apb_clk, apb_rst_n, req_valid, req_data, req_ready, pol_valid, pol_data,
  eg0_valid, eg0_data, eg0_credit, eg1_valid, eg1_data, eg1_credit, eg2_valid, eg2_data, eg2_credit,
  eg3_valid, eg3_data, eg3_credit, rel_valid, rel_handle, rel_count, apb_psel, apb_penable, apb_pwrite,
  apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr, scan_en, scan_in, scan_out);
  input clk, rst_n, apb_clk, apb_rst_n, req_valid, pol_valid, apb_psel, apb_penable, apb_pwrite, scan_en;
  input [95:0] req_data;
  input [65:0] pol_data;
  input [15:0] eg0_credit, eg1_credit, eg2_credit, eg3_credit, apb_paddr;
  input [31:0] apb_pwdata;
  input [7:0] scan_in;
  output req_ready, eg0_valid, eg1_valid, eg2_valid, eg3_valid, rel_valid, apb_pready, apb_pslverr;
  output [39:0] eg0_data, eg1_data, eg2_data, eg3_data;
  output [19:0] rel_handle;
  output [11:0] rel_count;
  output [31:0] apb_prdata;
  output [7:0] scan_out;
  wire low, lockup_q;
  wire [7:0] first_qn, second_qn;
  TIELOx1_ASAP7_75t_R tie (.L(low));
  SDFHx1_ASAP7_75t_R chain0_0 (.QN(first_qn[0]), .D(low), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R chain0_1 (.QN(second_qn[0]), .D(low), .SE(scan_en), .SI(first_qn[0]), .CLK(clk));
  BUFx2_ASAP7_75t_R chain0_out (.Y(scan_out[0]), .A(second_qn[0]));
  SDFHx1_ASAP7_75t_R chain1_0 (.QN(first_qn[1]), .D(low), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
  SDFHx1_ASAP7_75t_R chain1_1 (.QN(second_qn[1]), .D(low), .SE(scan_en), .SI(first_qn[1]), .CLK(clk));
  BUFx2_ASAP7_75t_R chain1_out (.Y(scan_out[1]), .A(second_qn[1]));
  SDFHx1_ASAP7_75t_R chain2_0 (.QN(first_qn[2]), .D(low), .SE(scan_en), .SI(scan_in[2]), .CLK(clk));
  DLLx1_ASAP7_75t_R chain2_lockup (.Q(lockup_q), .D(first_qn[2]), .CLK(clk));
  SDFHx1_ASAP7_75t_R chain2_1 (.QN(second_qn[2]), .D(low), .SE(scan_en), .SI(lockup_q), .CLK(apb_clk));
  BUFx2_ASAP7_75t_R chain2_out (.Y(scan_out[2]), .A(second_qn[2]));
  SDFHx1_ASAP7_75t_R chain3_0 (.QN(first_qn[3]), .D(low), .SE(scan_en), .SI(scan_in[3]), .CLK(clk));
  SDFHx1_ASAP7_75t_R chain3_1 (.QN(second_qn[3]), .D(low), .SE(scan_en), .SI(first_qn[3]), .CLK(clk));
  BUFx2_ASAP7_75t_R chain3_out (.Y(scan_out[3]), .A(second_qn[3]));
  SDFHx1_ASAP7_75t_R chain4_0 (.QN(first_qn[4]), .D(low), .SE(scan_en), .SI(scan_in[4]), .CLK(clk));
  SDFHx1_ASAP7_75t_R chain4_1 (.QN(second_qn[4]), .D(low), .SE(scan_en), .SI(first_qn[4]), .CLK(clk));
  BUFx2_ASAP7_75t_R chain4_out (.Y(scan_out[4]), .A(second_qn[4]));
  SDFHx1_ASAP7_75t_R chain5_0 (.QN(first_qn[5]), .D(low), .SE(scan_en), .SI(scan_in[5]), .CLK(clk));
  SDFHx1_ASAP7_75t_R chain5_1 (.QN(second_qn[5]), .D(low), .SE(scan_en), .SI(scan_in[5]), .CLK(clk));
  BUFx2_ASAP7_75t_R chain5_out (.Y(scan_out[5]), .A(second_qn[5]));
  SDFHx1_ASAP7_75t_R chain6_0 (.QN(first_qn[6]), .D(low), .SE(scan_en), .SI(scan_in[6]), .CLK(clk));
  SDFHx1_ASAP7_75t_R chain6_1 (.QN(second_qn[6]), .D(low), .SE(scan_en), .SI(first_qn[6]), .CLK(clk));
  BUFx2_ASAP7_75t_R chain6_out (.Y(scan_out[6]), .A(second_qn[6]));
  SDFHx1_ASAP7_75t_R chain7_0 (.QN(first_qn[7]), .D(low), .SE(scan_en), .SI(scan_in[7]), .CLK(clk));
  SDFHx1_ASAP7_75t_R chain7_1 (.QN(second_qn[7]), .D(low), .SE(scan_en), .SI(first_qn[7]), .CLK(clk));
  BUFx2_ASAP7_75t_R chain7_out (.Y(scan_out[7]), .A(second_qn[7]));
endmodule
