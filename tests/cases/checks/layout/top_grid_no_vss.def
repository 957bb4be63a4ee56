VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN canterbury_ifr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 579960 386640 ) ;
VIAS 1 ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 1 ;
    - u_dir ifr_dir + FIXED ( 183072 181440 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 0 + SHAPE STRIPE ( 394428 380384 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 394428 369584 ) via5_6_120_288_1_2_58_322
      NEW M6 288 + SHAPE STRIPE ( 1632 369584 ) ( 578328 369584 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M5 0 + SHAPE STRIPE ( 100000 100000 ) via5_6_120_288_1_2_58_322
      NEW M6 288 + SHAPE STRIPE ( 1632 100000 ) ( 578328 100000 ) ;
END SPECIALNETS
END DESIGN
