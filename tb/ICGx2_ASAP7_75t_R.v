// Behavioural model of the kit's integrated clock gate, for simulation by hand
module ICGx2_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable;

  always_latch
    if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
