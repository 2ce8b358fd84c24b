VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sav_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 99.036 BY 157.68 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.000 0.000 40.024 0.144 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 42.000 0.000 42.024 0.144 ;
    END
  END scan_out[0]
END sav_lane

END LIBRARY
