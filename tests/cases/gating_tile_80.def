# Self-test input written by hand (tests/cases/README.rst), not a build output
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN minotaur_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 12 ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - value\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - value\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - value\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - value\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - value\[4\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - value\[5\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - value\[6\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - value\[7\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - value\[8\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - value\[9\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_gate CLK ) ( value\[8\]$_DFF_P_ CLK ) ( value\[9\]$_DFF_P_ CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_gate ENA ) + USE SIGNAL ;
    - gated_clk ( u_gate GCLK ) ( u_clock_buffer A ) + USE CLOCK ;
    - gated_clk_buffered ( u_clock_buffer Y ) ( value\[0\]$_DFF_P_ CLK ) ( value\[1\]$_DFF_P_ CLK ) ( value\[2\]$_DFF_P_ CLK ) ( value\[3\]$_DFF_P_ CLK ) ( value\[4\]$_DFF_P_ CLK ) ( value\[5\]$_DFF_P_ CLK ) ( value\[6\]$_DFF_P_ CLK ) ( value\[7\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
