# Abstract of mwd from r07_eco cut to five pins, every one where the routed database has it.
# scripts/handoff_check_lef.tcl must reject tests/cases/handoff_pin_order_swapped.csv against it.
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
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.392 0 25.416 0.24 ;
    END
  END irq
  PIN mtx0_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.44 166.608 211.68 166.632 ;
    END
  END mtx0_data[21]
  PIN mtx0_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.44 166.992 211.68 167.016 ;
    END
  END mtx0_data[22]
  PIN tx_fwd0
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.44 166.8 211.68 166.824 ;
    END
  END tx_fwd0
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
