VERSION 5.8 ;
VIA VIA45 DEFAULT
  LAYER M4 ;
    RECT -0.023 -0.012 0.023 0.012 ;
  LAYER V4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M5 ;
    RECT -0.012 -0.023 0.012 0.023 ;
END VIA45

VIA VIA56 DEFAULT
  LAYER M5 ;
    RECT -0.012 -0.027 0.012 0.027 ;
  LAYER M6 ;
    RECT -0.023 -0.016 0.023 0.016 ;
  LAYER V5 ;
    RECT -0.012 -0.016 0.012 0.016 ;
END VIA56

VIA VIA67 DEFAULT
  LAYER M6 ;
    RECT -0.023 -0.016 0.023 0.016 ;
  LAYER V6 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER M7 ;
    RECT -0.016 -0.023 0.016 0.023 ;
END VIA67

END LIBRARY
