VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topaz_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 20 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) FS ;
    - slvt_0 BUFx2_ASAP7_75t_SL + PLACED ( 324 0 ) FS ;
    - buffer_0 BUFx4_ASAP7_75t_R + PLACED ( 594 0 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 864 0 ) FS ;
    - FILLER_1 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 918 0 ) FS ;
    - slvt_1 BUFx2_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
    - slvt_2 INVx1_ASAP7_75t_SL + FIXED ( 270 270 ) N ;
    - eco_0 BUFx2_ASAP7_75t_R + PLACED ( 108 0 ) FS ;
    - buffer_1 BUFx2_ASAP7_75t_R
      + PLACED ( 486 270 ) N ;
    - FILLER_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 756 270 ) N ;
END COMPONENTS
END DESIGN
