VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN minotaur_dg ;
UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
    - dq_data[8] + NET dq_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 13520 160345 ) N ;
END PINS
COMPONENTS 1 ;
    - u_tile_5 minotaur_tile + FIXED ( 688176 25920 ) FN ;
END COMPONENTS
END DESIGN
