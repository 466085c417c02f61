VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0_1 asap7sc7p5t 1080 1080 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_1_1 asap7sc7p5t 1080 1350 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 1080 1620 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_3_1 asap7sc7p5t 1080 1890 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_4_1 asap7sc7p5t 1080 2160 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_5_1 asap7sc7p5t 1080 2430 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_6_1 asap7sc7p5t 1080 2700 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_7_1 asap7sc7p5t 1080 2970 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_8_1 asap7sc7p5t 1080 3240 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_9_1 asap7sc7p5t 1080 3510 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_10_1 asap7sc7p5t 1080 3780 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_11_1 asap7sc7p5t 1080 4050 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_12_1 asap7sc7p5t 1080 4320 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_13_1 asap7sc7p5t 1080 4590 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_14_1 asap7sc7p5t 1080 4860 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_14_2 asap7sc7p5t 12960 4860 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_15_1 asap7sc7p5t 1080 5130 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_15_2 asap7sc7p5t 12960 5130 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_16_1 asap7sc7p5t 1080 5400 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_16_2 asap7sc7p5t 12960 5400 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_17_1 asap7sc7p5t 1080 5670 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_17_2 asap7sc7p5t 12960 5670 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_18_1 asap7sc7p5t 1080 5940 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_18_2 asap7sc7p5t 12960 5940 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_19_1 asap7sc7p5t 1080 6210 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_19_2 asap7sc7p5t 12960 6210 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_20_1 asap7sc7p5t 1080 6480 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_20_2 asap7sc7p5t 12960 6480 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_21_1 asap7sc7p5t 1080 6750 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_21_2 asap7sc7p5t 12960 6750 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_22_1 asap7sc7p5t 1080 7020 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_22_2 asap7sc7p5t 12960 7020 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_23_1 asap7sc7p5t 1080 7290 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_23_2 asap7sc7p5t 12960 7290 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_24_1 asap7sc7p5t 1080 7560 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_24_2 asap7sc7p5t 12960 7560 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_25_1 asap7sc7p5t 1080 7830 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_25_2 asap7sc7p5t 12960 7830 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_26_1 asap7sc7p5t 1080 8100 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_26_2 asap7sc7p5t 12960 8100 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_27_1 asap7sc7p5t 1080 8370 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_27_2 asap7sc7p5t 12960 8370 N DO 140 BY 1 STEP 54 0 ;
VIAS 2 ;
    - via3_4_96_18_1_2_36_36 + VIARULE M4_M3widePWR0p864 + CUTSIZE 18 18  + LAYERS M3 V3 M4  + CUTSPACING 36 36  + ENCLOSURE 0 0 2 0  + ROWCOL 1 2  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
