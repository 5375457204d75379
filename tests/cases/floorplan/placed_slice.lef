# the abstract that the flow writes for the slice, shortened to the supply pins near the keep-out and the
# obstructions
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
    PORT
      LAYER M7 ;
        RECT  86.272 101.44 86.816 113.408 ;
        RECT  91.072 101.44 91.616 113.408 ;
        RECT  91.712 101.44 92.256 113.408 ;
        RECT  96.512 101.44 97.056 113.408 ;
        RECT  97.152 101.44 97.696 113.408 ;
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
    PORT
      LAYER M7 ;
        RECT  88.384 101.44 88.928 113.408 ;
        RECT  89.024 101.44 89.568 113.408 ;
        RECT  93.76 101.44 94.304 113.408 ;
        RECT  94.4 101.44 94.944 113.408 ;
        RECT  99.2 101.44 99.744 113.408 ;
    END
  END VSS
  OBS
    LAYER RVTN ;
     RECT  0 0 232.774 100.424 ;
     RECT  0 100.424 86.11 114.424 ;
     RECT  100.11 100.424 232.774 114.424 ;
     RECT  0 114.424 232.774 179.04 ;
    LAYER RVTP ;
     RECT  0 0 232.774 100.424 ;
     RECT  0 100.424 86.11 114.424 ;
     RECT  100.11 100.424 232.774 114.424 ;
     RECT  0 114.424 232.774 179.04 ;
    LAYER M1 ;
     RECT  0 0 232.774 100.424 ;
     RECT  0 100.424 86.11 114.424 ;
     RECT  100.11 100.424 232.774 114.424 ;
     RECT  0 114.424 232.774 179.04 ;
    LAYER M2 ;
     RECT  0 0 232.774 100.424 ;
     RECT  0 100.424 86.11 114.424 ;
     RECT  100.11 100.424 232.774 114.424 ;
     RECT  0 114.424 232.774 179.04 ;
    LAYER M3 ;
     RECT  0 0 232.774 100.424 ;
     RECT  0 100.424 86.11 114.424 ;
     RECT  100.11 100.424 232.774 114.424 ;
     RECT  0 114.424 232.774 179.04 ;
    LAYER M4 ;
     RECT  0 0 232.774 100.424 ;
     RECT  0 100.424 86.11 114.424 ;
     RECT  100.11 100.424 232.774 114.424 ;
     RECT  0 114.424 232.774 179.04 ;
    LAYER M5 ;
     RECT  0 0 232.774 100.424 ;
     RECT  0 100.424 86.11 114.424 ;
     RECT  100.11 100.424 232.774 114.424 ;
     RECT  0 114.424 92.11 179.04 ;
     RECT  94.11 114.424 232.774 179.04 ;
    LAYER M6 ;
     RECT  0 0 232.774 100.424 ;
     RECT  0 100.424 86.11 114.424 ;
     RECT  100.11 100.424 232.774 114.424 ;
     RECT  0 114.424 232.774 179.04 ;
    LAYER M7 ;
     RECT  0 0 232.774 100.424 ;
     RECT  0 100.424 86.11 114.424 ;
     RECT  100.11 100.424 232.774 114.424 ;
     RECT  0 114.424 92.11 179.04 ;
     RECT  94.11 114.424 232.774 179.04 ;
    LAYER M8 ;
     RECT  0 0 232.774 179.04 ;
    LAYER M9 ;
     RECT  0 0 232.774 179.04 ;
  END
END dsd_slice
END LIBRARY
