# an abstract of the top with most pins left out, one pin inside the outline, the supplies on
# TopMetal1 with VSS missing and no obstruction on Metal5 to TopMetal2; lef_check must refuse it
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO riverbed_cpc
  FOREIGN riverbed_cpc 0 0 ;
  CLASS BLOCK ;
  SIZE 4376.16 BY 1512 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal4 ;
        RECT  2188 0 2188.2 0.72 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2200 40 2200.2 40.72 ;
    END
  END rst_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  0 1471.28 4376.16 1476.28 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 4376.16 1512 ;
    LAYER Metal2 ;
     RECT  0 0 4376.16 1512 ;
    LAYER Metal3 ;
     RECT  0 0 4376.16 1512 ;
    LAYER Metal4 ;
     RECT  0 0 4376.16 1512 ;
  END
END riverbed_cpc
END LIBRARY
