VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny
  FOREIGN tiny 0 0 ;
  CLASS BLOCK ;
  SIZE 30 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4.2 1 5.8 19 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  19.2 1 20.8 9 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  0 4.988 0.084 5.012 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.988 0 3.012 0.084 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 14.988 10 15.012 ;
    END
  END data_out
  OBS
    LAYER nwell ;
     RECT  0 0 30 20 ;
    LAYER M1 ;
     RECT  0 0 30 20 ;
    LAYER M2 ;
     RECT  0 0 30 20 ;
    LAYER M3 ;
     RECT  0 0 30 20 ;
    LAYER M4 ;
     RECT  0 0 30 20 ;
    LAYER M5 ;
     RECT  0 0 30 20 ;
    LAYER M6 ;
     RECT  0 0 30 20 ;
    LAYER M7 ;
     RECT  0 0 30 20 ;
    LAYER M8 ;
     RECT  0 0 30 20 ;
    LAYER M9 ;
     RECT  0 0 30 20 ;
    LAYER Pad ;
     RECT  0 0 30 20 ;
  END
END tiny

END LIBRARY
