# Bad input of scripts/keep_m7_tracks.py: the M7 obstruction has a POLYGON, which the script does not cut
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ulc_top
  FOREIGN ulc_top 0 0 ;
  CLASS BLOCK ;
  SIZE 1.92 BY 1 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.888 0 0.912 0.084 ;
    END
  END a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  0.432 0 0.464 1 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 1.92 1 ;
    LAYER LVTP ;
     RECT  0 0 1.92 1 ;
    LAYER RVTN ;
     RECT  0 0 1.92 1 ;
    LAYER RVTP ;
     RECT  0 0 1.92 1 ;
    LAYER SLVTN ;
     RECT  0 0 1.92 1 ;
    LAYER SLVTP ;
     RECT  0 0 1.92 1 ;
    LAYER M1 ;
     RECT  0 0 1.92 1 ;
    LAYER M2 ;
     RECT  0 0 1.92 1 ;
    LAYER M3 ;
     RECT  0 0 1.92 1 ;
    LAYER M4 ;
     RECT  0 0 1.92 1 ;
    LAYER M5 ;
     RECT  0 0 1.92 1 ;
    LAYER M6 ;
     RECT  0 0 1.92 1 ;
    LAYER M7 ;
     RECT  0 0 1.92 1 ;
     POLYGON 0 0 1.92 0 1.92 1 0 1 ;
  END
END ulc_top
END LIBRARY
