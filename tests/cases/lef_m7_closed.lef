# ============================================================================
# lef_m7_closed.lef: M7 obstructed over the whole die, reserved tracks too
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pasid
  FOREIGN pasid 0 0 ;
  CLASS BLOCK ;
  SIZE 1.152 BY 1.08 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.528 0.084 0.552 ;
    END
  END core_clk
  PIN host_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.588 0.996 0.612 1.08 ;
    END
  END host_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0.14 0.04 0.46 1.04 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  0.69 0.04 1.01 1.04 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 1.152 1.08 ;
    LAYER M2 ;
     RECT  0 0 1.152 1.08 ;
    LAYER M3 ;
     RECT  0 0 1.152 1.08 ;
    LAYER M4 ;
     RECT  0 0 1.152 1.08 ;
    LAYER M5 ;
     RECT  0 0 1.152 1.08 ;
    LAYER M6 ;
     RECT  0 0 1.152 1.08 ;
    LAYER M7 ;
     RECT  0 0 1.152 1.08 ;
    LAYER M8 ;
     RECT  0 0 1.152 1.08 ;
    LAYER M9 ;
     RECT  0 0 1.152 1.08 ;
  END
END pasid
END LIBRARY
