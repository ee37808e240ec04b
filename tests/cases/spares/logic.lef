VERSION 5.8 ;
BUSBITCHARS "[]" ;

PROPERTYDEFINITIONS
  MACRO width INTEGER ;
END PROPERTYDEFINITIONS

# one wide cell stands for the rest of the logic, so that the spares come to about 2%
MACRO BULK_LOGIC
  CLASS CORE ;
  SIZE 20.0 BY 2.7 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
END BULK_LOGIC

MACRO fakeram7_256x32
  PROPERTY width 32 ;
  SIZE 8.360 BY 42.000 ;
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
END fakeram7_256x32

END LIBRARY
