VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_blocks ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
VIAS 1 ;
    - via5_6_3000_2000_1_3_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 450 420  + ROWCOL 1 3  ;
END VIAS
COMPONENTS 2 ;
    - u_part0 current_part + FIXED ( 2000 2000 ) N ;
    - u_part1 current_part + FIXED ( 30000 2000 ) N ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1500 -20000 ) ( 1500 20000 )
        + FIXED ( 20000 20000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 20000 ) ( 40000 20000 )
      NEW TopMetal1 3000 + SHAPE STRIPE ( 20000 0 ) ( 20000 40000 )
      NEW Metal5 0 + SHAPE STRIPE ( 20000 20000 ) via5_6_3000_2000_1_3_840_840 ;
END SPECIALNETS
END DESIGN
