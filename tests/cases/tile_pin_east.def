VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN minotaur_tile ;
UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
    - dq_data[0] + NET dq_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
      + FIXED ( 139320 20004 ) N ;
END PINS
END DESIGN
