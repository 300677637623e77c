VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO detector
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 120 BY 120 ;
END detector

END LIBRARY
