VERSION 5.8 ;
DESIGN mre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150660 209250 ) ;
COMPONENTS 6 ;
    - FILLER_0_10 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 2916 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - output1012 BUFx2_ASAP7_75t_R + PLACED ( 122310 18900 ) N ;
    - u_ram fakeram_256x64 + FIXED ( 20000 40000 ) MY ;
    - eco2_dropped_0 SDFHx1_ASAP7_75t_R + PLACED ( 121500 18900 ) N ;
    - eco2_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
END COMPONENTS
END DESIGN
