VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO current_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 6 BY 6 ;
  SYMMETRY X Y ;
END current_part

END LIBRARY
