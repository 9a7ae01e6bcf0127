VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 16 ;
    - u_low_a AND5x1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_low_b AND4x1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_low_c AND4x1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_low AND3x1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_high_a AND5x1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_high_b AND4x1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u_high_c AND4x1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - u_high AND3x1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - u_hit AND2x2_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - u_shift.stage\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - u_shift_inv0 INVx1_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - u_shift.stage\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - u_shift_inv1 INVx1_ASAP7_75t_R + PLACED ( 5400 1350 ) N ;
    - u_shift.stage\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6480 1350 ) N ;
    - u_shift_inv2 INVx1_ASAP7_75t_R + PLACED ( 7560 1350 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 8640 1350 ) N ;
END COMPONENTS
PINS 31 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
    - hit + NET hit + DIRECTION OUTPUT + USE SIGNAL ;
    - sel + NET sel + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out_gated_0 + DIRECTION OUTPUT + USE SIGNAL ;
    - tag[0] + NET tag[0] + DIRECTION INPUT + USE SIGNAL ;
    - tag[1] + NET tag[1] + DIRECTION INPUT + USE SIGNAL ;
    - tag[2] + NET tag[2] + DIRECTION INPUT + USE SIGNAL ;
    - tag[3] + NET tag[3] + DIRECTION INPUT + USE SIGNAL ;
    - tag[4] + NET tag[4] + DIRECTION INPUT + USE SIGNAL ;
    - tag[5] + NET tag[5] + DIRECTION INPUT + USE SIGNAL ;
    - tag[6] + NET tag[6] + DIRECTION INPUT + USE SIGNAL ;
    - tag[7] + NET tag[7] + DIRECTION INPUT + USE SIGNAL ;
    - tag[8] + NET tag[8] + DIRECTION INPUT + USE SIGNAL ;
    - tag[9] + NET tag[9] + DIRECTION INPUT + USE SIGNAL ;
    - tag[10] + NET tag[10] + DIRECTION INPUT + USE SIGNAL ;
    - tag[11] + NET tag[11] + DIRECTION INPUT + USE SIGNAL ;
    - tag[12] + NET tag[12] + DIRECTION INPUT + USE SIGNAL ;
    - tag[13] + NET tag[13] + DIRECTION INPUT + USE SIGNAL ;
    - tag[14] + NET tag[14] + DIRECTION INPUT + USE SIGNAL ;
    - tag[15] + NET tag[15] + DIRECTION INPUT + USE SIGNAL ;
    - tag[16] + NET tag[16] + DIRECTION INPUT + USE SIGNAL ;
    - tag[17] + NET tag[17] + DIRECTION INPUT + USE SIGNAL ;
    - tag[18] + NET tag[18] + DIRECTION INPUT + USE SIGNAL ;
    - tag[19] + NET tag[19] + DIRECTION INPUT + USE SIGNAL ;
    - tag[20] + NET tag[20] + DIRECTION INPUT + USE SIGNAL ;
    - tag[21] + NET tag[21] + DIRECTION INPUT + USE SIGNAL ;
    - tag[22] + NET tag[22] + DIRECTION INPUT + USE SIGNAL ;
    - tag[23] + NET tag[23] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 45 ;
    - clk ( PIN clk ) ( u_shift.stage\[0\]$_DFF_P_ CLK ) ( u_shift.stage\[1\]$_DFF_P_ CLK )
      ( u_shift.stage\[2\]$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_shift.stage\[0\]$_DFF_P_ SE ) ( u_shift.stage\[1\]$_DFF_P_ SE )
      ( u_shift.stage\[2\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( scan_out_gate_0 B ) + USE SIGNAL ;
    - hit ( PIN hit ) ( u_hit Y ) + USE SIGNAL ;
    - sel ( PIN sel ) ( u_low_a A ) ( u_high_a A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_shift.stage\[0\]$_DFF_P_ SI ) ( u_shift_inv0 A ) + USE SIGNAL ;
    - scan_out_gated_0 ( PIN scan_out[0] ) ( scan_out_gate_0 Y ) + USE SIGNAL ;
    - tag[0] ( PIN tag[0] ) ( u_low_a B ) + USE SIGNAL ;
    - tag[1] ( PIN tag[1] ) ( u_low_a C ) + USE SIGNAL ;
    - tag[2] ( PIN tag[2] ) ( u_low_a D ) + USE SIGNAL ;
    - tag[3] ( PIN tag[3] ) ( u_low_a E ) + USE SIGNAL ;
    - tag[4] ( PIN tag[4] ) ( u_low_b A ) + USE SIGNAL ;
    - tag[5] ( PIN tag[5] ) ( u_low_b B ) + USE SIGNAL ;
    - tag[6] ( PIN tag[6] ) ( u_low_b C ) + USE SIGNAL ;
    - tag[7] ( PIN tag[7] ) ( u_low_b D ) + USE SIGNAL ;
    - tag[8] ( PIN tag[8] ) ( u_low_c A ) + USE SIGNAL ;
    - tag[9] ( PIN tag[9] ) ( u_low_c B ) + USE SIGNAL ;
    - tag[10] ( PIN tag[10] ) ( u_low_c C ) + USE SIGNAL ;
    - tag[11] ( PIN tag[11] ) ( u_low_c D ) + USE SIGNAL ;
    - tag[12] ( PIN tag[12] ) ( u_high_a B ) + USE SIGNAL ;
    - tag[13] ( PIN tag[13] ) ( u_high_a C ) + USE SIGNAL ;
    - tag[14] ( PIN tag[14] ) ( u_high_a D ) + USE SIGNAL ;
    - tag[15] ( PIN tag[15] ) ( u_high_a E ) + USE SIGNAL ;
    - tag[16] ( PIN tag[16] ) ( u_high_b A ) + USE SIGNAL ;
    - tag[17] ( PIN tag[17] ) ( u_high_b B ) + USE SIGNAL ;
    - tag[18] ( PIN tag[18] ) ( u_high_b C ) + USE SIGNAL ;
    - tag[19] ( PIN tag[19] ) ( u_high_b D ) + USE SIGNAL ;
    - tag[20] ( PIN tag[20] ) ( u_high_c A ) + USE SIGNAL ;
    - tag[21] ( PIN tag[21] ) ( u_high_c B ) + USE SIGNAL ;
    - tag[22] ( PIN tag[22] ) ( u_high_c C ) + USE SIGNAL ;
    - tag[23] ( PIN tag[23] ) ( u_high_c D ) + USE SIGNAL ;
    - low_a ( u_low_a Y ) ( u_low A ) + USE SIGNAL ;
    - low_b ( u_low_b Y ) ( u_low B ) + USE SIGNAL ;
    - low_c ( u_low_c Y ) ( u_low C ) + USE SIGNAL ;
    - low ( u_low Y ) ( u_hit A ) + USE SIGNAL ;
    - high_a ( u_high_a Y ) ( u_high A ) + USE SIGNAL ;
    - high_b ( u_high_b Y ) ( u_high B ) + USE SIGNAL ;
    - high_c ( u_high_c Y ) ( u_high C ) + USE SIGNAL ;
    - high ( u_high Y ) ( u_hit B ) + USE SIGNAL ;
    - stage_d0 ( u_shift.stage\[0\]$_DFF_P_ D ) ( u_shift_inv0 Y ) + USE SIGNAL ;
    - stage_q0 ( u_shift.stage\[0\]$_DFF_P_ QN ) ( u_shift.stage\[1\]$_DFF_P_ SI ) ( u_shift_inv1 A ) + USE SIGNAL ;
    - stage_d1 ( u_shift.stage\[1\]$_DFF_P_ D ) ( u_shift_inv1 Y ) + USE SIGNAL ;
    - stage_q1 ( u_shift.stage\[1\]$_DFF_P_ QN ) ( u_shift.stage\[2\]$_DFF_P_ SI ) ( u_shift_inv2 A ) + USE SIGNAL ;
    - stage_d2 ( u_shift.stage\[2\]$_DFF_P_ D ) ( u_shift_inv2 Y ) + USE SIGNAL ;
    - stage_q2 ( u_shift.stage\[2\]$_DFF_P_ QN ) ( scan_out_gate_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
