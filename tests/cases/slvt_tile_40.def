VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN minotaur_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 11 ;
    - u_fast_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_fast_1 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_fast_2 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_fast_3 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_slow_0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_1 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_2 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_3 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_4 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_5 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
