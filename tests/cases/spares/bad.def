VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - spare_00_flop_a SDFHx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - spare_00_nand_a NAND2x1_ASAP7_75t_L + PLACED ( 3350 0 ) N ;
    - spare_00_tie_lo TIELOx1_ASAP7_75t_L + PLACED ( 3674 0 ) N ;
    - spare_01_flop_a SDFHx1_ASAP7_75t_L + PLACED ( 12000 270 ) FS ;
    - spare_01_inv_a INVx2_ASAP7_75t_L + PLACED ( 13350 270 ) FS ;
    - spare_01_tie_lo TIELOx1_ASAP7_75t_L + PLACED ( 13566 270 ) FS ;
    - logic_nand NAND2x1_ASAP7_75t_L + PLACED ( 20000 0 ) N ;
    - logic_inv INVx2_ASAP7_75t_L + PLACED ( 21000 0 ) N ;
    - logic_flop SDFHx1_ASAP7_75t_L + PLACED ( 50000 0 ) N ;
END COMPONENTS
NETS 5 ;
    - spare_00_tie_lo ( spare_00_tie_lo L ) ( spare_00_flop_a D ) ( spare_00_flop_a SE ) ( spare_00_flop_a SI )
      ( spare_00_flop_a CLK ) ( spare_00_nand_a A ) + USE SIGNAL ;
    - floating_b ( spare_00_nand_a B ) + USE SIGNAL ;
    - spare_01_tie_lo ( spare_01_tie_lo L ) ( spare_01_flop_a D ) ( spare_01_flop_a SE ) ( spare_01_flop_a SI )
      ( spare_01_inv_a A ) + USE SIGNAL ;
    - used_output ( spare_01_inv_a Y ) ( logic_nand A ) + USE SIGNAL ;
    - clk ( spare_01_flop_a CLK ) ( logic_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
