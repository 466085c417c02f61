# Input of the macro clock slack report: the small gated tree, with the
# memory between two registers (address in, read data out).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macro_slack ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 10 ;
    - root_buffer BUFx4_ASAP7_75t_R + PLACED ( 10800 29970 ) N ;
    - enable_q DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 30240 ) N ;
    - enable_inverter INVx1_ASAP7_75t_R + PLACED ( 15120 30240 ) N ;
    - tie_low TIELOx1_ASAP7_75t_R + PLACED ( 15120 29970 ) N ;
    - u_core_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 16200 30240 ) N ;
    - gated_buffer BUFx4_ASAP7_75t_R + PLACED ( 18360 30240 ) N ;
    - in_q DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 20250 ) N ;
    - data_inverter INVx1_ASAP7_75t_R + PLACED ( 21600 20250 ) N ;
    - out_q DFFHQNx1_ASAP7_75t_R + PLACED ( 51840 20250 ) N ;
    - u_memory fakeram7_256x32 + PLACED ( 30240 8100 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - wake + NET wake + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( root_buffer A ) + USE CLOCK ;
    - clk_root ( root_buffer Y ) ( enable_q CLK ) ( u_core_gate.u_icg CLK ) + USE CLOCK ;
    - wake ( PIN wake ) ( enable_q D ) + USE SIGNAL ;
    - enable_n ( enable_q QN ) ( enable_inverter A ) + USE SIGNAL ;
    - enable ( enable_inverter Y ) ( u_core_gate.u_icg ENA ) + USE SIGNAL ;
    - test_enable ( tie_low L ) ( u_core_gate.u_icg SE ) + USE SIGNAL ;
    - clk_gate ( u_core_gate.u_icg GCLK ) ( gated_buffer A ) + USE CLOCK ;
    - clk_gated ( gated_buffer Y ) ( in_q CLK ) ( out_q CLK ) ( u_memory clk ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( in_q D ) + USE SIGNAL ;
    - in_qn ( in_q QN ) ( data_inverter A ) ( u_memory addr_in[0] ) + USE SIGNAL ;
    - middle ( data_inverter Y ) ( u_memory wd_in[0] ) + USE SIGNAL ;
    - read_data ( u_memory rd_out[0] ) ( out_q D ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( out_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
