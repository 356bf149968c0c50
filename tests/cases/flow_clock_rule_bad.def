VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
NONDEFAULTRULES 1 ;
    - clock_double_spacing
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 18
      + LAYER M4 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - clkbuf_0 BUFx4_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - reg_a DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - reg_b DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - gate_a AND2x2_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK + NONDEFAULTRULE clock_double_spacing ;
    - clknet_0 ( clkbuf_0 Y ) ( reg_a CLK ) ( reg_b CLK ) + USE CLOCK ;
    - d ( PIN d ) ( reg_a D ) + USE SIGNAL ;
    - q ( reg_a QN ) ( gate_a A ) ( reg_b D ) + USE SIGNAL ;
END NETS
END DESIGN
