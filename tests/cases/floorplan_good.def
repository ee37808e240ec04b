VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 137160 192024 ) ;
VIAS 1 ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + FIXED ( 60000 100000 ) N ;
    - rxa_word[0] + NET rxa_word[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 12000 ) N ;
    - cfg_ack + NET cfg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 70000 192024 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 60000 0 ) ( * 192024 )
      NEW M8 1600 + SHAPE STRIPE ( 0 100000 ) ( 137160 * ) VIA89 ;
END SPECIALNETS
NETS 3 ;
    - rxa_word[0] ( PIN rxa_word[0] ) ( input0 A ) + USE SIGNAL
      + ROUTED M4 ( 0 12000 ) ( 2000 * ) VIA34
      NEW M3 ( 2000 12000 ) ( * 12200 ) VIA23
      NEW M2 ( 2000 12200 ) ( 2100 * )
      NEW M1 ( 2100 12200 ) VIA12 ;
    - cfg_ack ( PIN cfg_ack ) ( output5 Y ) + USE SIGNAL
      + ROUTED M5 ( 70000 192024 ) ( * 150000 ) VIA56
      NEW M6 ( 70000 150000 ) ( 90000 * ) VIA67
      NEW M7 ( 90000 150000 ) ( * 140000 ) MASK 1
      NEW M6 ( 90000 140000 ) via5_6_120_288_1_2_58_322
      NEW M2 ( 90000 140000 ) RECT ( -41 -9 -5 9 ) ;
    - clknet_0_clk_core ( clkbuf_0_clk_core Y ) ( clkbuf_1_0_clk_core A ) + USE CLOCK
      + ROUTED M5 ( 40000 90000 ) ( 60000 * ) VIA56
      NEW M6 ( 60000 90000 ) ( * 110000 ) ;
END NETS
END DESIGN
