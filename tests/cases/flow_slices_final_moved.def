VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 10 ;
    - FILLER_0_0 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1080 ) N ;
    - FILLER_1_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1350 ) FS ;
    - hold12 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4000 1350 ) FS ;
    - u_matrix.mass_a\[0\] SDFHx1_ASAP7_75t_R + FIXED ( 2000 1080 ) N ;
    - u_matrix.mass_a\[1\] SDFHx2_ASAP7_75t_SL + FIXED ( 2000 1350 ) FS ;
    - u_matrix.mass_a\[2\] SDFHx1_ASAP7_75t_L + FIXED ( 2000 1620 ) N ;
    - u_matrix.mass_b\[0\] SDFHx1_ASAP7_75t_R + FIXED ( 6000 1080 ) N ;
    - u_matrix.mass_b\[1\] SDFHx4_ASAP7_75t_R + FIXED ( 9000 1350 ) FS ;
    - u_matrix.mass_b\[2\] SDFHx1_ASAP7_75t_R + FIXED ( 6000 1620 ) N ;
    - FILLER_2_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1620 ) N ;
END COMPONENTS
END DESIGN
