# Outline of the partition alone, for the channel check's test layouts
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mrt_subtree
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 90.72 BY 194.4 ;
END mrt_subtree

END LIBRARY
