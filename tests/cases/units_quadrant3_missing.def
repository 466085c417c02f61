VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - u_req_in.input_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_resolver.bm_main\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 4160 2160 ) N ;
    - u_lag.designated\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 6160 2160 ) N ;
    - u_expander.bm_done_tag\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8160 2160 ) N ;
    - u_walker.active\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 10160 2160 ) N ;
    - u_copy_router.g_fifo\[0\].count\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 12160 2160 ) N ;
    - g_quad\[0\].u_quadrant.count\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 14160 2160 ) N ;
    - g_quad\[1\].u_quadrant.count\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 16160 2160 ) N ;
    - g_quad\[2\].u_quadrant.count\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 18160 2160 ) N ;
    - g_quad\[2\].u_quadrant.count\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 20160 2160 ) N ;
    - u_release.alloc_bitmap_q$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 22160 2160 ) N ;
    - u_tables.abandon$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 24160 2160 ) N ;
    - u_storm.storm_mask\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 2430 ) N ;
    - u_apb.ack_late$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4160 2430 ) N ;
    - u_apb_reset.hold1_n$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6160 2430 ) N ;
    - u_core_reset.hold1_n$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8160 2430 ) N ;
    - walker_enable$_SDFF_PP1_ SDFHx1_ASAP7_75t_R + PLACED ( 10160 2430 ) N ;
    - u_walker_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 12160 2430 ) N ;
    - _100_ INVx1_ASAP7_75t_R + PLACED ( 14160 2430 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 16160 2430 ) N ;
    - clkbuf_0_clk BUFx12_ASAP7_75t_R + PLACED ( 18160 2430 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 20160 2430 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + PLACED ( 22160 2430 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 24160 2430 ) N ;
    - u_resolver.u_isolation.u_macro fakeregfile_64x64 + FIXED ( 40000 8000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_walker.active\[0\]$_SDFF_PP0_ CLK ) ( u_release.alloc_bitmap_q$_DFFE_PP_ CLK ) + USE CLOCK ;
    - _001_ ( _100_ Y ) ( rebuffer1 A ) ( u_walker.active\[0\]$_SDFF_PP0_ D ) + USE SIGNAL ;
END NETS
END DESIGN
