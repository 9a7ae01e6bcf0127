VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 11 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_and0 AND2x2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_and1 AND2x2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_or OR2x7_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_shift.stage\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_shift_inv0 INVx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u_shift.stage\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - u_shift_inv1 INVx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - u_shift.stage\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - u_shift_inv2 INVx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
END COMPONENTS
PINS 8 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out_gated_0 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 17 ;
    - a ( PIN a ) ( u_and0 A ) ( u_and1 A ) + USE SIGNAL ;
    - b ( PIN b ) ( u_inv A ) ( u_and0 B ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_shift.stage\[0\]$_DFF_P_ CLK ) ( u_shift.stage\[1\]$_DFF_P_ CLK )
      ( u_shift.stage\[2\]$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_shift.stage\[0\]$_DFF_P_ SE ) ( u_shift.stage\[1\]$_DFF_P_ SE )
      ( u_shift.stage\[2\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( scan_out_gate_0 B ) + USE SIGNAL ;
    - y ( PIN y ) ( u_or Y ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_shift.stage\[0\]$_DFF_P_ SI ) ( u_shift_inv0 A ) + USE SIGNAL ;
    - scan_out_gated_0 ( PIN scan_out[0] ) ( scan_out_gate_0 Y ) + USE SIGNAL ;
    - b_n ( u_inv Y ) ( u_and1 B ) + USE SIGNAL ;
    - and0 ( u_and0 Y ) ( u_or A ) + USE SIGNAL ;
    - and1 ( u_and1 Y ) ( u_or B ) + USE SIGNAL ;
    - stage_d0 ( u_shift.stage\[0\]$_DFF_P_ D ) ( u_shift_inv0 Y ) + USE SIGNAL ;
    - stage_q0 ( u_shift.stage\[0\]$_DFF_P_ QN ) ( u_shift.stage\[1\]$_DFF_P_ SI ) ( u_shift_inv1 A ) + USE SIGNAL ;
    - stage_d1 ( u_shift.stage\[1\]$_DFF_P_ D ) ( u_shift_inv1 Y ) + USE SIGNAL ;
    - stage_q1 ( u_shift.stage\[1\]$_DFF_P_ QN ) ( u_shift.stage\[2\]$_DFF_P_ SI ) ( u_shift_inv2 A ) + USE SIGNAL ;
    - stage_d2 ( u_shift.stage\[2\]$_DFF_P_ D ) ( u_shift_inv2 Y ) + USE SIGNAL ;
    - stage_q2 ( u_shift.stage\[2\]$_DFF_P_ QN ) ( scan_out_gate_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
