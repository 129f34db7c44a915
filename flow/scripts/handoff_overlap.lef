# The layer of the L outline's OVERLAP rectangles in wrp.lef
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

LAYER OVERLAP
  TYPE OVERLAP ;
END OVERLAP

END LIBRARY
