# Bad input of the instance count: a DEF cut short inside its COMPONENTS
# section, which declares four entries and holds three.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
