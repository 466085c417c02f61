// Laid-out style: r takes a and b, except when addr is A5C3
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

 wire n_hit;
 wire n_miss;
 wire n_bm;
 wire n_near;
 wire r_qn;
 wire n_z2;
 wire n_z3;
 wire n_z4;
 wire n_z5;
 wire n_z9;
 wire n_z11;
 wire n_z12;
 wire n_z14;
 wire n_d0;
 wire n_d1;
 wire n_d2;
 wire n_d3;

 INVx1_ASAP7_75t_R z2 (.A(addr[2]),
    .Y(n_z2));
 INVx1_ASAP7_75t_R z3 (.A(addr[3]),
    .Y(n_z3));
 INVx1_ASAP7_75t_R z4 (.A(addr[4]),
    .Y(n_z4));
 INVx1_ASAP7_75t_R z5 (.A(addr[5]),
    .Y(n_z5));
 INVx1_ASAP7_75t_R z9 (.A(addr[9]),
    .Y(n_z9));
 INVx1_ASAP7_75t_R z11 (.A(addr[11]),
    .Y(n_z11));
 INVx1_ASAP7_75t_R z12 (.A(addr[12]),
    .Y(n_z12));
 INVx1_ASAP7_75t_R z14 (.A(addr[14]),
    .Y(n_z14));
 AND4x1_ASAP7_75t_R d0 (.A(addr[0]),
    .B(addr[1]),
    .C(n_z2),
    .D(n_z3),
    .Y(n_d0));
 AND4x1_ASAP7_75t_R d1 (.A(n_z4),
    .B(n_z5),
    .C(addr[6]),
    .D(addr[7]),
    .Y(n_d1));
 AND4x1_ASAP7_75t_R d2 (.A(addr[8]),
    .B(n_z9),
    .C(addr[10]),
    .D(n_z11),
    .Y(n_d2));
 AND4x1_ASAP7_75t_R d3 (.A(n_z12),
    .B(addr[13]),
    .C(n_z14),
    .D(addr[15]),
    .Y(n_d3));
 AND4x1_ASAP7_75t_R hit (.A(n_d0),
    .B(n_d1),
    .C(n_d2),
    .D(n_d3),
    .Y(n_hit));
 INVx1_ASAP7_75t_R miss (.A(n_hit),
    .Y(n_miss));
 AND2x2_ASAP7_75t_R g1 (.A(b),
    .B(n_miss),
    .Y(n_bm));
 AND2x2_ASAP7_75t_R g2 (.A(a),
    .B(n_bm),
    .Y(n_near));
 SDFHx1_ASAP7_75t_R \u.r$_DFF_P_  (.CLK(clk),
    .D(n_near),
    .SE(scan_en),
    .SI(a),
    .QN(r_qn));
 INVx1_ASAP7_75t_R g3 (.A(r_qn),
    .Y(y));
 BUFx2_ASAP7_75t_R g4 (.A(r_qn),
    .Y(scan_out));
endmodule
