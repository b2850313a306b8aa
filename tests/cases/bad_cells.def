VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - u_logic.sum_r_reg SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_logic._101_ NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_logic._102_ NOR2xp33_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
    - u_logic._103_ INVx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 1620 1350 ) FS ;
    - u_logic.hold3 BUFx4f_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - rebuffer7 BUFx2_ASAP7_75t_SL + PLACED ( 2970 1350 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
END COMPONENTS
END DESIGN
