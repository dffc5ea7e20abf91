VERSION 5.8 ;
MACRO case_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60 BY 20 ;
END case_tile
END LIBRARY
