VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_l ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 16000 ) ( 12000 16000 ) ( 12000 8000 ) ( 20000 8000 ) ( 20000 0 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -8000 ) ( 800 8000 )
        + FIXED ( 3000 8000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -8000 ) ( 800 8000 )
        + FIXED ( 9000 8000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 12024 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 16008 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 3000 0 ) ( 3000 16000 )
      NEW M9 1600 + SHAPE STRIPE ( 15000 0 ) ( 15000 7000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 3000 ) ( 20000 3000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 9000 0 ) ( 9000 16000 )
      NEW M9 1600 + SHAPE STRIPE ( 18000 0 ) ( 18000 7000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 6000 ) ( 20000 6000 ) ;
END SPECIALNETS
END DESIGN
