# a tile floorplan that breaks its targets: line buffers 0 and 1 both in R0,
# tout_valid on the south edge, two of the four scan outputs
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topaz_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 172800 118800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3160 BY 1 STEP 54 0 ;
ROW ROW_431 asap7sc7p5t 1080 117450 N DO 3160 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - g_lb[0].u_line.u_ram fakeram_256x128 + FIRM ( 1296 2160 ) N ;
    - g_lb[1].u_line.u_ram fakeram_256x128 + FIRM ( 25920 2160 ) N ;
    - g_lb[2].u_line.u_ram fakeram_256x128 + FIRM ( 130464 2160 ) FN ;
    - g_lb[3].u_line.u_ram fakeram_256x128 + FIRM ( 154656 2160 ) N ;
    - u_prog.u_ram fakeram_256x64 + FIRM ( 78192 2160 ) N ;
    - g_pe[0].u_scratch.u_ram fakeram7_256x32 + FIRM ( 44496 2160 ) FN ;
    - g_pe[1].u_scratch.u_ram fakeram7_256x32 + FIRM ( 120096 2160 ) N ;
    - u_seq.pc_q[0] SDFHx1_ASAP7_75t_R + PLACED ( 80000 60000 ) N ;
    - u_seq.pc_q[1] SDFHx1_ASAP7_75t_R + PLACED ( 81000 60000 ) N ;
    - u_seq.pc_q[2] SDFHx1_ASAP7_75t_R + PLACED ( 82000 60000 ) N ;
    - u_seq.pc_q[3] SDFHx1_ASAP7_75t_R + PLACED ( 83000 60000 ) N ;
END COMPONENTS
PINS 11 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -86400 -144 ) ( 86400 144 ) + FIXED ( 86400 5400 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -86400 -144 ) ( 86400 144 ) + FIXED ( 86400 8100 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -40 ) ( 12 40 ) + PLACED ( 86412 118760 ) N ;
    - tin_valid + NET tin_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -40 ) ( 12 40 ) + PLACED ( 10812 118760 ) N ;
    - tout_valid + NET tout_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -40 ) ( 12 40 ) + PLACED ( 120012 40 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -40 ) ( 12 40 ) + PLACED ( 3012 118760 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -40 ) ( 12 40 ) + PLACED ( 3972 118760 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -40 ) ( 12 40 ) + PLACED ( 4932 118760 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -40 ) ( 12 40 ) + PLACED ( 5892 118760 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -40 ) ( 12 40 ) + PLACED ( 165012 118760 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -40 ) ( 12 40 ) + PLACED ( 165972 118760 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 5400 ) ( 171720 5400 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 8100 ) ( 171720 8100 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
