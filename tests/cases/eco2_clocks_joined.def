VERSION 5.8 ;
DESIGN mre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150660 209250 ) ;
NETS 6 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M5 ( 75492 209250 ) ( * 105000 ) ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_tables_gate.u_icg CLK ) ( clkbuf_leaf_1_clk A ) + USE CLOCK
      + ROUTED M4 ( 46000 105000 ) ( 75000 * ) ;
    - tables_clk ( u_tables_gate.u_icg GCLK ) ( clkbuf_leaf_0_clk A ) ( clkbuf_leaf_2_clk A ) + USE CLOCK
      + ROUTED M4 ( 46000 152000 ) ( 75000 * ) ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( u_tables.status\[0\]$_SDFF_PP0_ CLK )
      ( u_tables.flip_check\[1\]$_SDFFE_PP0P_ CLK ) ( eco2_dropped_0 CLK ) + USE CLOCK
      + ROUTED M4 ( 47385 151452 ) ( 49113 * ) ;
    - clknet_leaf_1_clk ( clkbuf_leaf_1_clk Y ) ( u_req_in.skid_q\[82\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M4 ( 12000 101452 ) ( 14000 * ) ;
    - clknet_leaf_2_clk ( clkbuf_leaf_2_clk Y ) ( u_tables.command_addr\[13\]$_DFFE_PP_ CLK ) + USE CLOCK
      + ROUTED M4 ( 32000 151452 ) ( 34000 * ) ;
END NETS
END DESIGN
