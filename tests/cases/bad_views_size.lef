# ----------------------------------------------------------------------
# bad_views_size.lef  Abstract of the small block, SIZE taller than the die
# ----------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO amo
  FOREIGN amo 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 9.72 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  2.94 1.32 3.06 7.32 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  7.74 1.32 7.86 7.32 ;
    END
  END VSS
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.308 0.084 4.332 ;
    END
  END core_clk
  PIN south_req_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.388 0 5.412 0.084 ;
    END
  END south_req_ready
  PIN south_req_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.308 0 4.332 0.084 ;
    END
  END south_req_tag[0]
  PIN south_req_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  4.592 0 4.624 0.07 ;
    END
  END south_req_tag[1]
  PIN south_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.468 0 6.492 0.084 ;
    END
  END south_req_valid
  OBS
    LAYER M1 ;
     RECT  0 0 10.8 8.64 ;
  END
END amo

END LIBRARY
