VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 16 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.988 15.916 10.012 16 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.988 0.084 6.012 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.916 5.988 20 6.012 ;
    END
  END data_out
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.988 0 8.012 0.084 ;
    END
  END enable
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 4.6 0 5.4 16 ;
        RECT 14.6 0 15.4 16 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 9.6 0 10.4 16 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 20 16 ;
    LAYER M2 ;
      RECT 0 0 20 16 ;
    LAYER M3 ;
      RECT 0 0 20 16 ;
    LAYER M4 ;
      RECT 0 0 20 16 ;
    LAYER M5 ;
      RECT 0 0 20 16 ;
  END
END block

END LIBRARY
