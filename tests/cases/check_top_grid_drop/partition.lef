VERSION 5.8 ;
MACRO trg_cluster
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
END trg_cluster
END LIBRARY
