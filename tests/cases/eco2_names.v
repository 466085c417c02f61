module mre(clk, scan_en);
  input clk;
  input scan_en;
  wire eco2_dropped_0_qn;
  wire eco2_n2;
  wire _00008_;
  SDFHx1_ASAP7_75t_R \u_tables.status[0]$_SDFF_PP0_  (.CLK(clk),
    .D(_00008_),
    .QN(_00008_),
    .SE(scan_en),
    .SI(eco2_dropped_0_qn));
  SDFHx1_ASAP7_75t_R eco2_dropped_0 (.CLK(clk),
    .D(eco2_n2),
    .QN(eco2_dropped_0_qn),
    .SE(scan_en),
    .SI(_00008_));
  INVx1_ASAP7_75t_R eco2_g1 (.A(eco2_dropped_0_qn),
    .Y(eco2_n2));
endmodule
