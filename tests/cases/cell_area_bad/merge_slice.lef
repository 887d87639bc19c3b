VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO merge_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 150 BY 60 ;
END merge_slice

END LIBRARY
