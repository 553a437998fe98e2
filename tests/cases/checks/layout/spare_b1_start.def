VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topaz_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - u_source BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
    - u_sink INVx1_ASAP7_75t_R + PLACED ( 540 0 ) FS ;
    - u_reg SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) FS ;
    - u_load INVx1_ASAP7_75t_R + PLACED ( 3240 0 ) FS ;
    - spare_g00_inv0 INVx1_ASAP7_75t_R + SOURCE USER + FIXED ( 540 270 ) N ;
    - spare_g00_inv1 INVx1_ASAP7_75t_R + SOURCE USER + FIXED ( 702 270 ) N ;
    - spare_g00_buf0 BUFx2_ASAP7_75t_R + SOURCE USER + FIXED ( 864 270 ) N ;
    - spare_g00_nand0 NAND2x1_ASAP7_75t_R + SOURCE USER + FIXED ( 1134 270 ) N ;
    - spare_g00_nand1 NAND2x1_ASAP7_75t_R + SOURCE USER + FIXED ( 1458 270 ) N ;
    - spare_g00_nor0 NOR2x1_ASAP7_75t_R + SOURCE USER + FIXED ( 1782 270 ) N ;
    - spare_g00_nor1 NOR2x1_ASAP7_75t_R + SOURCE USER + FIXED ( 2106 270 ) N ;
    - spare_g00_ao0 AO21x1_ASAP7_75t_R + SOURCE USER + FIXED ( 2430 270 ) N ;
    - spare_g00_oa0 OA21x2_ASAP7_75t_R + SOURCE USER + FIXED ( 2754 270 ) N ;
    - spare_g00_xor0 XOR2x1_ASAP7_75t_R + SOURCE USER + FIXED ( 3132 270 ) N ;
    - spare_g00_mux0 AO22x1_ASAP7_75t_R + SOURCE USER + FIXED ( 3780 270 ) N ;
    - spare_g00_dff0 DFFHQNx1_ASAP7_75t_R + SOURCE USER + FIXED ( 4266 270 ) N ;
    - spare_g00_dff1 DFFHQNx1_ASAP7_75t_R + SOURCE USER + FIXED ( 5346 270 ) N ;
    - spare_g00_tie0 TIELOx1_ASAP7_75t_R + SOURCE USER + FIXED ( 6426 270 ) N ;
END COMPONENTS
PINS 6 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -18 0 ) ( 18 36 ) + FIXED ( 0 400 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -18 0 ) ( 18 36 ) + FIXED ( 10800 400 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M3 ( -18 0 ) ( 18 36 ) + FIXED ( 0 600 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -18 0 ) ( 18 36 ) + FIXED ( 0 800 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -18 0 ) ( 18 36 ) + FIXED ( 0 1000 ) N ;
    - scan_out + NET reg_qn + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -18 0 ) ( 18 36 ) + FIXED ( 10800 800 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD + USE POWER ;
    - VSS + USE GROUND ;
END SPECIALNETS
NETS 9 ;
    - in ( PIN in ) ( u_source A ) + USE SIGNAL ;
    - data ( u_source Y ) ( u_sink A ) ( u_reg D ) + USE SIGNAL ;
    - out ( u_sink Y ) ( PIN out ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_reg CLK ) + USE CLOCK ;
    - scan_in ( PIN scan_in ) ( u_reg SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_reg SE ) + USE SIGNAL ;
    - reg_qn ( u_reg QN ) ( PIN scan_out ) ( u_load A ) + USE SIGNAL ;
    - load_y ( u_load Y ) + USE SIGNAL ;
    - spare_g00_tie ( spare_g00_tie0 L )
      ( spare_g00_inv0 A ) ( spare_g00_inv1 A ) ( spare_g00_buf0 A ) ( spare_g00_nand0 A ) ( spare_g00_nand0 B ) ( spare_g00_nand1 A )
      ( spare_g00_nand1 B ) ( spare_g00_nor0 A ) ( spare_g00_nor0 B ) ( spare_g00_nor1 A ) ( spare_g00_nor1 B ) ( spare_g00_ao0 A1 )
      ( spare_g00_ao0 A2 ) ( spare_g00_ao0 B ) ( spare_g00_oa0 A1 ) ( spare_g00_oa0 A2 ) ( spare_g00_oa0 B ) ( spare_g00_xor0 A )
      ( spare_g00_xor0 B ) ( spare_g00_mux0 A1 ) ( spare_g00_mux0 A2 ) ( spare_g00_mux0 B1 ) ( spare_g00_mux0 B2 ) ( spare_g00_dff0 CLK )
      ( spare_g00_dff0 D ) ( spare_g00_dff1 CLK ) ( spare_g00_dff1 D ) + USE SIGNAL ;
END NETS
END DESIGN
