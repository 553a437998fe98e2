VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topaz_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 13100 ) ;
ROW ROW_0 asap7sc7p5t 0 5400 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 5670 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 5940 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 6210 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 6480 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 6750 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 7020 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 7290 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 7560 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 7830 N DO 925 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - u_tile0 topaz_tile + FIXED ( 0 0 ) N ;
    - u_tile1 topaz_tile + FIXED ( 0 8100 ) FS ;
    - u_ahb_slave.ready_q DFFHQNx1_ASAP7_75t_R + PLACED ( 45000 5940 ) FS ;
    - u_ahb_slave.error_q DFFHQNx1_ASAP7_75t_R + PLACED ( 45000 6480 ) FS ;
    - spare_g00_inv0 INVx1_ASAP7_75t_R + SOURCE USER + FIXED ( 540 5400 ) FS ;
    - spare_g00_inv1 INVx1_ASAP7_75t_R + SOURCE USER + FIXED ( 702 5400 ) FS ;
    - spare_g00_buf0 BUFx2_ASAP7_75t_R + SOURCE USER + FIXED ( 864 5400 ) FS ;
    - spare_g00_nand0 NAND2x1_ASAP7_75t_R + SOURCE USER + FIXED ( 1134 5400 ) FS ;
    - spare_g00_nand1 NAND2x1_ASAP7_75t_R + SOURCE USER + FIXED ( 1458 5400 ) FS ;
    - spare_g00_nor0 NOR2x1_ASAP7_75t_R + SOURCE USER + FIXED ( 1782 5400 ) FS ;
    - spare_g00_nor1 NOR2x1_ASAP7_75t_R + SOURCE USER + FIXED ( 2106 5400 ) FS ;
    - spare_g00_ao0 AO21x1_ASAP7_75t_R + SOURCE USER + FIXED ( 2430 5400 ) FS ;
    - spare_g00_oa0 OA21x2_ASAP7_75t_R + SOURCE USER + FIXED ( 2754 5400 ) FS ;
    - spare_g00_xor0 XOR2x1_ASAP7_75t_R + SOURCE USER + FIXED ( 3132 5400 ) FS ;
    - spare_g00_mux0 AO22x1_ASAP7_75t_R + SOURCE USER + FIXED ( 3780 5400 ) FS ;
    - spare_g00_dff0 DFFHQNx1_ASAP7_75t_R + SOURCE USER + FIXED ( 4266 5400 ) FS ;
    - spare_g00_dff1 DFFHQNx1_ASAP7_75t_R + SOURCE USER + FIXED ( 5346 5400 ) FS ;
    - spare_g00_tie0 TIELOx1_ASAP7_75t_R + SOURCE USER + FIXED ( 6426 5400 ) FS ;
END COMPONENTS
PINS 2 ;
    - hready + NET ready + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -18 0 ) ( 18 36 ) + FIXED ( 49950 6500 ) N ;
    - hresp + NET error + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -18 0 ) ( 18 36 ) + FIXED ( 49950 7000 ) N ;
END PINS
NETS 3 ;
    - ready ( u_ahb_slave.ready_q QN ) ( PIN hready ) + USE SIGNAL ;
    - error ( u_ahb_slave.error_q QN ) ( PIN hresp ) + USE SIGNAL ;
    - spare_g00_tie ( spare_g00_tie0 L )
      ( spare_g00_inv0 A ) ( spare_g00_inv1 A ) ( spare_g00_buf0 A ) ( spare_g00_nand0 A ) ( spare_g00_nand0 B ) ( spare_g00_nand1 A )
      ( spare_g00_nand1 B ) ( spare_g00_nor0 A ) ( spare_g00_nor0 B ) ( spare_g00_nor1 A ) ( spare_g00_nor1 B ) ( spare_g00_ao0 A1 )
      ( spare_g00_ao0 A2 ) ( spare_g00_ao0 B ) ( spare_g00_oa0 A1 ) ( spare_g00_oa0 A2 ) ( spare_g00_oa0 B ) ( spare_g00_xor0 A )
      ( spare_g00_xor0 B ) ( spare_g00_mux0 A1 ) ( spare_g00_mux0 A2 ) ( spare_g00_mux0 B1 ) ( spare_g00_mux0 B2 ) ( spare_g00_dff0 CLK )
      ( spare_g00_dff0 D ) ( spare_g00_dff1 CLK ) ( spare_g00_dff1 D ) + USE SIGNAL ;
END NETS
END DESIGN
