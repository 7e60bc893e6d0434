VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO orewa_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 94.392 BY 48.6 ;
END orewa_port
END LIBRARY
