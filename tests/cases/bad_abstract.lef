# ============================================================================
# bad_abstract.lef   Block abstract with one seeded fault a rule
# ============================================================================
# A disparity pin on the east edge, a scan pin on M8, VDD without M8, no M7
# blockage and a blocked M8.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ccu
  FOREIGN ccu 0 0 ;
  CLASS BLOCK ;
  SIZE 256.608 BY 160.38 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.408 160.296 129.432 160.38 ;
    END
  END core_clk
  PIN s_disp_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  256.524 40.32 256.608 40.344 ;
    END
  END s_disp_tdata[0]
  PIN m_verdict_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  256.524 121.44 256.608 121.464 ;
    END
  END m_verdict_tvalid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M8 ;
        RECT  120.0 0 120.8 0.8 ;
    END
  END scan_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  6.56 1.341 8.16 159.039 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  3.36 1.341 4.96 159.039 ;
      LAYER M8 ;
        RECT  2.16 2.55 254.448 4.15 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 256.608 160.38 ;
    LAYER M2 ;
     RECT  0 0 256.608 160.38 ;
    LAYER M3 ;
     RECT  0 0 256.608 160.38 ;
    LAYER M4 ;
     RECT  0 0 256.608 160.38 ;
    LAYER M5 ;
     RECT  0 0 256.608 160.38 ;
    LAYER M6 ;
     RECT  0 0 256.608 160.38 ;
    LAYER M8 ;
     RECT  0 0 256.608 160.38 ;
  END
END ccu
END LIBRARY
