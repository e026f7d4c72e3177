# -----------------------------------------------------------------------------
# block.def    Small block whose abstract the pin check compares
# -----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;

PINS 6 ;
    - a_in + NET a_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 10070 242 ) N ;
    - b_out + NET b_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -243 ) ( 70 242 )
        + PLACED ( 20070 29758 ) N ;
    - c_in + NET c_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 15000 ) N ;
    - d_out + NET d_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 39600 15000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -2000 -800 ) ( 2000 800 )
        + FIXED ( 2000 10000 ) N
      + PORT
        + LAYER met5 ( -2000 -800 ) ( 2000 800 )
        + FIXED ( 38000 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -2000 -800 ) ( 2000 800 )
        + FIXED ( 2000 20000 ) N
      + PORT
        + LAYER met5 ( -2000 -800 ) ( 2000 800 )
        + FIXED ( 38000 20000 ) N ;
END PINS

SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED met5 1600 + SHAPE STRIPE ( 0 10000 ) ( 40000 10000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED met5 1600 + SHAPE STRIPE ( 0 20000 ) ( 40000 20000 ) ;
END SPECIALNETS

NETS 4 ;
    - a_in ( PIN a_in ) + USE SIGNAL ;
    - b_out ( PIN b_out ) + USE SIGNAL ;
    - c_in ( PIN c_in ) + USE SIGNAL ;
    - d_out ( PIN d_out ) + USE SIGNAL ;
END NETS

END DESIGN
