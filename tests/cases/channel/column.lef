# ============================================================================
# column.lef   Slice abstract for the channel check cases
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MANUFACTURINGGRID 0.001 ;

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
END M1

MACRO dcr_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 150 BY 97 ;
  OBS
    LAYER M1 ;
      RECT 0 0 150 97 ;
  END
END dcr_slice

END LIBRARY
