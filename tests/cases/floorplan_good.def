VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cwd_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3111000 3013000 ) ;
ROW ROW_0 CoreSite 355200 355320 N DO 5000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 355200 2653560 FS DO 5000 BY 1 STEP 480 0 ;
VIAS 1 ;
    - via4_5_test + VIARULE via4Array + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5 + CUTSPACING 290 290 + ENCLOSURE 50 50 50 50 + ROWCOL 1 1 ;
END VIAS
COMPONENTS 9 ;
    - u_part0 cwd_part + PLACED ( 355200 1657340 ) N ;
    - u_part1 cwd_part + PLACED ( 1395520 1657340 ) N ;
    - u_part2 cwd_part + PLACED ( 355200 355320 ) FS ;
    - u_part3 cwd_part + PLACED ( 1395520 355320 ) FS ;
    - u_capture.u_mem.u_mem RM_IHPSG13_1P_512x32_c2_bm_bist + PLACED ( 600000 1357000 ) FS ;
    - u_dec8.u_hist_i.u_mem RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 1500000 1357000 ) FS ;
    - u_dec8.u_hist_q.u_mem RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 2000000 1357000 ) FS ;
    - u_out.beat_reg sg13g2_sdfrbpq_1 + PLACED ( 2500000 1700000 ) N ;
    - u_ring.frame_reg sg13g2_sdfrbpq_1 + PLACED ( 2400000 2000000 ) N ;
END COMPONENTS
PINS 41 ;
    - link_rst_n + NET link_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 700000 ) N ;
    - link_data[0] + NET link_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 780000 ) N ;
    - link_data[1] + NET link_data[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 860000 ) N ;
    - link_data[2] + NET link_data[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 940000 ) N ;
    - link_data[3] + NET link_data[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1020000 ) N ;
    - link_data[4] + NET link_data[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1100000 ) N ;
    - link_data[5] + NET link_data[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1180000 ) N ;
    - link_data[6] + NET link_data[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1260000 ) N ;
    - link_data[7] + NET link_data[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1340000 ) N ;
    - link_data[8] + NET link_data[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1420000 ) N ;
    - link_data[9] + NET link_data[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1500000 ) N ;
    - link_data[10] + NET link_data[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1580000 ) N ;
    - link_data[11] + NET link_data[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1660000 ) N ;
    - link_data[12] + NET link_data[12] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1740000 ) N ;
    - link_data[13] + NET link_data[13] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1820000 ) N ;
    - link_clk + NET link_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1900000 ) N ;
    - link_frame + NET link_frame + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1980000 ) N ;
    - out_clk + NET out_clk + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3006000 700000 ) N ;
    - out_frame + NET out_frame + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3006000 780000 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3006000 860000 ) N ;
    - out_data[1] + NET out_data[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3006000 940000 ) N ;
    - out_data[2] + NET out_data[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3006000 1020000 ) N ;
    - out_data[3] + NET out_data[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3006000 1100000 ) N ;
    - out_data[4] + NET out_data[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3006000 1180000 ) N ;
    - out_data[5] + NET out_data[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3006000 1260000 ) N ;
    - out_data[6] + NET out_data[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3006000 1340000 ) N ;
    - out_data[7] + NET out_data[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3006000 1420000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 700000 2908000 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 780000 2908000 ) N ;
    - ring_frame_in + NET ring_frame_in + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 860000 2908000 ) N ;
    - ring_data_in + NET ring_data_in + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 940000 2908000 ) N ;
    - ring_frame_out + NET ring_frame_out + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1020000 2908000 ) N ;
    - ring_data_out + NET ring_data_out + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1100000 2908000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 700000 105000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 780000 105000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 860000 105000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 940000 105000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1546500 ) N + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3006000 1546500 ) N + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1595500 2908000 ) N + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1595500 105000 ) N + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2400000 105000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1466500 ) N + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3006000 1466500 ) N + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1515500 2908000 ) N + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1515500 105000 ) N + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2320000 105000 ) N ;
    - IOVDD + NET IOVDD + SPECIAL + DIRECTION INPUT + USE POWER + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 2600000 ) N + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3006000 2600000 ) N + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2600000 2908000 ) N + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2600000 105000 ) N ;
    - IOVSS + NET IOVSS + SPECIAL + DIRECTION INPUT + USE GROUND + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 2680000 ) N + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3006000 2680000 ) N + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2680000 2908000 ) N + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2680000 105000 ) N ;
END PINS
BLOCKAGES 6 ;
    - LAYER Metal1 RECT ( 2505200 2407340 ) ( 2755200 2657340 ) ;
    - LAYER Metal2 RECT ( 2505200 2407340 ) ( 2755200 2657340 ) ;
    - LAYER Metal3 RECT ( 2505200 2407340 ) ( 2755200 2657340 ) ;
    - LAYER Metal4 RECT ( 2505200 2407340 ) ( 2755200 2657340 ) ;
    - LAYER Metal5 RECT ( 2505200 2407340 ) ( 2755200 2657340 ) ;
    - PLACEMENT RECT ( 2505200 2407340 ) ( 2755200 2657340 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER
      + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 2450000 355320 ) ( 2450000 2657340 )
      NEW Metal5 2000 + SHAPE STRIPE ( 1009520 1528800 ) ( 1012430 1528800 )
      NEW Metal4 0 + SHAPE STRIPE ( 1010975 1528800 ) via4_5_test
      NEW Metal5 2000 + SHAPE STRIPE ( 1009520 1430100 ) ( 1012430 1430100 )
      NEW Metal4 0 + SHAPE STRIPE ( 1010975 1430100 ) via4_5_test
      NEW Metal5 2000 + SHAPE STRIPE ( 1909520 1456560 ) ( 1912430 1456560 )
      NEW Metal4 0 + SHAPE STRIPE ( 1910975 1456560 ) via4_5_test
      NEW Metal5 2000 + SHAPE STRIPE ( 1909520 1393560 ) ( 1912430 1393560 )
      NEW Metal4 0 + SHAPE STRIPE ( 1910975 1393560 ) via4_5_test
      NEW Metal5 2000 + SHAPE STRIPE ( 2409520 1456560 ) ( 2412430 1456560 )
      NEW Metal4 0 + SHAPE STRIPE ( 2410975 1456560 ) via4_5_test
      NEW Metal5 2000 + SHAPE STRIPE ( 2409520 1393560 ) ( 2412430 1393560 )
      NEW Metal4 0 + SHAPE STRIPE ( 2410975 1393560 ) via4_5_test
      NEW TopMetal2 10000 + SHAPE STRIPE ( 355200 1500000 ) ( 2755200 1500000 ) ;
    - VSS ( * VSS ) ( * VSS! ) + USE GROUND
      + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 2470000 355320 ) ( 2470000 2657340 )
      NEW Metal5 2000 + SHAPE STRIPE ( 1003900 1452780 ) ( 1006810 1452780 )
      NEW Metal4 0 + SHAPE STRIPE ( 1005355 1452780 ) via4_5_test
      NEW Metal5 2000 + SHAPE STRIPE ( 1903900 1416240 ) ( 1906810 1416240 )
      NEW Metal4 0 + SHAPE STRIPE ( 1905355 1416240 ) via4_5_test
      NEW Metal5 2000 + SHAPE STRIPE ( 2403900 1416240 ) ( 2406810 1416240 )
      NEW Metal4 0 + SHAPE STRIPE ( 2405355 1416240 ) via4_5_test ;
END SPECIALNETS
END DESIGN
