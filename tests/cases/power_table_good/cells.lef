VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END BUFx2_ASAP7_75t_R

MACRO HB1xp67_ASAP7_75t_R
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END HB1xp67_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_ASAP7_75t_R

MACRO AND2x2_ASAP7_75t_R
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END AND2x2_ASAP7_75t_R

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R

MACRO ICGx1_ASAP7_75t_R
  CLASS CORE ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN ENA
    DIRECTION INPUT ;
  END ENA
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN GCLK
    DIRECTION OUTPUT ;
  END GCLK
END ICGx1_ASAP7_75t_R

MACRO fakeram7_64x256
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN ce_in
    DIRECTION INPUT ;
  END ce_in
  PIN rd_out
    DIRECTION OUTPUT ;
  END rd_out
END fakeram7_64x256

MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
END FILLER_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
END TAPCELL_ASAP7_75t_L

END LIBRARY
