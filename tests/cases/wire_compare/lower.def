VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - VIA45_big + RECT M4 ( -100 -100 ) ( 100 100 ) + RECT V4 ( -20 -20 ) ( 20 20 ) + RECT M5 ( -100 -100 ) ( 100 100 ) ;
END VIAS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 200 ( 0 500 ) ( 10000 500 ) ;
END SPECIALNETS
NETS 2 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 2000 1000 ) VIA23
      NEW M3 ( 2000 1000 ) ( 2000 3500 ) ;
    - b ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M4 ( 5000 5000 ) ( 6000 5000 ) VIA45_big
      NEW M5 ( 6000 5000 ) ( 6000 8000 ) ;
END NETS
END DESIGN
