# Outline of the slice for the channel bad case
VERSION 5.8 ;
MACRO oct_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 67 ;
END oct_slice
END LIBRARY
