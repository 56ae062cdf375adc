VERSION 5.8 ;
MACRO cwd_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1000 BY 1000 ;
END cwd_part

END LIBRARY
