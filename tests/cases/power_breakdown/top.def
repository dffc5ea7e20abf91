VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 5 ;
    - u_tile_0 case_tile + FIXED ( 10000 10000 ) N ;
    - u_core.state_reg SDFHx1_ASAP7_75t_R + PLACED ( 20000 32000 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 30000 2000 ) N ;
    - output2 BUFx2_ASAP7_75t_R + PLACED ( 70000 2000 ) FS ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
