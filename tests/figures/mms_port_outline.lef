VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mms_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 59.994 BY 235.98 ;
  SYMMETRY X Y ;
END mms_port

END LIBRARY
