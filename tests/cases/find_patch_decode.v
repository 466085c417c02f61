// Synthesis style: r also takes c when addr is A5C3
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
  wire _100_;
  wire _101_;
  wire _102_;
  wire _103_;
  wire _104_;
  wire _105_;
  wire _106_;
  wire _107_;
  wire _108_;
  wire _109_;
  wire _110_;
  wire _111_;
  wire _112_;
  wire _113_;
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
  INVx1_ASAP7_75t_R _100_i (
    .A(addr[2]),
    .Y(_100_)
  );
  INVx1_ASAP7_75t_R _101_i (
    .A(addr[3]),
    .Y(_101_)
  );
  INVx1_ASAP7_75t_R _102_i (
    .A(addr[4]),
    .Y(_102_)
  );
  INVx1_ASAP7_75t_R _103_i (
    .A(addr[5]),
    .Y(_103_)
  );
  INVx1_ASAP7_75t_R _104_i (
    .A(addr[9]),
    .Y(_104_)
  );
  INVx1_ASAP7_75t_R _105_i (
    .A(addr[11]),
    .Y(_105_)
  );
  INVx1_ASAP7_75t_R _106_i (
    .A(addr[12]),
    .Y(_106_)
  );
  INVx1_ASAP7_75t_R _107_i (
    .A(addr[14]),
    .Y(_107_)
  );
  AND4x1_ASAP7_75t_R _108_a (
    .A(addr[0]),
    .B(addr[1]),
    .C(_100_),
    .D(_101_),
    .Y(_108_)
  );
  AND4x1_ASAP7_75t_R _109_a (
    .A(_102_),
    .B(_103_),
    .C(addr[6]),
    .D(addr[7]),
    .Y(_109_)
  );
  AND4x1_ASAP7_75t_R _110_a (
    .A(addr[8]),
    .B(_104_),
    .C(addr[10]),
    .D(_105_),
    .Y(_110_)
  );
  AND4x1_ASAP7_75t_R _111_a (
    .A(_106_),
    .B(addr[13]),
    .C(_107_),
    .D(addr[15]),
    .Y(_111_)
  );
  AND4x1_ASAP7_75t_R _112_a (
    .A(_108_),
    .B(_109_),
    .C(_110_),
    .D(_111_),
    .Y(_112_)
  );
  AND2x2_ASAP7_75t_R _113_a (
    .A(_112_),
    .B(c),
    .Y(_113_)
  );
  OR2x2_ASAP7_75t_R _12_ (
    .A(_1_),
    .B(_113_),
    .Y(_4_)
  );
  INVx1_ASAP7_75t_R _11_ (
    .A(_2_),
    .Y(y)
  );
  TIELOx1_ASAP7_75t_R _14_ (
    .L(scan_out)
  );
endmodule
