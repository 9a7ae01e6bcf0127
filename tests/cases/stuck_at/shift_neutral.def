VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - u_ctrl.head$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_head_inv INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_se_buf BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_ctrl.same$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_mode_gate ICGx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_ctrl.gated$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u_gated_inv INVx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - u_mask AND2x2_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - u_ctrl.masked$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out_gated_0 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( u_ctrl.head$_DFF_P_ CLK ) ( u_ctrl.same$_DFF_P_ CLK ) ( u_mode_gate CLK )
      ( u_ctrl.masked$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_ctrl.head$_DFF_P_ SE ) ( u_se_buf A ) ( u_ctrl.gated$_DFF_P_ SE )
      ( u_ctrl.masked$_DFF_P_ SE ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_mask B ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( u_mode_gate ENA ) ( scan_out_gate_0 B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ctrl.head$_DFF_P_ SI ) ( u_head_inv A ) + USE SIGNAL ;
    - scan_out_gated_0 ( PIN scan_out[0] ) ( scan_out_gate_0 Y ) + USE SIGNAL ;
    - head_d ( u_ctrl.head$_DFF_P_ D ) ( u_head_inv Y ) + USE SIGNAL ;
    - head_q ( u_ctrl.head$_DFF_P_ QN ) ( u_ctrl.same$_DFF_P_ D ) ( u_ctrl.same$_DFF_P_ SI ) + USE SIGNAL ;
    - se_buffered ( u_se_buf Y ) ( u_ctrl.same$_DFF_P_ SE ) ( u_mode_gate SE ) + USE SIGNAL ;
    - same_q ( u_ctrl.same$_DFF_P_ QN ) ( u_ctrl.gated$_DFF_P_ SI ) ( u_gated_inv A ) + USE SIGNAL ;
    - mode_clk ( u_mode_gate GCLK ) ( u_ctrl.gated$_DFF_P_ CLK ) + USE CLOCK ;
    - gated_d ( u_ctrl.gated$_DFF_P_ D ) ( u_gated_inv Y ) + USE SIGNAL ;
    - gated_q ( u_ctrl.gated$_DFF_P_ QN ) ( u_mask A ) ( u_ctrl.masked$_DFF_P_ SI ) + USE SIGNAL ;
    - masked_d ( u_ctrl.masked$_DFF_P_ D ) ( u_mask Y ) + USE SIGNAL ;
    - masked_q ( u_ctrl.masked$_DFF_P_ QN ) ( scan_out_gate_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
