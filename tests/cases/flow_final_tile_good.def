VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 140 BY 1 STEP 54 0 ;
VIAS 1 ;
    - via5_6_case + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 20 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - chain0_first SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - chain0_second SDFHx1_ASAP7_75t_R + PLACED ( 4158 1080 ) N ;
    - chain1_first SDFHx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - chain1_second SDFHx1_ASAP7_75t_R + PLACED ( 4158 1350 ) FS ;
    - result_buffer BUFx24_ASAP7_75t_R + PLACED ( 2538 1080 ) N ;
    - clock_buffer BUFx24_ASAP7_75t_R + PLACED ( 2538 1350 ) FS ;
    - FILLER_0_0 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 5508 1080 ) N ;
    - FILLER_0_1 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 6696 1080 ) N ;
    - FILLER_0_2 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 7236 1080 ) N ;
    - FILLER_0_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 8424 1080 ) N ;
    - FILLER_0_4 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 8532 1080 ) N ;
    - FILLER_0_5 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 8586 1080 ) N ;
    - FILLER_1_0 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 5508 1350 ) FS ;
    - FILLER_1_1 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 6696 1350 ) FS ;
    - FILLER_1_2 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 7236 1350 ) FS ;
    - FILLER_1_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 8424 1350 ) FS ;
    - FILLER_1_4 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 8532 1350 ) FS ;
    - FILLER_1_5 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 8586 1350 ) FS ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -144 0 ) ( 144 8000 ) + FIXED ( 5000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -144 0 ) ( 144 8000 ) + FIXED ( 8000 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 3000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 3500 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 4000 ) E ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 4500 ) E ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 19988 3000 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 19988 4000 ) W ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 19988 4500 ) W ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 8640 1080 )
      NEW M5 120 + SHAPE STRIPE ( 5000 1080 ) ( 5000 8000 )
      NEW M6 288 + SHAPE STRIPE ( 1080 5000 ) ( 8640 5000 )
      NEW M1 0 + SHAPE STRIPE ( 5000 1080 ) VIA12
      NEW M5 0 + SHAPE STRIPE ( 5000 5000 ) VIA56 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 8640 1620 )
      NEW M5 120 + SHAPE STRIPE ( 8000 1620 ) ( 8000 8000 )
      NEW M6 288 + SHAPE STRIPE ( 1080 5400 ) ( 8640 5400 )
      NEW M5 0 + SHAPE STRIPE ( 8000 5400 ) VIA56 ;
END SPECIALNETS
NETS 10 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK
      + ROUTED M4 ( 12 3000 ) ( 2700 * )
      NEW M3 ( 2700 3000 ) ( * 1485 )
      NEW M3 ( 2700 3000 ) VIA34
      NEW M2 ( 2700 1485 ) VIA23
      NEW M1 ( 2700 1485 ) VIA12 ;
    - clock ( clock_buffer Y ) ( chain0_first CLK ) ( chain0_second CLK ) ( chain1_first CLK ) ( chain1_second CLK ) + USE CLOCK
      + ROUTED M2 ( 1300 1215 ) ( 4300 * )
      NEW M2 ( 1300 1485 ) ( 4300 * )
      NEW M2 ( 3000 1215 ) ( * 1485 ) RECT ( -9 -9 9 9 )
      NEW M1 ( 1300 1215 ) VIA12
      NEW M1 ( 4300 1215 ) VIA12
      NEW M1 ( 1300 1485 ) VIA12
      NEW M1 ( 4300 1485 ) VIA12 ;
    - scan_en ( PIN scan_en ) ( chain0_first SE ) ( chain0_second SE ) ( chain1_first SE ) ( chain1_second SE ) + USE SIGNAL
      + ROUTED M4 ( 12 3500 ) ( 1400 * )
      NEW M3 ( 1400 3500 ) ( * 1200 )
      NEW M3 ( 1400 3500 ) VIA34
      NEW M2 ( 1400 1200 ) VIA23 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_first SI ) + USE SIGNAL
      + ROUTED M4 ( 12 4000 ) ( 1500 * )
      NEW M3 ( 1500 4000 ) ( * 1150 )
      NEW M3 ( 1500 4000 ) VIA34 ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_first SI ) + USE SIGNAL
      + ROUTED M6 ( 12 4500 ) ( 1600 * )
      NEW M5 ( 1600 4500 ) via5_6_case
      NEW M5 ( 1600 4500 ) ( * 2000 )
      NEW M4 ( 1600 2000 ) VIA45
      NEW M3 ( 1600 2000 ) ( * 1450 )
      NEW M3 ( 1600 2000 ) VIA34 ;
    - link0 ( chain0_first QN ) ( chain0_second SI ) + USE SIGNAL
      + ROUTED M2 ( 2400 1150 ) ( 4400 * )
      NEW M1 ( 2400 1150 ) VIA12 ;
    - link1 ( chain1_first QN ) ( chain1_second SI ) ( result_buffer A ) + USE SIGNAL
      + ROUTED M2 ( 2400 1420 ) ( 4400 * )
      NEW M2 ( 2700 1420 ) ( * 1150 )
      NEW M1 ( 2400 1420 ) VIA12 ;
    - result ( result_buffer Y ) ( PIN res_valid ) + USE SIGNAL
      + ROUTED M2 ( 3800 1100 ) ( 9000 * )
      NEW M3 ( 9000 1100 ) ( * 3000 )
      NEW M4 ( 9000 3000 ) ( 19988 * )
      NEW M2 ( 9000 1100 ) VIA23
      NEW M3 ( 9000 3000 ) VIA34 ;
    - scan_out[0] ( chain0_second QN ) ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED M2 ( 5400 1150 ) ( 9500 * )
      NEW M3 ( 9500 1150 ) ( * 4000 )
      NEW M4 ( 9500 4000 ) ( 19988 * )
      NEW M2 ( 9500 1150 ) VIA23
      NEW M3 ( 9500 4000 ) VIA34 ;
    - scan_out[1] ( chain1_second QN ) ( PIN scan_out[1] ) + USE SIGNAL
      + ROUTED M2 ( 5400 1420 ) ( 10000 * )
      NEW M3 ( 10000 1420 ) ( * 2500 )
      NEW M4 ( 10000 2500 ) ( 12000 * )
      NEW M5 ( 12000 2500 ) ( * 4500 )
      NEW M6 ( 12000 4500 ) ( 19988 * )
      NEW M2 ( 10000 1420 ) VIA23
      NEW M3 ( 10000 2500 ) VIA34
      NEW M4 ( 12000 2500 ) VIA45
      NEW M5 ( 12000 4500 ) VIA56 ;
END NETS
END DESIGN
