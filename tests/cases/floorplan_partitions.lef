VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hos_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 114.000 BY 158.000 ;
END hos_bank

MACRO hos_xbar
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 230.000 BY 59.000 ;
END hos_xbar

END LIBRARY
