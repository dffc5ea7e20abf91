VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN minotaur_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 10 ;
    - u_slow_0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_1 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_2 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_3 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_4 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_5 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_6 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_7 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_8 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_slow_9 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
