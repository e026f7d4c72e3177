# -----------------------------------------------------------------------------
# missing_pin.lef    d_out[1] left out
# -----------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny
  FOREIGN tiny 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN a_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.213000 LAYER met2 ;
    ANTENNAMAXAREACAR 9.462442 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  10 0 10.14 0.485 ;
    END
  END a_in
  PIN b_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.445500 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  20 29.515 20.14 30 ;
    END
  END b_out
  PIN c_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 14.85 0.8 15.15 ;
    END
  END c_in
  PIN d_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  39.2 14.85 40 15.15 ;
    END
  END d_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  0 9.2 4 10.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  36 9.2 40 10.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  0 19.2 4 20.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  36 19.2 40 20.8 ;
    END
  END VSS
  OBS
    LAYER met2 ;
     RECT  0 0 40 30 ;
    LAYER met3 ;
     RECT  0 0 40 30 ;
    LAYER met5 ;
     RECT  0 0 40 30 ;
  END
END tiny

END LIBRARY
