# Cell case of the compact slot: its die of 160.92 x 293.22 um with a memory,
# a tap, a filler and nine standard cells, each limit just passed:
#   hold buffers   one hold buffer, 11.4% of standard-cell area (limit under 10%)
#   vt mix         3 SLVT cells of 9, 33.3% (limit 32%)
# The memory and the physical cells count in neither share.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldpc_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160920 293220 ) ;
COMPONENTS 12 ;
    - u_check_ram.mem_0_0 fakeregfile_64x64 + FIXED ( 15120 1080 ) FN ;
    - u_check.state_r_reg SDFHx1_ASAP7_75t_L + PLACED ( 60480 140400 ) N ;
    - u_check._201_ AO22x1_ASAP7_75t_L + PLACED ( 61830 140400 ) N ;
    - u_check._202_ XOR2xp5_ASAP7_75t_L + PLACED ( 62316 140400 ) N ;
    - u_check._203_ NOR2xp33_ASAP7_75t_L + PLACED ( 62802 140400 ) N ;
    - u_check._204_ INVx1_ASAP7_75t_L + PLACED ( 63018 140400 ) N ;
    - u_check._205_ NAND2xp5_ASAP7_75t_SL + PLACED ( 60480 140670 ) FS ;
    - u_check._206_ INVx1_ASAP7_75t_SL + PLACED ( 60696 140670 ) FS ;
    - rebuffer5 BUFx2_ASAP7_75t_SL + PLACED ( 60858 140670 ) FS ;
    - u_check.hold4 BUFx4f_ASAP7_75t_L + PLACED ( 61128 140670 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 1080 140400 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_L + PLACED ( 63180 140400 ) N ;
END COMPONENTS
END DESIGN
