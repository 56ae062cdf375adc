VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN keepout_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 100000 100000 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 100000 600000 N DO 1145 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 100000 896220 FS DO 1146 BY 1 STEP 480 0 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
