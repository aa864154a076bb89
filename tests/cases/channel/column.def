# ============================================================================
# column.def   Slice column with plain 10 um channels
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN column ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 152000 400000 ) ;
COMPONENTS 3 ;
  - u_slice0 dcr_slice + FIXED ( 1000 300000 ) N ;
  - u_slice1 dcr_slice + FIXED ( 1000 193000 ) N ;
  - u_slice2 dcr_slice + FIXED ( 1000 86000 ) N ;
END COMPONENTS
END DESIGN
