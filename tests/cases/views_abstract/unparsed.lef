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
  # The die is the polygon (0 0) (0 20) (10 20) (10 10) (30 10) (30 0).
  # SIZE is its bounding box, and the notch is left free of obstructions on every layer.
  OBS
    LAYER M1 ;
      RECT 0 0 30 ;
      RECT 0 10 10 20 ;
    LAYER M2 ;
      RECT 0 0 30 10 ;
      RECT 0 10 10 20 ;
    LAYER M3 ;
      RECT 0 0 30 10 ;
      RECT 0 10 10 20 ;
    LAYER M4 ;
      RECT 0 0 30 10 ;
      RECT 0 10 10 20 ;
    LAYER M5 ;
      RECT 0 0 30 10 ;
      RECT 0 10 10 20 ;
    LAYER M6 ;
      RECT 0 0 30 10 ;
      RECT 0 10 10 20 ;
    LAYER M7 ;
      RECT 0 0 30 10 ;
      RECT 0 10 10 20 ;
    LAYER M8 ;
      RECT 0 0 30 10 ;
      RECT 0 10 10 20 ;
    LAYER M9 ;
      RECT 0 0 30 1 ;
      RECT 0 1 4.2 19 ;
      RECT 5.8 1 19.2 9 ;
      RECT 20.8 1 30 9 ;
      RECT 5.8 9 30 10 ;
      RECT 5.8 10 10 19 ;
      RECT 0 19 10 20 ;
  END
END tiny

END LIBRARY
