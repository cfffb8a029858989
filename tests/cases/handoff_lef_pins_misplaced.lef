# Abstract of mwd cut to four pins, with scan_in[0] on M4 instead of M5 and lp_cm_id[0] 0.24 um
# inside the east edge. scripts/handoff_check_lef.tcl must reject both.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mwd
  FOREIGN mwd 0 0 ;
  CLASS BLOCK ;
  SIZE 211.68 BY 212.22 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.128 0.24 106.152 ;
    END
  END core_clk
  PIN lp_cm_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.2 105.264 211.44 105.288 ;
    END
  END lp_cm_id[0]
  PIN s_axil_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.176 0 16.2 0.24 ;
    END
  END s_axil_araddr[0]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  146.16 0 146.184 0.24 ;
    END
  END scan_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  8.992 2.691 10.592 209.529 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  5.792 2.691 7.392 209.529 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 211.68 209.543 ;
  END
END mwd
END LIBRARY
