VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite

MACRO sg13g2_dfrbpq_1
  CLASS CORE ;
  SIZE 12.96 BY 3.78 ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END sg13g2_dfrbpq_1

MACRO sg13g2_mux2_1
  CLASS CORE ;
  SIZE 4.80 BY 3.78 ;
  PIN A0
    DIRECTION INPUT ;
  END A0
  PIN A1
    DIRECTION INPUT ;
  END A1
  PIN S
    DIRECTION INPUT ;
  END S
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_mux2_1

MACRO sg13g2_xor2_1
  CLASS CORE ;
  SIZE 3.84 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_xor2_1

MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_buf_1

MACRO sg13g2_fill_2
  CLASS CORE ;
  SIZE 0.96 BY 3.78 ;
END sg13g2_fill_2

END LIBRARY
