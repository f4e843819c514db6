# block_bad.lef
# Abstract with the obstructions over the whole die, notch included
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO small_l
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN small_l 0 0 ;
  SIZE 20.000 BY 16.000 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.012 0.084 12.036 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.996 0.000 16.020 0.084 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 11.856 0.032 12.144 ;
      LAYER M9 ;
        RECT 2.200 0.000 3.800 16.000 ;
        RECT 14.200 0.000 15.800 7.000 ;
      LAYER M8 ;
        RECT 0.000 2.200 20.000 3.800 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 8.200 0.000 9.800 16.000 ;
        RECT 17.200 0.000 18.800 7.000 ;
      LAYER M8 ;
        RECT 0.000 5.200 20.000 6.800 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M8 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M9 ;
      RECT 0.000 0.000 20.000 16.000 ;
  END
END small_l

END LIBRARY
