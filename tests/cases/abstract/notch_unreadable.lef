VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO notch_case
  FOREIGN notch_case 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 16 ;
  PIN res_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.032 0.24 4.056 ;
    END
  END res_valid
  PIN ctx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.76 10.032 10 10.056 ;
    END
  END ctx_data[0]
  PIN ctx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.76 12.048 10 12.072 ;
    END
  END ctx_data[1]
  PIN lvl_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12 7.76 12.024 8 ;
    END
  END lvl_data[0]
  PIN lvl_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.016 7.76 14.04 8 ;
    END
  END lvl_data[1]
  OBS
    LAYER M1 ;
     RECT  0 0 20 ;
    LAYER M2 ;
     RECT  0 0 20 16 ;
    LAYER M3 ;
     RECT  0 0 20 16 ;
    LAYER M4 ;
     RECT  0 0 20 16 ;
    LAYER M5 ;
     RECT  0 0 20 16 ;
  END
END notch_case
END LIBRARY
