VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bhola_acq
  FOREIGN bhola_acq 0 0 ;
  CLASS BLOCK ;
  SIZE 50 BY 40 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  6.66 2.151 8.26 37.849 ;
        RECT  28.26 2.151 29.86 37.849 ;
      LAYER M8 ;
        RECT  2.16 6.66 47.84 8.26 ;
        RECT  2.16 28.26 47.84 29.86 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  4.06 2.151 5.66 37.849 ;
        RECT  25.66 2.151 27.26 37.849 ;
      LAYER M8 ;
        RECT  2.16 4.06 47.84 5.66 ;
        RECT  2.16 25.66 47.84 27.26 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 50 40 ;
    LAYER M2 ;
     RECT  0 0 50 40 ;
    LAYER M3 ;
     RECT  0 0 50 40 ;
    LAYER M4 ;
     RECT  0 0 50 40 ;
    LAYER M5 ;
     RECT  0 0 50 40 ;
    LAYER M6 ;
     RECT  0 0 50 40 ;
    LAYER M7 ;
     RECT  0 0 50 40 ;
    LAYER M8 ;
     RECT  0 0 50 40 ;
    LAYER M9 ;
     RECT  0 0 50 40 ;
  END
END bhola_acq

END LIBRARY
