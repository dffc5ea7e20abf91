VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN minotaur_dg ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - u_tile_0 minotaur_tile + PLACED ( 0 0 ) N ;
    - u_tile_gate ICGx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_tie TIEHIx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - state\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - state\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_gate CLK ) ( u_tile_gate CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_gate ENA ) + USE SIGNAL ;
    - tied_high ( u_tie H ) ( u_tile_gate ENA ) + USE SIGNAL ;
    - tile_clk ( u_tile_gate GCLK ) ( u_tile_0 clk ) + USE CLOCK ;
    - gated_clk ( u_gate GCLK ) ( state\[0\]$_DFF_P_ CLK ) ( state\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
