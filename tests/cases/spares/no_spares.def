VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 8 ;
    - u_bank0.u_key_ram0.u_macro fakeram_256x128 + FIXED ( 2000 8100 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 45000 35100 ) N ;
    - u_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 49000 38880 ) N ;
    - clkbuf BUFx4f_ASAP7_75t_R + PLACED ( 47000 36180 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 62000 62100 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 60000 60210 ) N ;
    - FILLER_0_1 DECAPx1_ASAP7_75t_R + PLACED ( 97000 1080 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + PLACED ( 97500 1350 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - din2 + NET din2 + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( clkbuf A ) + USE SIGNAL ;
    - clk_leaf ( clkbuf Y ) ( u_reg0 CLK ) + USE SIGNAL ;
    - din ( PIN din ) ( u_reg0 D ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_reg0 SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_reg0 SE ) + USE SIGNAL ;
    - reg_qn ( u_reg0 QN ) ( u_inv A ) + USE SIGNAL ;
    - scan_out ( u_reg0 QN ) ( PIN scan_out ) + USE SIGNAL ;
    - inv_y ( u_inv Y ) ( u_nand A ) + USE SIGNAL ;
    - din2 ( PIN din2 ) ( u_nand B ) + USE SIGNAL ;
    - dout ( u_nand Y ) ( PIN dout ) + USE SIGNAL ;
END NETS
END DESIGN
