COMPONENTS 2 ;
    - hold_cell_1 HB2xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold7 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
