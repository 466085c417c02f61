// Synthesis style: the OR of r lost its closing parenthesis
module top(clk, scan_en, a, b, c, ev, addr, y, scan_out);
  input clk;
  input scan_en;
  input a;
  input b;
  input c;
  input ev;
  input [15:0] addr;
  output y;
  output scan_out;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  wire _5_;
  AND2x2_ASAP7_75t_R _10_ (
    .A(b),
    .B(a),
    .Y(_1_)
  );
  DFFHQNx1_ASAP7_75t_R \u.r$_DFF_P_  (
    .QN(_2_),
    .CLK(clk),
    .D(_4_)
  );
  OR2x2_ASAP7_75t_R _12_ (
    .A(_1_),
    .B(c),
    .Y(_4_
  );
  INVx1_ASAP7_75t_R _11_ (
    .A(_2_),
    .Y(y)
  );
  TIELOx1_ASAP7_75t_R _14_ (
    .L(scan_out)
  );
endmodule
