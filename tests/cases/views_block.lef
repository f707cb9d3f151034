# ==============================================================================
# views_block.lef
# Abstract of the small block
# ==============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_block
  FOREIGN views_block 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 9.93 0.6 10.23 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 4.89 0.6 5.19 ;
    END
  END rst_n
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  9.93 0 10.23 0.6 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  14.73 0 15.03 0.6 ;
    END
  END data_in[1]
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  20.01 19.4 20.31 20 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  5 1 7.2 19 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  15 1 17.2 19 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 40 20 ;
    LAYER Metal2 ;
     RECT  0 0 40 20 ;
    LAYER Metal3 ;
     RECT  0 0 40 20 ;
    LAYER Metal4 ;
     RECT  0 0 40 20 ;
    LAYER Metal5 ;
     RECT  0 0 40 20 ;
    LAYER TopMetal1 ;
     RECT  0 0 40 20 ;
  END
END views_block
END LIBRARY
