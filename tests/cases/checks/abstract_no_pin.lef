VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
  OBS
    LAYER M4 ;
      RECT 1 1 19 9 ;
    LAYER M6 ;
      RECT 0 0 20 10 ;
  END
END block
END LIBRARY
