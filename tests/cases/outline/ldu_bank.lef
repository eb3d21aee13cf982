VERSION 5.8 ;
MACRO ldu_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 205.848 BY 135 ;
END ldu_bank
END LIBRARY
