VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO vsc_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 50 ;
  SYMMETRY X Y ;
END vsc_lane

END LIBRARY
