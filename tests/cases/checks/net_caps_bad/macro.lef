VERSION 5.7 ;
MACRO block_macro
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
END block_macro
END LIBRARY
