VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE tiny_site
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END tiny_site

MACRO tiny_ram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 3.000 BY 2.000 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.900 0.024 0.924 ;
    END
  END clk
END tiny_ram

MACRO BUF_TINY
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.540 BY 0.270 ;
  SITE tiny_site ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.100 0.050 0.120 0.220 ;
    END
  END A
END BUF_TINY

MACRO DFF_TINY
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.080 BY 0.270 ;
  SITE tiny_site ;
END DFF_TINY

MACRO FILL_TINY
  CLASS CORE SPACER ;
  ORIGIN 0 0 ;
  SIZE 0.054 BY 0.270 ;
  SITE tiny_site ;
END FILL_TINY

MACRO TAP_TINY
  CLASS CORE WELLTAP ;
  ORIGIN 0 0 ;
  SIZE 0.108 BY 0.270 ;
  SITE tiny_site ;
END TAP_TINY

END LIBRARY
