VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fap_top
  FOREIGN fap_top 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 49.85 0 50.15 0.72 ;
    END
  END clk
  PIN res_eol
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 99.28 40.0 100 40.3 ;
    END
  END res_eol
  PIN res_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 99.28 42.52 100 42.82 ;
    END
  END res_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 20 0 24 80 ;
    END
  END VDD
END fap_top

END LIBRARY
