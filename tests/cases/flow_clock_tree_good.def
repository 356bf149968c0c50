VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 6 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - clkbuf_leaf_0_clk BUFx6f_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_core.u_gate.u_icg ICGx2_ASAP7_75t_SL + PLACED ( 4000 3240 ) N ;
    - u_input.data_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - u_core.sum_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 3240 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - obj_data[0] + NET obj_data[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK + NONDEFAULTRULE clock_double_spacing
      + ROUTED M4 ( 0 1152 ) ( 1000 * )
      NEW M4 ( 1000 1152 ) VIA34 ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_leaf_0_clk A ) ( u_core.u_gate.u_icg CLK ) + USE CLOCK
      + ROUTED M5 TAPER ( 1200 1152 ) ( * 3240 ) RECT ( -12 15 12 28 )
      NEW M4 ( 1200 3240 ) ( 4000 * )
      NEW M4 ( 1200 1152 ) ( 4000 * ) ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( u_input.data_q\[0\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M3 ( 4200 1080 ) ( 8000 * ) ;
    - _gclk_ ( u_core.u_gate.u_icg GCLK ) ( u_core.sum_q\[0\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M2 ( 4200 3240 ) ( 8000 * ) ;
    - obj_data[0] ( PIN obj_data[0] ) ( hold1 A ) + USE SIGNAL ;
    - net1 ( hold1 Y ) ( u_input.data_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - net2 ( u_input.data_q\[0\]$_DFF_P_ QN ) ( u_core.sum_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
