VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_1_1 asap7sc7p5t 1080 1080 FS DO 150 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1080 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1134 1080 ) FS ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 1188 1080 ) FS ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 1404 1080 ) FS ;
    - input3 BUFx3_ASAP7_75t_R + PLACED ( 1620 1080 ) FS ;
    - mode_buffer BUFx2_ASAP7_75t_L + PLACED ( 1890 1080 ) FS ;
    - u_core.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - u_core.count\[1\]$_DFF_P_ SDFHx2_ASAP7_75t_R + PLACED ( 3240 1080 ) FS ;
    - _010_ INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
    - u_core.flag_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4482 1080 ) FS ;
    - u_core.state\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 5562 1080 ) FS ;
    - _011_ CKINVDCx5p33_ASAP7_75t_R + PLACED ( 6642 1080 ) FS ;
    - spare_c00_flop SDFHx4_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - _012_ NAND2xp33_ASAP7_75t_R + PLACED ( 2430 1350 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 2592 1350 ) N ;
    - scan_out_buffer_0 BUFx4_ASAP7_75t_R + PLACED ( 2862 1350 ) N ;
    - output4 BUFx2_ASAP7_75t_SL + PLACED ( 3240 1350 ) N ;
    - tie5 TIELOx1_ASAP7_75t_R + PLACED ( 3456 1350 ) N ;
    - FILLER_1_9 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3510 1350 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 5400 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 5616 ) E ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 5832 ) E ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 6048 ) E ;
    - data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 6264 ) E ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10800 5400 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2160 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2592 0 ) N ;
    - scan_out[0] + NET scan_out_buffered_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2160 10800 ) S ;
    - scan_out[1] + NET scan_out_buffered_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2592 10800 ) S ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 9720 1080 ) ;
END SPECIALNETS
NETS 20 ;
    - _000_ ( u_core.count\[0\]$_DFF_P_ QN ) ( u_core.count\[1\]$_DFF_P_ D ) ( u_core.count\[1\]$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M2 ( 2700 1215 ) ( 3780 * )
      NEW M1 ( 2700 1215 ) VIA12
      NEW M1 ( 3780 1215 ) VIA12 ;
    - _001_ ( u_core.count\[1\]$_DFF_P_ QN ) ( _010_ A ) ( _012_ A ) + USE SIGNAL
      + ROUTED M2 ( 3780 1215 ) ( 4374 * )
      NEW M3 ( 4374 1215 ) ( * 1485 )
      NEW M2 ( 4374 1485 ) ( 2484 * ) ;
    - _002_ ( _010_ Y ) ( u_core.flag_q$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M2 ( 4374 1215 ) ( 4536 * ) ;
    - _003_ ( u_core.flag_q$_DFF_P_ QN ) ( spare_c00_flop D ) ( scan_out_gate_0 A ) + USE SIGNAL
      + ROUTED M2 ( 5022 1215 ) ( 5022 1485 ) ;
    - _004_ ( u_core.state\[0\]$_DFFE_PP_ QN ) ( _011_ A )
      ( _012_ B ) + USE SIGNAL
      + ROUTED M2 ( 6102 1215 ) ( 6696 * ) ;
    - _005_ ( _012_ Y ) ( u_core.flag_q$_DFF_P_ D ) ( output4 A ) + USE SIGNAL
      + ROUTED M2 ( 2484 1485 ) ( 3294 * ) ;
    - _006_ ( _011_ Y ) ( spare_c00_flop SI ) + USE SIGNAL
      + ROUTED M2 ( 6696 1215 ) ( 1134 1485 ) ;
    - clk ( PIN clk ) ( u_core.count\[0\]$_DFF_P_ CLK ) ( u_core.count\[1\]$_DFF_P_ CLK ) ( u_core.flag_q$_DFF_P_ CLK )
      ( u_core.state\[0\]$_DFFE_PP_ CLK ) ( spare_c00_flop CLK ) + USE CLOCK
      + ROUTED M4 ( 0 5400 ) ( 2200 * ) ;
    - data_in[0] ( PIN data_in[0] ) ( u_core.count\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - data_in[1] ( PIN data_in[1] ) ( u_core.state\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( output4 Y ) + USE SIGNAL ;
    - mode_buffered ( mode_buffer Y ) ( scan_out_gate_0 B ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( u_core.count\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - net2 ( hold2 Y ) ( u_core.state\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - net3 ( input3 Y ) ( u_core.count\[0\]$_DFF_P_ SE ) ( u_core.count\[1\]$_DFF_P_ SE ) ( u_core.flag_q$_DFF_P_ SE )
      ( u_core.state\[0\]$_DFFE_PP_ SE ) ( spare_c00_flop SE ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( input3 A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( input1 A ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( hold2 A ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( mode_buffer A ) + USE SIGNAL ;
    - scan_out_buffered_0 ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
    - scan_out_buffered_1 ( PIN scan_out[1] ) ( spare_c00_flop QN ) + USE SIGNAL ;
    - scan_out_gated_0 ( scan_out_gate_0 Y ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
