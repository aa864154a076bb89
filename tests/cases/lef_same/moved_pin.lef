VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 8 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.096 0.200 1.120 ;
    END
  END a
  OBS
    LAYER M1 ;
      RECT 0 0 10 8 ;
    LAYER M4 ;
      RECT 0.3 0 10 8 ;
  END
END blk
END LIBRARY
