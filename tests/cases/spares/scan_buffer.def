VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 30 ;
    - u_bank0.u_key_ram0.u_macro fakeram_256x128 + FIXED ( 2000 8100 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 45000 35100 ) N ;
    - u_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 49000 38880 ) N ;
    - clkbuf BUFx4f_ASAP7_75t_R + PLACED ( 47000 36180 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 62000 62100 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 40000 31320 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 60000 62100 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 60000 60210 ) N ;
    - FILLER_0_1 DECAPx1_ASAP7_75t_R + PLACED ( 97000 1080 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + PLACED ( 97500 1350 ) N ;
    - spare_c01_inv0 INVx1_ASAP7_75t_R + FIXED ( 35000 30240 ) N ;
    - spare_c01_nand0 NAND2xp5_ASAP7_75t_R + FIXED ( 35162 30240 ) N ;
    - spare_c01_nor0 NOR2xp33_ASAP7_75t_R + FIXED ( 35378 30240 ) N ;
    - spare_c01_aoi22 AOI22xp5_ASAP7_75t_R + FIXED ( 35594 30240 ) N ;
    - spare_c01_oai22 OAI22xp5_ASAP7_75t_R + FIXED ( 35918 30240 ) N ;
    - spare_c01_xor XOR2xp5_ASAP7_75t_R + FIXED ( 36242 30240 ) N ;
    - spare_c01_buf BUFx4f_ASAP7_75t_R + FIXED ( 36728 30240 ) N ;
    - spare_c01_flop SDFHx1_ASAP7_75t_R + FIXED ( 37160 30240 ) N ;
    - spare_c01_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 38510 30240 ) N ;
    - spare_c01_tie1 TIEHIx1_ASAP7_75t_R + FIXED ( 38672 30240 ) N ;
    - spare_c02_inv0 INVx1_ASAP7_75t_R + FIXED ( 65000 70200 ) N ;
    - spare_c02_nand0 NAND2xp5_ASAP7_75t_R + FIXED ( 65162 70200 ) N ;
    - spare_c02_nor0 NOR2xp33_ASAP7_75t_R + FIXED ( 65378 70200 ) N ;
    - spare_c02_aoi22 AOI22xp5_ASAP7_75t_R + FIXED ( 65594 70200 ) N ;
    - spare_c02_oai22 OAI22xp5_ASAP7_75t_R + FIXED ( 65918 70200 ) N ;
    - spare_c02_xor XOR2xp5_ASAP7_75t_R + FIXED ( 66242 70200 ) N ;
    - spare_c02_buf BUFx4f_ASAP7_75t_R + FIXED ( 66728 70200 ) N ;
    - spare_c02_flop SDFHx1_ASAP7_75t_R + FIXED ( 67160 70200 ) N ;
    - spare_c02_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 68510 70200 ) N ;
    - spare_c02_tie1 TIEHIx1_ASAP7_75t_R + FIXED ( 68672 70200 ) N ;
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
NETS 18 ;
    - spare_c01_tie0_net ( spare_c01_tie0 L ) ( spare_c01_inv0 A ) ( spare_c01_nor0 A ) ( spare_c01_nor0 B ) ( spare_c01_aoi22 A1 ) ( spare_c01_aoi22 A2 )
      ( spare_c01_aoi22 B1 ) ( spare_c01_aoi22 B2 ) ( spare_c01_oai22 A1 ) ( spare_c01_oai22 A2 ) ( spare_c01_oai22 B1 ) ( spare_c01_oai22 B2 )
      ( spare_c01_xor A ) ( spare_c01_xor B ) ( spare_c01_buf A ) ( spare_c01_flop D ) + USE SIGNAL ;
    - spare_c01_tie1_net ( spare_c01_tie1 H ) ( spare_c01_nand0 A ) ( spare_c01_nand0 B ) + USE SIGNAL ;
    - clk_leaf ( clkbuf Y ) ( spare_c01_flop CLK ) ( spare_c02_flop CLK ) ( u_reg0 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_c01_flop SE ) ( spare_c02_flop SE ) ( u_reg0 SE ) ( scan_out_gate_0 B ) + USE SIGNAL ;
    - spare_c02_tie0_net ( spare_c02_tie0 L ) ( spare_c02_inv0 A ) ( spare_c02_nor0 A ) ( spare_c02_nor0 B ) ( spare_c02_aoi22 A1 ) ( spare_c02_aoi22 A2 )
      ( spare_c02_aoi22 B1 ) ( spare_c02_aoi22 B2 ) ( spare_c02_oai22 A1 ) ( spare_c02_oai22 A2 ) ( spare_c02_oai22 B1 ) ( spare_c02_oai22 B2 )
      ( spare_c02_xor A ) ( spare_c02_xor B ) ( spare_c02_buf A ) ( spare_c02_flop D ) + USE SIGNAL ;
    - spare_c02_tie1_net ( spare_c02_tie1 H ) ( spare_c02_nand0 A ) ( spare_c02_nand0 B ) + USE SIGNAL ;
    - spare_c01_xor_y ( spare_c01_xor Y ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf A ) + USE SIGNAL ;
    - din ( PIN din ) ( u_reg0 D ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_reg0 SI ) + USE SIGNAL ;
    - reg_qn ( u_reg0 QN ) ( u_inv A ) ( spare_c01_flop SI ) + USE SIGNAL ;
    - spare_chain ( spare_c01_flop QN ) ( hold1 A ) + USE SIGNAL ;
    - spare_chain_held ( hold1 Y ) ( spare_c02_flop SI ) + USE SIGNAL ;
    - spare_c02_scan ( spare_c02_flop QN ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - scan_out ( scan_out_gate_0 Y ) ( PIN scan_out ) + USE SIGNAL ;
    - inv_y ( u_inv Y ) ( u_nand A ) + USE SIGNAL ;
    - din2 ( PIN din2 ) ( u_nand B ) + USE SIGNAL ;
    - dout ( u_nand Y ) ( PIN dout ) + USE SIGNAL ;
END NETS
END DESIGN