END VIAS
COMPONENTS 54 ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1134 1080 ) FS ;
    - FILLER_0_2 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 1350 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) N ;
    - spare_00_ff0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1620 ) FS ;
    - spare_00_ff1 SDFHx1_ASAP7_75t_R + PLACED ( 3510 1620 ) FS ;
    - spare_00_inv0 INVx1_ASAP7_75t_R + PLACED ( 4860 1620 ) FS ;
    - spare_00_inv1 INVx1_ASAP7_75t_R + PLACED ( 5022 1620 ) FS ;
    - spare_00_buf BUFx2_ASAP7_75t_R + PLACED ( 5184 1620 ) FS ;
    - spare_00_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 5454 1620 ) FS ;
    - spare_00_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 5778 1620 ) FS ;
    - spare_00_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 2160 1890 ) N ;
    - spare_00_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 2484 1890 ) N ;
    - spare_00_aoi0 AOI22x1_ASAP7_75t_R + PLACED ( 2808 1890 ) N ;
    - spare_00_aoi1 AOI22x1_ASAP7_75t_R + PLACED ( 3348 1890 ) N ;
    - spare_00_oai OAI22x1_ASAP7_75t_R + PLACED ( 3888 1890 ) N ;
    - spare_00_nand3 NAND3x1_ASAP7_75t_R + PLACED ( 4428 1890 ) N ;
    - spare_00_xor XOR2x2_ASAP7_75t_R + PLACED ( 5022 1890 ) N ;
    - spare_00_tie TIELOx1_ASAP7_75t_R + PLACED ( 5616 1890 ) N ;
    - spare_01_ff0 SDFHx1_ASAP7_75t_R + PLACED ( 14040 1620 ) FS ;
    - spare_01_ff1 SDFHx1_ASAP7_75t_R + PLACED ( 15390 1620 ) FS ;
    - spare_01_inv0 INVx1_ASAP7_75t_R + PLACED ( 16740 1620 ) FS ;
    - spare_01_inv1 INVx1_ASAP7_75t_R + PLACED ( 16902 1620 ) FS ;
    - spare_01_buf BUFx2_ASAP7_75t_R + PLACED ( 17064 1620 ) FS ;
    - spare_01_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 17334 1620 ) FS ;
    - spare_01_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 17658 1620 ) FS ;
    - spare_01_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 14040 1890 ) N ;
    - spare_01_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 14364 1890 ) N ;
    - spare_01_aoi0 AOI22x1_ASAP7_75t_R + PLACED ( 14688 1890 ) N ;
    - spare_01_aoi1 AOI22x1_ASAP7_75t_R + PLACED ( 15228 1890 ) N ;
    - spare_01_oai OAI22x1_ASAP7_75t_R + PLACED ( 15768 1890 ) N ;
    - spare_01_nor3 NOR3x1_ASAP7_75t_R + PLACED ( 16308 1890 ) N ;
    - spare_01_xor XOR2x2_ASAP7_75t_R + PLACED ( 16902 1890 ) N ;
    - spare_01_tie TIELOx1_ASAP7_75t_R + PLACED ( 17496 1890 ) N ;
    - spare\_02\_ff0 SDFHx1_ASAP7_75t_R + PLACED ( 14040 7020 ) FS ;
    - spare\_02\_ff1 SDFHx1_ASAP7_75t_R + PLACED ( 15390 7020 ) FS ;
    - spare\_02\_inv0 INVx1_ASAP7_75t_R + PLACED ( 16740 7020 ) FS ;
    - spare\_02\_inv1 INVx1_ASAP7_75t_R + PLACED ( 16902 7020 ) FS ;
    - spare\_02\_buf BUFx2_ASAP7_75t_R + PLACED ( 17064 7020 ) FS ;
    - spare\_02\_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 17334 7020 ) FS ;
    - spare\_02\_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 17658 7020 ) FS ;
    - spare\_02\_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 14040 7290 ) N ;
    - spare\_02\_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 14364 7290 ) N ;
    - spare\_02\_aoi0 AOI22x1_ASAP7_75t_R + PLACED ( 14688 7290 ) N ;
    - spare\_02\_aoi1 AOI22x1_ASAP7_75t_R + PLACED ( 15228 7290 ) N ;
    - spare\_02\_oai OAI22x1_ASAP7_75t_R + PLACED ( 15768 7290 ) N ;
    - spare\_02\_nand3 NAND3x1_ASAP7_75t_R + PLACED ( 16308 7290 ) N ;
    - spare\_02\_xor XOR2x2_ASAP7_75t_R + PLACED ( 16902 7290 ) N ;
    - spare\_02\_tie TIELOx1_ASAP7_75t_R + PLACED ( 17496 7290 ) N ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 6480 4320 ) FS ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 16200 4320 ) FS ;
    - _103_ BUFx2_ASAP7_75t_R + PLACED ( 17280 2700 ) FS ;
    - mem0 fakeram7_64x21 + FIXED ( 8640 4860 ) N ;
    - u_core.state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 4320 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -9 ) ( 9 9 ) + PLACED ( 81 5049 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -9 ) ( 9 9 ) + PLACED ( 81 4509 ) N ;
    - out_z + NET out_z + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -9 ) ( 9 9 ) + PLACED ( 21519 2835 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -9 ) ( 9 9 ) + PLACED ( 81 5589 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -9 ) ( 9 9 ) + PLACED ( 81 6129 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -9 ) ( 9 9 ) + PLACED ( 21519 6129 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 20520 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 20520 1890 )
      NEW M4 96 + SHAPE STRIPE ( 3000 1080 ) ( 3000 8640 )
      NEW M4 0 + SHAPE STRIPE ( 3000 1350 ) via3_4_96_18_1_2_36_36
      NEW M3 0 + SHAPE STRIPE ( 3000 1350 ) VIA23_1_3_36_36 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 20520 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 20520 1620 )
      NEW M4 96 + SHAPE STRIPE ( 6000 1080 ) ( 6000 8640 )
      NEW M4 0 + SHAPE STRIPE ( 6000 1620 ) via3_4_96_18_1_2_36_36 ;
