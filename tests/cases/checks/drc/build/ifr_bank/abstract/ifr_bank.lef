VERSION 5.8 ;
MACRO ifr_bank
  CLASS BLOCK ;
  SIZE 171.072 BY 187.920 ;
END ifr_bank
END LIBRARY
