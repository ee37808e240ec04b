VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_mix ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 14000 ) ;
COMPONENTS 14 ;
    - u_lane0/ram fakeregfile_128x64 + FIXED ( 1000 1000 ) MY ;
    - u_crossbar/slot_reg\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 2000 ) N ;
    - u_crossbar/slot_reg\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 2270 ) FS ;
    - u_crossbar/_1021_ AO22x1_ASAP7_75t_SL + PLACED ( 2500 2000 ) N ;
    - u_crossbar/_1022_ AO22x1_ASAP7_75t_SL + PLACED ( 2500 2270 ) FS ;
    - u_barrier/_0410_ NAND2x1_ASAP7_75t_SL + PLACED ( 3000 2000 ) N ;
    - hold1207 BUFx2_ASAP7_75t_R + PLACED ( 3500 2000 ) N ;
    - rebuffer33 BUFx2_ASAP7_75t_R + PLACED ( 3500 2270 ) FS ;
    - input12 BUFx2_ASAP7_75t_R + PLACED ( 0 2000 ) N ;
    - clkbuf_2_1_0_clk_core BUFx12f_ASAP7_75t_L + PLACED ( 4000 2000 ) N ;
    - u_reset/hold1_n_reg$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 2270 ) FS ;
    - TAP_101 TAPCELL_ASAP7_75t_R + FIXED ( 540 2000 ) N ;
    - FILLER_0_12 FILLERxp5_ASAP7_75t_R + PLACED ( 600 2000 ) N ;
    - FILLER_0_13 DECAPx2_ASAP7_75t_R + PLACED ( 660 2000 ) N ;
END COMPONENTS
END DESIGN
