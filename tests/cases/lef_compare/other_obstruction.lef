VERSION 5.8 ;
MACRO link_sync
  CLASS BLOCK ;
  SIZE 136.08 BY 190.62 ;
  PIN east_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  135.996 15.12 136.08 15.144 ;
    END
  END east_valid[0]
  PIN cfg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.24 190.536 108.264 190.62 ;
    END
  END cfg_ack
  OBS
    LAYER M2 ;
      RECT 1 1 100 100 ;
  END
END link_sync
END LIBRARY
