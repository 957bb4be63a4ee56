VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ifr_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 171072 187920 ) ;
COMPONENTS 1 ;
    - u_tag1.u_ram fakeram_256x64 + FIXED ( 98160 145896 ) FS ;
END COMPONENTS
END DESIGN
