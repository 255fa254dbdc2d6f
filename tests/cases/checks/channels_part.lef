VERSION 5.8 ;
MACRO enc_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 130 ;
END enc_part
END LIBRARY
