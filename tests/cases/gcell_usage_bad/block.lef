VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO small_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 36 BY 21.6 ;
  PIN out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 12.86 21.4 13.06 21.6 ;
    END
  END out
  OBS
    LAYER Metal2 ;
      RECT 0 0 36 21.6 ;
    LAYER Metal3 ;
      RECT 0 0 36 21.6 ;
    LAYER Metal4 ;
      RECT 0 0 36 20 ;
  END
END small_block

END LIBRARY
