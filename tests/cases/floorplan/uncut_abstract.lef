# the abstract of the placed slice as the tool writes it, before the monitor's regions are opened and the
# fingers added to the supply pins
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dsd_slice
  FOREIGN dsd_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 232.774 BY 179.04 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  101.854 0.261 103.454 178.78 ;
        RECT  96.454 0.261 98.054 178.78 ;
        RECT  91.054 0.261 92.654 178.749 ;
        RECT  85.654 0.261 87.254 178.78 ;
        RECT  80.254 0.261 81.854 178.78 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  104.554 0.23 106.154 178.749 ;
        RECT  99.154 0.23 100.754 178.749 ;
        RECT  93.754 0.23 95.354 178.749 ;
        RECT  88.354 0.261 89.954 178.749 ;
        RECT  82.954 0.261 84.554 178.749 ;
    END
  END VSS
  OBS
    LAYER RVTN ;
     RECT  0 0 232.774 179.04 ;
    LAYER RVTP ;
     RECT  0 0 232.774 179.04 ;
    LAYER M1 ;
     RECT  0 0 232.774 179.04 ;
    LAYER M2 ;
     RECT  0 0 232.774 179.04 ;
    LAYER M3 ;
     RECT  0 0 232.774 179.04 ;
    LAYER M4 ;
     RECT  0 0 232.774 179.04 ;
    LAYER M5 ;
     RECT  0 0 232.774 179.04 ;
    LAYER M6 ;
     RECT  0 0 232.774 179.04 ;
    LAYER M7 ;
     RECT  0 0 232.774 179.04 ;
    LAYER M8 ;
     RECT  0 0 232.774 179.04 ;
    LAYER M9 ;
     RECT  0 0 232.774 179.04 ;
  END
END dsd_slice
END LIBRARY
