VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN canterbury_ifr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 579960 386640 ) ;
COMPONENTS 1 ;
    - u_bank1 ifr_bank + FIXED ( 408888 0 ) FN ;
END COMPONENTS
END DESIGN
