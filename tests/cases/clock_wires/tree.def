VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 4 ;
    - root BUFx24_ASAP7_75t_L + PLACED ( 20000 20000 ) N ;
    - branch BUFx12f_ASAP7_75t_L + PLACED ( 10000 20000 ) N ;
    - first DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 10000 ) N ;
    - second DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 30000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_test + NET clk_test + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 20000 40000 ) S ;
END PINS
NETS 3 ;
    - clk_test ( PIN clk_test ) ( root A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M6 ( 20000 40000 ) ( * 20000 )
      NEW M5 ( 20000 20000 ) VIA56 ;
    - trunk ( root Y ) ( branch A ) + USE CLOCK
      + ROUTED M7 ( 20000 20000 ) ( 10000 * )
      NEW M2 ( 10000 20000 ) ( 10050 * )
      NEW M1 ( 10000 20000 ) VIA12 ;
    - leaf ( branch Y ) ( first CLK ) ( second CLK ) + USE CLOCK
      + ROUTED M3 ( 5000 10000 ) ( * 30000 )
      NEW M2 ( 5000 20000 ) ( 10000 * ) ;
END NETS
END DESIGN
