VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN minotaur_dg ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 11 ;
    - u_tile_0 minotaur_tile + PLACED ( 0 0 ) N ;
    - u_slow_0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_2 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_3 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_4 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_5 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_6 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_7 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_8 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_9 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
