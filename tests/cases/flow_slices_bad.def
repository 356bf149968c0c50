VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 6 ;
    - u_matrix.mass_a[0] SDFHx1_ASAP7_75t_R + FIXED ( 2000 1080 ) N ;
    - u_matrix.mass_a[1] SDFHx1_ASAP7_75t_R + FIXED ( 2000 1620 ) N ;
    - u_matrix.mass_a[2] SDFHx1_ASAP7_75t_R + FIXED ( 2000 1350 ) FS ;
    - u_matrix.mass_b[0] SDFHx1_ASAP7_75t_R + PLACED ( 11000 1080 ) N ;
    - u_matrix.mass_b[1] SDFHx1_ASAP7_75t_R + FIXED ( 6000 1350 ) FS ;
    - u_matrix.mass_b[2] SDFHx1_ASAP7_75t_R + FIXED ( 6000 1620 ) N ;
END COMPONENTS
END DESIGN
