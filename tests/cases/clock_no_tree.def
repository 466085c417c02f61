# Bad input of the clock report: a placed design before its clock tree, with both
# registers straight on the clock port.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN no_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - in_q DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - out_q DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - inverter INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( in_q CLK ) ( out_q CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( in_q D ) + USE SIGNAL ;
    - in_qn ( in_q QN ) ( inverter A ) + USE SIGNAL ;
    - middle ( inverter Y ) ( out_q D ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( out_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