END SPECIALNETS
NETS 18 ;
    - _n1_ ( spare_01_nor0 A ) ( u_core.state_reg QN ) ( _101_ B ) + USE SIGNAL
      + ROUTED M2 ( 5130 4455 ) ( 6570 * )
      NEW M1 ( 5130 4455 ) VIA12
      NEW M1 ( 6570 4455 ) VIA12 ;
    - _n2_ ( _101_ Y ) ( _102_ A ) + USE SIGNAL
      + ROUTED M2 ( 6750 4410 ) RECT ( -9 -9 27 9 )
      NEW M4 ( 6750 4464 ) ( 16290 * )
      NEW M3 ( 6750 4410 ) ( * 4464 )
      NEW M3 ( 16290 4410 ) ( * 4464 )
      NEW M2 ( 6750 4410 ) VIA23
      NEW M2 ( 16290 4410 ) VIA23
      NEW M3 ( 6750 4464 ) VIA34
      NEW M3 ( 16290 4464 ) VIA34
      NEW M1 ( 6750 4410 ) VIA12
      NEW M1 ( 16290 4410 ) VIA12 ;
    - clk ( PIN clk ) ( u_core.state_reg CLK ) ( spare_00_ff0 CLK ) ( spare_00_ff1 CLK ) ( spare_01_ff0 CLK ) ( spare_01_ff1 CLK )
      ( spare_02_ff0 CLK ) ( spare_02_ff1 CLK ) + USE CLOCK
      + ROUTED M3 ( 81 5049 ) ( 4437 * ) ( * 4410 )
      NEW M5 TAPER ( 4437 5049 ) ( 15129 * )
      NEW M4 ( 15129 5049 ) VIA45
      NEW M3 ( 4437 5049 ) VIA34 ;
    - in_a ( PIN in_a ) ( _101_ A ) ( u_core.state_reg D ) + USE SIGNAL
      + ROUTED M3 ( 81 4509 ) ( 6597 * )
      NEW M2 ( 6597 4509 ) VIA23 ;
    - out_y ( _102_ Y ) ( _103_ A ) + USE SIGNAL
      + ROUTED M3 ( 16317 4383 ) ( * 2835 )
      NEW M2 ( 16317 2835 ) ( 17361 * )
      NEW M2 ( 16317 4383 ) VIA23
      NEW M2 ( 16317 2835 ) VIA23 ;
    - out_z ( _103_ Y ) ( PIN out_z ) + USE SIGNAL
      + ROUTED M3 ( 17487 2835 ) ( 21519 * )
      NEW M2 ( 17487 2835 ) VIA23 ;
    - scan_in ( PIN scan_in ) ( spare_00_ff0 SI ) + USE SIGNAL ;
    - scan_1 ( spare_00_ff0 QN ) ( spare_00_ff1 SI ) + USE SIGNAL ;
    - scan_2 ( spare_00_ff1 QN ) ( spare_01_ff0 SI ) + USE SIGNAL ;
    - scan_3 ( spare_01_ff0 QN ) ( spare_01_ff1 SI ) + USE SIGNAL ;
    - scan_4 ( spare_01_ff1 QN ) ( spare_02_ff0 SI ) + USE SIGNAL ;
    - scan_5 ( spare_02_ff0 QN ) ( spare_02_ff1 SI ) + USE SIGNAL ;
    - scan_out ( spare_02_ff1 QN ) ( PIN scan_out ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_00_ff0 SE ) ( spare_00_ff1 SE ) ( spare_01_ff0 SE ) ( spare_01_ff1 SE ) ( spare_02_ff0 SE )
      ( spare_02_ff1 SE ) + USE SIGNAL ;
    - spare_00_low ( spare_00_tie L ) ( spare_00_ff0 D ) ( spare_00_ff1 D ) ( spare_00_inv0 A ) ( spare_00_inv1 A ) ( spare_00_buf A )
      ( spare_00_nand0 A ) ( spare_00_nand0 B ) ( spare_00_nand1 A ) ( spare_00_nand1 B ) ( spare_00_nor0 A ) ( spare_00_nor0 B )
      ( spare_00_nor1 A ) ( spare_00_nor1 B ) ( spare_00_aoi0 A1 ) ( spare_00_aoi0 A2 ) ( spare_00_aoi0 B1 ) ( spare_00_aoi0 B2 )
      ( spare_00_aoi1 A1 ) ( spare_00_aoi1 A2 ) ( spare_00_aoi1 B1 ) ( spare_00_aoi1 B2 ) ( spare_00_oai A1 ) ( spare_00_oai A2 )
      ( spare_00_oai B1 ) ( spare_00_oai B2 ) ( spare_00_nand3 A ) ( spare_00_nand3 B ) ( spare_00_nand3 C ) ( spare_00_xor A )
      ( spare_00_xor B ) + USE SIGNAL ;
    - spare_01_low ( spare_01_tie L ) ( spare_01_ff0 D ) ( spare_01_ff1 D ) ( spare_01_inv0 A ) ( spare_01_inv1 A ) ( spare_01_buf A )
      ( spare_01_nand0 A ) ( spare_01_nand0 B ) ( spare_01_nand1 A ) ( spare_01_nand1 B ) ( spare_01_nor0 B )
      ( spare_01_nor1 A ) ( spare_01_nor1 B ) ( spare_01_aoi0 A1 ) ( spare_01_aoi0 A2 ) ( spare_01_aoi0 B1 ) ( spare_01_aoi0 B2 )
      ( spare_01_aoi1 A1 ) ( spare_01_aoi1 A2 ) ( spare_01_aoi1 B1 ) ( spare_01_aoi1 B2 ) ( spare_01_oai A1 ) ( spare_01_oai A2 )
      ( spare_01_oai B1 ) ( spare_01_oai B2 ) ( spare_01_nor3 A ) ( spare_01_nor3 B ) ( spare_01_nor3 C ) ( spare_01_xor A )
      ( spare_01_xor B ) + USE SIGNAL ;
    - spare_02_low ( spare_02_tie L ) ( spare_02_ff0 D ) ( spare_02_ff1 D ) ( spare_02_inv0 A ) ( spare_02_inv1 A ) ( spare_02_buf A )
      ( spare_02_nand0 A ) ( spare_02_nand0 B ) ( spare_02_nand1 A ) ( spare_02_nand1 B ) ( spare_02_nor0 A ) ( spare_02_nor0 B )
      ( spare_02_nor1 A ) ( spare_02_nor1 B ) ( spare_02_aoi0 A1 ) ( spare_02_aoi0 A2 ) ( spare_02_aoi0 B1 ) ( spare_02_aoi0 B2 )
      ( spare_02_aoi1 A1 ) ( spare_02_aoi1 A2 ) ( spare_02_aoi1 B1 ) ( spare_02_aoi1 B2 ) ( spare_02_oai A1 ) ( spare_02_oai A2 )
      ( spare_02_oai B1 ) ( spare_02_oai B2 ) ( spare_02_nand3 A ) ( spare_02_nand3 B ) ( spare_02_nand3 C ) ( spare_02_xor A )
      ( spare_02_xor B ) + USE SIGNAL ;
    - spare_00_xor_y ( spare_00_xor Y ) + USE SIGNAL ;
END NETS
END DESIGN
