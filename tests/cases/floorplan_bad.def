# ==============================================================
# floorplan_bad.def
# Bad floorplan case for the floorplan check
# ==============================================================
# Written by hand. Faults: a lower arm of 80 um, a macro turned MX, a row, a cell and a pin in the notch,
# an input pin on the south edge and one scan chain of sixteen.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saltarello_dnr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 160000 ) ( 144000 160000 ) ( 144000 80000 ) ( 240000 80000 ) ( 240000 0 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 4444 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 150000 100000 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_blend/u_blend0/u_macro fakeram_256x128 + FIRM ( 200000 0 ) MX ;
    - u_window/u_win_cur/u_macro fakeram_256x128 + FIRM ( 0 76000 ) FN ;
    - stray BUFx2_ASAP7_75t_L + PLACED ( 200000 120000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 20000 10000 ) N ;
END COMPONENTS
PINS 4 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 42 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 144042 120000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70000 42 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_a ( flop_a QN ) ( flop_b SI ) ;
    - scan_out[0] ( flop_b QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
