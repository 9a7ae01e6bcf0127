VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 14 ;
    - u_ctrl.head$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_head_inv INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_open_gate ICGx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_ctrl.open$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_open_inv INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_closed_tie TIELOx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u_closed_gate ICGx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - u_ctrl.closed$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - u_closed_nand NAND2xp33_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - u_ctrl.mid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - u_mid_inv INVx1_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - u_ctrl.tail$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - u_tail_inv INVx1_ASAP7_75t_R + PLACED ( 5400 1350 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 6480 1350 ) N ;
END COMPONENTS
PINS 6 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out_gated_0 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 19 ;
    - a ( PIN a ) ( u_closed_nand B ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_ctrl.head$_DFF_P_ CLK ) ( u_open_gate CLK ) ( u_closed_gate CLK )
      ( u_ctrl.mid$_DFF_P_ CLK ) ( u_ctrl.tail$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_ctrl.head$_DFF_P_ SE ) ( u_open_gate SE ) ( u_ctrl.open$_DFF_P_ SE )
      ( u_closed_gate SE ) ( u_ctrl.closed$_DFF_P_ SE ) ( u_ctrl.mid$_DFF_P_ SE ) ( u_ctrl.tail$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( scan_out_gate_0 B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ctrl.head$_DFF_P_ SI ) ( u_head_inv A ) ( u_open_inv A ) + USE SIGNAL ;
    - scan_out_gated_0 ( PIN scan_out[0] ) ( scan_out_gate_0 Y ) + USE SIGNAL ;
    - head_d ( u_ctrl.head$_DFF_P_ D ) ( u_head_inv Y ) + USE SIGNAL ;
    - head_q ( u_ctrl.head$_DFF_P_ QN ) ( u_open_gate ENA ) ( u_ctrl.open$_DFF_P_ SI ) + USE SIGNAL ;
    - open_clk ( u_open_gate GCLK ) ( u_ctrl.open$_DFF_P_ CLK ) + USE CLOCK ;
    - open_d ( u_ctrl.open$_DFF_P_ D ) ( u_open_inv Y ) + USE SIGNAL ;
    - open_q ( u_ctrl.open$_DFF_P_ QN ) ( u_ctrl.closed$_DFF_P_ SI ) ( u_closed_nand A ) + USE SIGNAL ;
    - closed_enable ( u_closed_tie L ) ( u_closed_gate ENA ) + USE SIGNAL ;
    - closed_clk ( u_closed_gate GCLK ) ( u_ctrl.closed$_DFF_P_ CLK ) + USE CLOCK ;
    - closed_d ( u_ctrl.closed$_DFF_P_ D ) ( u_closed_nand Y ) + USE SIGNAL ;
    - closed_q ( u_ctrl.closed$_DFF_P_ QN ) ( u_ctrl.mid$_DFF_P_ SI ) ( u_mid_inv A ) + USE SIGNAL ;
    - mid_d ( u_ctrl.mid$_DFF_P_ D ) ( u_mid_inv Y ) + USE SIGNAL ;
    - mid_q ( u_ctrl.mid$_DFF_P_ QN ) ( u_ctrl.tail$_DFF_P_ SI ) ( u_tail_inv A ) + USE SIGNAL ;
    - tail_d ( u_ctrl.tail$_DFF_P_ D ) ( u_tail_inv Y ) + USE SIGNAL ;
    - tail_q ( u_ctrl.tail$_DFF_P_ QN ) ( scan_out_gate_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
