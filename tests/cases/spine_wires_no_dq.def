VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN minotaur_dg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
COMPONENTS 11 ;
    - u_spine.g_slice\[0\].map\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 10000 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 40000 10000 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - u_spine.g_branch\[0\].u_branch.spine_map\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
    - u_tile_0 minotaur_tile + FIXED ( 5000 26000 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 16000 20000 ) N ;
    - u_spine.g_branch\[0\].u_branch.return_rdata\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 16000 12000 ) N ;
    - load_slew1 BUFx2_ASAP7_75t_R + PLACED ( 38000 12000 ) N ;
    - u_spine.cfg_rsp_rdata\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 62000 12000 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 8000 3000 ) N ;
END COMPONENTS
PINS 1 ;
    - dq_data[0] + NET dq_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + PLACED ( 8000 0 ) N ;
END PINS
NETS 10 ;
    - _001_ ( u_spine.g_slice\[0\].map\[0\]$_DFF_P_ QN ) ( rebuffer1 A ) + USE SIGNAL
      + ROUTED M4 ( 60000 10000 ) ( 40000 * )
      NEW M2 ( 60000 10000 ) ( * 10200 )
      NEW M3 ( 60000 10000 ) VIA34
      NEW M3 ( 40000 10000 ) VIA34
      NEW M2 ( 60000 10000 ) VIA23
      NEW M2 ( 40000 10000 ) VIA23
      NEW M1 ( 60000 10200 ) VIA12
      NEW M1 ( 40000 10000 ) VIA12 ;
    - _002_ ( rebuffer1 Y ) ( _101_ A ) + USE SIGNAL
      + ROUTED M6 ( 40000 10000 ) ( 20000 * )
      NEW M2 ( 40000 10000 ) ( 40300 * )
      NEW M5 ( 40000 10000 ) VIA56
      NEW M5 ( 20000 10000 ) VIA56
      NEW M4 ( 40000 10000 ) VIA45
      NEW M4 ( 20000 10000 ) VIA45
      NEW M3 ( 40000 10000 ) VIA34
      NEW M3 ( 20000 10000 ) VIA34
      NEW M2 ( 40000 10000 ) VIA23
      NEW M2 ( 20000 10000 ) VIA23
      NEW M1 ( 40300 10000 ) VIA12
      NEW M1 ( 20000 10000 ) VIA12 ;
    - _003_ ( _101_ Y ) ( u_spine.g_branch\[0\].u_branch.spine_map\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 20000 10000 ) ( 10000 * )
      NEW M1 ( 20000 10000 ) VIA12
      NEW M1 ( 10000 10000 ) VIA12 ;
    - _004_ ( u_spine.g_branch\[0\].u_branch.spine_map\[0\]$_DFF_P_ QN ) ( _102_ A ) + USE SIGNAL
      + ROUTED M4 ( 10000 10000 ) ( 14000 * )
      NEW M3 ( 14000 10000 ) ( * 20000 )
      NEW M3 ( 10000 10000 ) VIA34
      NEW M2 ( 10000 10000 ) VIA23
      NEW M2 ( 14000 20000 ) ( 10000 * )
      NEW M2 ( 14000 20000 ) VIA23
      NEW M1 ( 10000 10000 ) VIA12
      NEW M1 ( 10000 20000 ) VIA12 ;
    - _005_ ( _102_ Y ) ( u_tile_0 spine_map[0] ) + USE SIGNAL
      + ROUTED M5 ( 10000 20000 ) ( * 26000 )
      NEW M2 ( 10000 20000 ) ( 10600 * )
      NEW M4 ( 10000 20000 ) VIA45
      NEW M3 ( 10000 20000 ) VIA34
      NEW M2 ( 10000 20000 ) VIA23
      NEW M1 ( 10600 20000 ) VIA12 ;
    - _006_ ( u_tile_0 cfg_rdata[0] ) ( hold1 A ) + USE SIGNAL
      + ROUTED M5 ( 16000 26000 ) ( * 20000 )
      NEW M4 ( 16000 20000 ) VIA45
      NEW M3 ( 16000 20000 ) VIA34
      NEW M2 ( 16000 20000 ) VIA23
      NEW M1 ( 16000 20000 ) VIA12 ;
    - _007_ ( hold1 Y ) ( u_spine.g_branch\[0\].u_branch.return_rdata\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M3 ( 16200 20000 ) ( * 12000 )
      NEW M2 ( 16200 20000 ) VIA23
      NEW M2 ( 16200 12000 ) VIA23
      NEW M1 ( 16200 20000 ) VIA12
      NEW M1 ( 16200 12000 ) VIA12 ;
    - _008_ ( u_spine.g_branch\[0\].u_branch.return_rdata\[0\]$_DFF_P_ QN ) ( load_slew1 A ) + USE SIGNAL
      + ROUTED M6 ( 16000 12000 ) ( 38000 * )
      NEW M5 ( 16000 12000 ) VIA56
      NEW M5 ( 38000 12000 ) VIA56
      NEW M4 ( 16000 12000 ) VIA45
      NEW M4 ( 38000 12000 ) VIA45
      NEW M3 ( 16000 12000 ) VIA34
      NEW M3 ( 38000 12000 ) VIA34
      NEW M2 ( 16000 12000 ) VIA23
      NEW M2 ( 38000 12000 ) VIA23
      NEW M1 ( 16000 12000 ) VIA12
      NEW M1 ( 38000 12000 ) VIA12 ;
    - _009_ ( load_slew1 Y ) ( u_spine.cfg_rsp_rdata\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M4 ( 38000 12000 ) ( 62000 * )
      NEW M2 ( 62000 12000 ) ( * 12400 )
      NEW M3 ( 38000 12000 ) VIA34
      NEW M3 ( 62000 12000 ) VIA34
      NEW M2 ( 38000 12000 ) VIA23
      NEW M2 ( 62000 12000 ) VIA23
      NEW M1 ( 38000 12000 ) VIA12
      NEW M1 ( 62000 12400 ) VIA12 ;
    - _010_ ( u_tile_0 dq_data[0] ) ( output1 A ) + USE SIGNAL
      + ROUTED M5 ( 8000 26000 ) ( * 3000 )
      NEW M4 ( 8000 3000 ) VIA45
      NEW M3 ( 8000 3000 ) VIA34
      NEW M2 ( 8000 3000 ) VIA23
      NEW M1 ( 8000 3000 ) VIA12 ;
END NETS
END DESIGN
