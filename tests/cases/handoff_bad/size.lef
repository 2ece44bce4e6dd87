VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ulc_pol
  FOREIGN ulc_pol 0 0 ;
  CLASS BLOCK ;
  SIZE 100.000 BY 100.000 ;
END ulc_pol

END LIBRARY
