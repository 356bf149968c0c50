VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - memory_a fakeram7_64x21 + FIXED ( 5000 4000 ) N ;
    - memory_b fakeram7_64x21 + FIXED ( 20000 4000 ) N ;
END COMPONENTS
END DESIGN
