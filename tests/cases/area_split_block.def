VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN area_split_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 15120 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - u_out.data$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 33600 3780 ) N ;
    - u_line.tap\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_line.tap\[1\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 2400 0 ) N ;
    - u_line.tap\[2\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 4800 0 ) N ;
    - u_count.value\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 7200 0 ) N ;
    - u_count.value\[1\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 9600 0 ) N ;
    - u_sum.mixed$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 12000 0 ) N ;
    - _10_ sg13g2_xor2_1 + PLACED ( 14400 0 ) N ;
    - _11_ sg13g2_xor2_1 + PLACED ( 16800 0 ) N ;
    - _12_ sg13g2_buf_1 + PLACED ( 19200 0 ) N ;
    - _13_ sg13g2_xor2_1 + PLACED ( 21600 0 ) N ;
    - _14_ sg13g2_mux2_1 + PLACED ( 24000 0 ) N ;
    - rebuffer1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 26400 0 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 28800 0 ) N ;
END COMPONENTS
PINS 5 ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 17 ;
    - din ( PIN din ) ( u_line.tap\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( * 300 ) ;
    - tap0 ( u_line.tap\[0\]$_DFF_P_ Q ) ( u_line.tap\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( * 300 ) ;
    - tap1 ( u_line.tap\[1\]$_DFF_P_ Q ) ( _12_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( * 300 ) ;
    - tap1_buffered ( _12_ X ) ( u_line.tap\[2\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( * 300 ) ;
    - tap2 ( u_line.tap\[2\]$_DFF_P_ Q ) ( _13_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( * 300 ) ;
    - count0 ( u_count.value\[0\]$_DFF_P_ Q ) ( _10_ A ) ( _11_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( * 300 ) ;
    - count1 ( u_count.value\[1\]$_DFF_P_ Q ) ( _11_ B ) ( _14_ A0 ) ( _13_ B ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( * 300 ) ;
    - next0 ( _10_ X ) ( u_count.value\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( * 300 ) ;
    - next1 ( _11_ X ) ( _14_ A1 ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( * 300 ) ;
    - hold1 ( _14_ X ) ( u_count.value\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( * 300 ) ;
    - mixed ( _13_ X ) ( rebuffer1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( * 300 ) ;
    - mixed_buffered ( rebuffer1 X ) ( u_sum.mixed$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( * 300 ) ;
    - mixed_q ( u_sum.mixed$_DFF_P_ Q ) ( u_out.data$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( * 300 ) ;
    - dout ( u_out.data$_DFF_P_ Q ) ( PIN dout ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( * 300 ) ;
    - one ( PIN enable ) ( _10_ B ) ( _14_ S ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( * 300 ) ;
    - clk ( PIN clk ) ( u_line.tap\[0\]$_DFF_P_ CLK ) ( u_line.tap\[1\]$_DFF_P_ CLK ) ( u_line.tap\[2\]$_DFF_P_ CLK ) ( u_count.value\[0\]$_DFF_P_ CLK ) ( u_count.value\[1\]$_DFF_P_ CLK ) ( u_sum.mixed$_DFF_P_ CLK ) ( u_out.data$_DFF_P_ CLK ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( * 300 ) ;
    - rst_n ( PIN rst_n ) ( u_line.tap\[0\]$_DFF_P_ RESET_B ) ( u_line.tap\[1\]$_DFF_P_ RESET_B ) ( u_line.tap\[2\]$_DFF_P_ RESET_B ) ( u_count.value\[0\]$_DFF_P_ RESET_B ) ( u_count.value\[1\]$_DFF_P_ RESET_B ) ( u_sum.mixed$_DFF_P_ RESET_B ) ( u_out.data$_DFF_P_ RESET_B ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( * 300 ) ;
END NETS
END DESIGN
