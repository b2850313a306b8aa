# Floorplan case of the compact slot (flow/outline_compact.json, 160.92 x 293.22 um),
# read with bad_floorplan_compact.json and bad_config_compact.mk. Its faults, by check:
#   outline          the slot's size, moved 0.54 um east of the origin with its pins
#   utilization      0.670 of the core (the slot takes 0.600 to 0.665)
#   memories         one placed of 22; it is neither a channel nor a check-state pair
#   halos            the memory's halo is 0.5 um on three sides and none on the west
#   keep-outs        no soft blockage
#   orientation      the memory turned on its side (W)
#   pin sides        out_valid on the east edge, north of the middle
#   frozen pins      4 pins of the outline's 137, each off its place by the move
#   routing layers   signals up to M9 (bad_config_compact.mk)
#   power-only       the chain's net routed on M8, the supplies not on M8 and M9
#   scan flops       one plain flop
#   scan chains      one chain of two flops, seven without ports
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldpc_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 540 0 ) ( 161460 293220 ) ;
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
