VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ulc_lane
  CLASS BLOCK ;
  SIZE 72.144 BY 108 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.04 107.916 35.064 108 ;
    END
  END core_clk
  PIN pcs_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        POLYGON  4.848 0 4.872 0 4.872 0.084 4.848 0.084 ;
    END
  END pcs_data[0]
END ulc_lane
END LIBRARY
