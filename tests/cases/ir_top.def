VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ir_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 3 ;
    - u_tile_0 ir_tile + FIXED ( 2000 2000 ) N ;
    - u_tile_1 ir_tile + FIXED ( 10000 2000 ) N ;
    - spine_buffer BUFx2_ASAP7_75t_R + PLACED ( 10000 8000 ) N ;
END COMPONENTS
END DESIGN
