VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - blk0 flow_block + FIXED ( 48000 4000 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 20000 4320 ) N ;
    - decap0 DECAPx10_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - dff0 DFFHQNx1_ASAP7_75t_R + PLACED ( 33000 5400 ) N ;
    - fill0 FILLERxp5_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - hold0 HB1xp67_ASAP7_75t_R + PLACED ( 25000 2160 ) N ;
    - icg0 ICGx1_ASAP7_75t_R + PLACED ( 30000 4320 ) N ;
    - obuf0 BUFx2_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - reg0 SDFHx1_ASAP7_75t_R + PLACED ( 5000 5400 ) N ;
    - reg1 SDFHx1_ASAP7_75t_R + PLACED ( 45000 5400 ) N ;
    - ring_reg SDFHx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - sebuf0 BUFx2_ASAP7_75t_R + PLACED ( 15000 4320 ) N ;
    - spare_i00_ff_clk_0 SDFHx1_ASAP7_75t_R + FIXED ( 9000 2160 ) N ;
    - spare_i00_ff_ring_clk_0 SDFHx1_ASAP7_75t_R + FIXED ( 9000 2430 ) FS ;
    - spare_i00_g00 INVx2_ASAP7_75t_L + FIXED ( 10400 2160 ) N ;
    - spare_i00_g01 NAND2xp5_ASAP7_75t_L + FIXED ( 10400 2430 ) FS ;
    - spare_i00_tie_hi TIEHIx1_ASAP7_75t_R + FIXED ( 10700 2430 ) FS ;
    - spare_i00_tie_lo TIELOx1_ASAP7_75t_R + FIXED ( 10700 2160 ) N ;
    - spare_i01_ff_clk_0 SDFHx1_ASAP7_75t_R + FIXED ( 39000 2160 ) N ;
    - spare_i01_g00 INVx2_ASAP7_75t_L + FIXED ( 40400 2160 ) N ;
    - spare_i01_g01 NAND2xp5_ASAP7_75t_L + FIXED ( 40400 2430 ) FS ;
    - spare_i01_tie_hi TIEHIx1_ASAP7_75t_R + FIXED ( 40700 2430 ) FS ;
    - spare_i01_tie_lo TIELOx1_ASAP7_75t_R + FIXED ( 40700 2160 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - u_inv0 INVx1_ASAP7_75t_R + PLACED ( 7000 5400 ) N ;
END COMPONENTS
PINS 13 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -144 0 ) ( 144 10000 ) + FIXED ( 5000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -144 0 ) ( 144 10000 ) + FIXED ( 8000 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 3000 ) E ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 3200 ) E ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 3400 ) E ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 3600 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 3800 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 4000 ) E ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 4200 ) E ;
    - res + NET res + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 59988 3000 ) W ;
    - res2 + NET dq + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 59988 3200 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 59988 4000 ) W ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 59988 4200 ) W ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 24 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0 Y ) ( reg0 CLK ) ( reg1 CLK ) ( icg0 CLK ) ( spare_i00_ff_clk_0 CLK )
      ( spare_i01_ff_clk_0 CLK ) + USE CLOCK
      + ROUTED M2 ( 20100 4400 ) ( 39100 * )
      NEW M2 ( 20100 4400 ) VIA12 ;
    - gclk ( icg0 GCLK ) ( dff0 CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( ring_reg CLK ) ( spare_i00_ff_ring_clk_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( sebuf0 A ) + USE SIGNAL ;
    - scan_en_buf ( sebuf0 Y ) ( reg0 SE ) ( reg1 SE ) ( ring_reg SE ) ( icg0 SE ) ( spare_i00_ff_clk_0 SE )
      ( spare_i00_ff_ring_clk_0 SE ) ( spare_i01_ff_clk_0 SE ) + USE SIGNAL ;
    - en ( PIN en ) ( icg0 ENA ) + USE SIGNAL ;
    - din ( PIN din ) ( reg0 D ) ( reg1 D ) ( ring_reg D ) ( dff0 D ) + USE SIGNAL ;
    - dq ( dff0 QN ) ( PIN res2 ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( reg0 SI ) + USE SIGNAL ;
    - q0 ( reg0 QN ) ( spare_i00_ff_clk_0 SI ) ( u_inv0 A ) + USE SIGNAL ;
    - res ( u_inv0 Y ) ( PIN res ) + USE SIGNAL ;
    - scan_link_0 ( spare_i00_ff_clk_0 QN ) ( hold0 A ) + USE SIGNAL ;
    - scan_link_1 ( hold0 Y ) ( spare_i01_ff_clk_0 SI ) + USE SIGNAL ;
    - scan_link_2 ( spare_i01_ff_clk_0 QN ) ( reg1 SI ) + USE SIGNAL ;
    - scan_out[0] ( reg1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( ring_reg SI ) + USE SIGNAL ;
    - rq ( ring_reg QN ) ( spare_i00_ff_ring_clk_0 SI ) + USE SIGNAL ;
    - scan_link_3 ( spare_i00_ff_ring_clk_0 QN ) ( obuf0 A ) + USE SIGNAL ;
    - scan_out[1] ( obuf0 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - spare_i00_hi ( spare_i00_tie_hi H ) + USE SIGNAL ;
    - spare_i00_lo ( spare_i00_tie_lo L ) ( spare_i00_ff_clk_0 D ) ( spare_i00_ff_ring_clk_0 D ) ( spare_i00_g00 A )
      ( spare_i00_g01 A ) ( spare_i00_g01 B ) + USE SIGNAL ;
    - spare_i01_hi ( spare_i01_tie_hi H ) + USE SIGNAL ;
    - spare_i01_lo ( spare_i01_tie_lo L ) ( spare_i01_ff_clk_0 D ) ( spare_i01_g00 A ) ( spare_i01_g01 A )
      ( spare_i01_g01 B ) + USE SIGNAL ;
END NETS
END DESIGN
