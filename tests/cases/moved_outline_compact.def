# The compact slot's shape (height/width 1.8221, as flow/outline_compact.json's
# 160.92 x 293.22 um) at 162.708 x 296.478 um, 1.1% larger: bad_floorplan_compact.def
# with its die changed. The outline check must fail on the size alone.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldpc_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 162708 296478 ) ;
ROW ROW_0 asap7sc7p5t 1620 1080 FS DO 2940 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1620 1350 N DO 2940 BY 1 STEP 54 0 ;
ROW ROW_1077 asap7sc7p5t 1620 291870 N DO 2940 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_macro fakeregfile_64x64 + FIXED ( 16200 1080 ) W + HALO 0 500 500 500 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 60000 140000 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 70000 140000 ) N ;
    - plain DFFHQNx1_ASAP7_75t_L + PLACED ( 80000 140000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 582 117084 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 161418 138876 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 161418 250020 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1620 1080 ) ( 160380 1080 ) ;
END SPECIALNETS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - chain ( first QN ) ( second SI ) + USE SIGNAL
      + ROUTED M8 ( 60500 140000 ) ( 70000 * ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN ) + USE SIGNAL ;
END NETS
END DESIGN
