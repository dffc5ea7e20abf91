VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN minotaur_dg ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 11 ;
    - u_tile_0 minotaur_tile + PLACED ( 0 0 ) N ;
    - u_fast_0 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_fast_1 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_fast_2 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_fast_3 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_fast_4 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_fast_5 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_fast_6 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_fast_7 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_slow_0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
