VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 27000 N DO 600 BY 1 STEP 54 0 ;
VIAS 1 ;
    - via8_9_case + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 39 39 20  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 10 ;
    - tile_0 flow_block + FIXED ( 4000 13000 ) N ;
    - tile_1 flow_block + FIXED ( 4000 6000 ) N ;
    - tile_2 flow_block + FIXED ( 16000 6000 ) N ;
    - tile_3 flow_block + FIXED ( 16000 13000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2430 ) FS ;
    - input_buffer BUFx2_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - output_buffer BUFx2_ASAP7_75t_R + PLACED ( 30000 2160 ) N ;
    - FILLER_0_0 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 10000 2160 ) N ;
    - FILLER_1_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 10000 2430 ) FS ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -800 -15000 ) ( 800 15000 ) + FIXED ( 10000 15000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -800 -15000 ) ( 800 15000 ) + FIXED ( 30000 15000 ) N ;
    - obj_valid + NET obj_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 2300 ) E ;
    - decision + NET decision + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 39988 2300 ) W ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 29988 ) S ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 34560 2160 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 20000 ) ( 37840 20000 )
      NEW M9 1600 + SHAPE STRIPE ( 10000 2160 ) ( 10000 27840 )
      NEW M8 0 + SHAPE STRIPE ( 10000 20000 ) via8_9_case ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2700 ) ( 34560 2700 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 24000 ) ( 37840 24000 )
      NEW M9 1600 + SHAPE STRIPE ( 30000 2160 ) ( 30000 27840 )
      NEW M8 0 + SHAPE STRIPE ( 30000 24000 ) VIA89 ;
END SPECIALNETS
NETS 3 ;
    - obj_valid ( PIN obj_valid ) ( input_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 12 2300 ) ( 3100 * )
      NEW M3 ( 3100 2300 ) VIA34
      NEW M2 ( 3100 2300 ) VIA23
      NEW M1 ( 3100 2300 ) VIA12 ;
    - broadcast ( input_buffer Y ) ( output_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 3200 2300 ) ( 15000 * )
      NEW M5 ( 15000 2300 ) ( * 20000 )
      NEW M6 ( 15000 20000 ) ( 15500 * )
      NEW M7 ( 15500 20000 ) ( * 2400 )
      NEW M6 ( 15500 2400 ) ( 30100 * )
      NEW M4 ( 15000 2300 ) VIA45
      NEW M5 ( 15000 20000 ) VIA56
      NEW M6 ( 15500 20000 ) VIA67
      NEW M6 ( 15500 2400 ) VIA67
      NEW M5 ( 30100 2400 ) VIA56
      NEW M4 ( 30100 2400 ) VIA45
      NEW M3 ( 30100 2400 ) VIA34
      NEW M2 ( 30100 2400 ) VIA23
      NEW M1 ( 30100 2400 ) VIA12 ;
    - decision ( output_buffer Y ) ( PIN decision ) + USE SIGNAL
      + ROUTED M5 ( 30200 2300 ) ( * 2300 )
      NEW M5 ( 30200 2300 ) ( 39988 * )
      NEW M4 ( 30200 2300 ) VIA45
      NEW M3 ( 30200 2300 ) VIA34
      NEW M2 ( 30200 2300 ) VIA23
      NEW M1 ( 30200 2300 ) VIA12 ;
END NETS
END DESIGN
