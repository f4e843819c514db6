# ==============================================================
# floorplan_rect_bad.def
# Bad rectangular floorplan case for the floorplan check
# ==============================================================
# Written by hand. Faults: a box of 210 x 140 um (29,400 um2), a pin on the north edge and one on the east edge,
# an input pin of the s_axis stream on the south edge, an output pin on the west edge, a macro turned MX, a row
# and a cell past the east edge, a wire past the east edge and one scan chain of sixteen. Being small, the case
# also holds two macros of nine and lies far under the planned utilization.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saltarello_dnr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 210000 140000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 200000 1080 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_blend/u_blend0/u_macro fakeram_256x128 + FIRM ( 190000 0 ) MX ;
    - u_window/u_win_cur/u_macro fakeram_256x128 + FIRM ( 0 56000 ) FN ;
    - stray BUFx2_ASAP7_75t_L + PLACED ( 209990 20000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 20000 10000 ) N ;
END COMPONENTS
PINS 7 ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 60000 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 42 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 70000 ) N ;
    - m_axis_tlast + NET m_axis_tlast + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80000 139958 ) N ;
    - m_axis_tready + NET m_axis_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 209958 100000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70000 42 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_a ( flop_a QN ) ( flop_b SI ) ;
    - scan_out[0] ( flop_b QN ) ( PIN scan_out[0] ) ;
    - stray_out ( stray Y ) ( flop_b D )
      + ROUTED M2 ( 205000 20135 ) ( 212000 20135 ) ;
END NETS
END DESIGN
