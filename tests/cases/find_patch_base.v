// Laid-out style: scan flop, hold buffer, scan port
module top (clk, scan_en, a, b, c, ev, addr, y, scan_out);
 input clk;
 input scan_en;
 input a;
 input b;
 input c;
 input ev;
 input [15:0] addr;
 output y;
 output scan_out;

 wire n_ab;
 wire n_d;
 wire r_qn;

 AND2x2_ASAP7_75t_R g1 (.A(a),
    .B(b),
    .Y(n_ab));
 BUFx2_ASAP7_75t_R hold1 (.A(n_ab),
    .Y(n_d));
 SDFHx1_ASAP7_75t_R \u.r$_DFF_P_  (.CLK(clk),
    .D(n_d),
    .SE(scan_en),
    .SI(a),
    .QN(r_qn));
 INVx1_ASAP7_75t_R g2 (.A(r_qn),
    .Y(y));
 BUFx2_ASAP7_75t_R g3 (.A(r_qn),
    .Y(scan_out));
endmodule
