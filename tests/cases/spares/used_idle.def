VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN link_sync ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56000 48000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 778 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 778 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 778 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 778 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 778 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 778 BY 1 STEP 54 0 ;
TRACKS X 9 DO 1555 STEP 36 LAYER M2 ;
VIAS 1 ;
    - VIA12
      + RECT M1 ( -9 -9 ) ( 9 9 )
      + RECT M2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 21 ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 1296 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - east_port.data$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 34992 1080 ) N ;
    - east_port.flag$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 34992 1350 ) FS ;
    - lane_a0_write.word\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5022 1080 ) N ;
    - lane_a0_write.word\[4\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5022 1350 ) FS ;
    - logic_bulk BULK_LOGIC + SOURCE TIMING + PLACED ( 12960 2160 ) N ;
    - schedule_bank fakeram7_256x32 + FIXED ( 45000 3000 ) N + HALO 2000 2000 2000 2000 ;
    - spare_east_port_0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 30078 1890 ) FS ;
    - spare_east_port_0_inv_0 INVx1_ASAP7_75t_R + PLACED ( 29484 1890 ) FS ;
    - spare_east_port_0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 29700 1890 ) FS ;
    - spare_east_port_0_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 29484 1620 ) N ;
    - spare_east_port_0_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 29700 1620 ) N ;
    - spare_lane_a0_write_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 10098 1890 ) FS ;
    - spare_lane_a0_write_inv_0 INVx1_ASAP7_75t_R + PLACED ( 9504 1890 ) FS ;
    - spare_lane_a0_write_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 9720 1890 ) FS ;
    - spare_lane_a0_write_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 9504 1620 ) N ;
    - spare_lane_a0_write_tie_1 TIELOx1_ASAP7_75t_R + FIXED ( 9720 1620 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 6102 1080 ) N ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 6264 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 0 1215 ) N ;
    - scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 0 1485 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 43092 1350 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 43092 1080 ) ;
END SPECIALNETS
NETS 11 ;
    - clk_core ( PIN clk_core ) ( lane_a0_write.word\[3\]$_DFF_P_ CLK ) ( lane_a0_write.word\[4\]$_DFF_P_ CLK ) ( east_port.data$_DFF_P_ CLK )
      ( east_port.flag$_SDFF_PP0_ CLK ) ( spare_east_port_0_flop_0 CLK ) + USE CLOCK
      + ROUTED M2 ( 5100 1215 ) ( 35100 * )
      NEW M1 ( 5100 1215 ) VIA12 ;
    - flag_next ( u_nand Y ) ( east_port.flag$_SDFF_PP0_ D ) + USE SIGNAL
      + ROUTED M2 ( 6400 1150 ) RECT ( -9 -9 9 9 )
      NEW M2 ( 6400 1150 ) ( 35200 * ) ;
    - scan_enable ( PIN scan_enable ) ( east_port.flag$_SDFF_PP0_ SE ) + USE SIGNAL ;
    - word_3 ( lane_a0_write.word\[3\]$_DFF_P_ QN ) ( u_inv A ) ( lane_a0_write.word\[4\]$_DFF_P_ D ) ( spare_east_port_0_inv_0 A ) + USE SIGNAL ;
    - word_next ( u_inv Y ) ( u_nand A ) ( lane_a0_write.word\[3\]$_DFF_P_ D ) ( spare_east_port_0_nand2_0 B ) + USE SIGNAL ;
    - fix_word_3_n ( spare_east_port_0_inv_0 Y ) ( spare_east_port_0_nand2_0 A ) + USE SIGNAL
      + ROUTED M2 ( 29600 2025 ) ( 29800 * ) ;
    - fix_state ( spare_east_port_0_flop_0 QN ) ( east_port.data$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 31000 2025 ) ( 35100 * ) ;
    - spare_east_port_0_low_0 ( spare_east_port_0_tie_0 L ) + USE SIGNAL
      + ROUTED M1 ( 29565 1755 ) ( * 2025 ) ;
    - spare_east_port_0_low_1 ( spare_east_port_0_tie_1 L ) ( spare_east_port_0_flop_0 SE ) ( spare_east_port_0_flop_0 SI ) + USE SIGNAL
      + ROUTED M1 ( 29781 1755 ) ( * 2025 ) ;
    - spare_lane_a0_write_low_0 ( spare_lane_a0_write_tie_0 L ) ( spare_lane_a0_write_inv_0 A ) ( spare_lane_a0_write_nand2_0 A ) ( spare_lane_a0_write_nand2_0 B ) ( spare_lane_a0_write_flop_0 CLK ) + USE SIGNAL
      + ROUTED M1 ( 9585 1755 ) ( * 2025 )
      NEW M2 ( 9585 2025 ) ( 10800 * ) ;
    - spare_lane_a0_write_low_1 ( spare_lane_a0_write_tie_1 L ) ( spare_lane_a0_write_flop_0 D ) ( spare_lane_a0_write_flop_0 SE ) ( spare_lane_a0_write_flop_0 SI ) + USE SIGNAL
      + ROUTED M1 ( 9801 1755 ) ( * 2025 ) ;
END NETS
END DESIGN
