VERSION 5.8 ;
DESIGN mre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150660 209250 ) ;
COMPONENTS 6 ;
    - FILLER_0_10 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 2916 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - output1012 BUFx2_ASAP7_75t_R + PLACED ( 140940 2160 ) FS ;
    - _35484_ INVx1_ASAP7_75t_R + PLACED ( 121500 18900 ) N ;
    - eco_buf_0 BUFx4_ASAP7_75t_R + PLACED ( 141480 2160 ) FS ;
    - u_ram fakeram_256x64 + FIXED ( 20000 40000 ) MY ;
END COMPONENTS
END DESIGN
