// Bad input of the SLVT share: two of three logic cells are SLVT (67%).
module mre (a, b, y);
  input a, b;
  output y;
  wire n1, n2;
  NAND2xp5_ASAP7_75t_SL u_nand (.Y(n1), .A(a), .B(b));
  INVx1_ASAP7_75t_SL u_inv (.Y(n2), .A(n1));
  BUFx2_ASAP7_75t_R u_buf (.Y(y), .A(n2));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
