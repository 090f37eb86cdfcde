VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO trg_cluster
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 223.884 BY 179.82 ;
END trg_cluster

MACRO trg_dispatch
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 122.742 BY 360.72 ;
END trg_dispatch

END LIBRARY
