VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 8000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - chain0_first SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - chain0_second SDFHx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - chain1_first SDFHx1_ASAP7_75t_R + PLACED ( 2000 1350 ) FS ;
    - chain1_second SDFHx1_ASAP7_75t_R + PLACED ( 6000 1350 ) FS ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT + LAYER M6 ( -144 0 ) ( 144 20000 ) + FIXED ( 5000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT + LAYER M6 ( -144 0 ) ( 144 20000 ) + FIXED ( 8000 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 3000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 3500 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 19988 2000 ) W ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 4500 ) E ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -12 -12 ) ( 12 12 ) + PLACED ( 19988 3000 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 19988 4000 ) W ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 19988 4500 ) W ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( chain0_first CLK ) ( chain0_second CLK ) ( chain1_first CLK ) ( chain1_second CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_first SE ) ( chain0_second SE ) ( chain1_first SE ) ( chain1_second SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_first SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_first SI ) + USE SIGNAL ;
    - link0 ( chain0_first QN ) ( chain0_second SI ) + USE SIGNAL ;
    - link1 ( chain1_first QN ) ( PIN res_valid ) + USE SIGNAL ;
    - scan_out[0] ( chain0_second QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( chain1_second QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
