VERSION 5.8 ;
DESIGN cwd_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 2050 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 988200 FS DO 2050 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_cancel\[0\].u_wgt.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 290000 7560 ) FS ;
    - u_cancel\[1\].u_wgt.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 290000 855000 ) N ;
    - u_hist.u_mem RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 7680 450000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
