VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topaz_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 84000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 7020 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 7290 N DO 1500 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_tile0 topaz_tile + FIXED ( 1000 1000 ) N ;
    - u_tile1 topaz_tile + FIXED ( 22000 1000 ) N ;
    - u_tile2 topaz_tile + FIXED ( 52000 1000 ) N ;
    - u_tile3 topaz_tile + FIXED ( 1000 9000 ) FS ;
    - u_tile4 topaz_tile + FIXED ( 22000 9000 ) FS ;
    - u_tile5 topaz_tile + FIXED ( 52000 9000 ) FS ;
    - hold2 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 7020 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1296 7020 ) FS ;
END COMPONENTS
END DESIGN
