VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO topaz_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 5 ;
END topaz_tile

END LIBRARY
