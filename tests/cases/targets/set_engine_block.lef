VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO set_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 50 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END core_clk
END set_engine

END LIBRARY
