VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO flow_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 5 ;
END flow_block

END LIBRARY
