VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 11 ;
    - u_bank0.u_key_ram0.u_macro fakeram_256x128 + FIXED ( 10000 10000 ) N ;
    - u_bank0.head$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_bank0_head_inv INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_mode_inv INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_write_inv INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_bypass_and NOR2xp33_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_bypass AOI21xp33_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u_bank0.key\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - u_observe_xor XOR2xp5_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - u_bank0.u_key_ram0.observe\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - mem_in + NET mem_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out_gated_0 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 143 ;
    - clk ( PIN clk ) ( u_bank0.u_key_ram0.u_macro clk ) ( u_bank0.head$_DFF_P_ CLK )
      ( u_bank0.key\[0\]$_DFF_P_ CLK ) ( u_bank0.u_key_ram0.observe\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - mem_in ( PIN mem_in ) ( u_bank0.u_key_ram0.u_macro wd_in[127] )
      ( u_bank0.u_key_ram0.u_macro wd_in[126] ) ( u_bank0.u_key_ram0.u_macro wd_in[125] )
      ( u_bank0.u_key_ram0.u_macro wd_in[124] ) ( u_bank0.u_key_ram0.u_macro wd_in[123] )
      ( u_bank0.u_key_ram0.u_macro wd_in[122] ) ( u_bank0.u_key_ram0.u_macro wd_in[121] )
      ( u_bank0.u_key_ram0.u_macro wd_in[120] ) ( u_bank0.u_key_ram0.u_macro wd_in[119] )
      ( u_bank0.u_key_ram0.u_macro wd_in[118] ) ( u_bank0.u_key_ram0.u_macro wd_in[117] )
      ( u_bank0.u_key_ram0.u_macro wd_in[116] ) ( u_bank0.u_key_ram0.u_macro wd_in[115] )
      ( u_bank0.u_key_ram0.u_macro wd_in[114] ) ( u_bank0.u_key_ram0.u_macro wd_in[113] )
      ( u_bank0.u_key_ram0.u_macro wd_in[112] ) ( u_bank0.u_key_ram0.u_macro wd_in[111] )
      ( u_bank0.u_key_ram0.u_macro wd_in[110] ) ( u_bank0.u_key_ram0.u_macro wd_in[109] )
      ( u_bank0.u_key_ram0.u_macro wd_in[108] ) ( u_bank0.u_key_ram0.u_macro wd_in[107] )
      ( u_bank0.u_key_ram0.u_macro wd_in[106] ) ( u_bank0.u_key_ram0.u_macro wd_in[105] )
      ( u_bank0.u_key_ram0.u_macro wd_in[104] ) ( u_bank0.u_key_ram0.u_macro wd_in[103] )
      ( u_bank0.u_key_ram0.u_macro wd_in[102] ) ( u_bank0.u_key_ram0.u_macro wd_in[101] )
      ( u_bank0.u_key_ram0.u_macro wd_in[100] ) ( u_bank0.u_key_ram0.u_macro wd_in[99] )
      ( u_bank0.u_key_ram0.u_macro wd_in[98] ) ( u_bank0.u_key_ram0.u_macro wd_in[97] )
      ( u_bank0.u_key_ram0.u_macro wd_in[96] ) ( u_bank0.u_key_ram0.u_macro wd_in[95] )
      ( u_bank0.u_key_ram0.u_macro wd_in[94] ) ( u_bank0.u_key_ram0.u_macro wd_in[93] )
      ( u_bank0.u_key_ram0.u_macro wd_in[92] ) ( u_bank0.u_key_ram0.u_macro wd_in[91] )
      ( u_bank0.u_key_ram0.u_macro wd_in[90] ) ( u_bank0.u_key_ram0.u_macro wd_in[89] )
      ( u_bank0.u_key_ram0.u_macro wd_in[88] ) ( u_bank0.u_key_ram0.u_macro wd_in[87] )
      ( u_bank0.u_key_ram0.u_macro wd_in[86] ) ( u_bank0.u_key_ram0.u_macro wd_in[85] )
      ( u_bank0.u_key_ram0.u_macro wd_in[84] ) ( u_bank0.u_key_ram0.u_macro wd_in[83] )
      ( u_bank0.u_key_ram0.u_macro wd_in[82] ) ( u_bank0.u_key_ram0.u_macro wd_in[81] )
      ( u_bank0.u_key_ram0.u_macro wd_in[80] ) ( u_bank0.u_key_ram0.u_macro wd_in[79] )
      ( u_bank0.u_key_ram0.u_macro wd_in[78] ) ( u_bank0.u_key_ram0.u_macro wd_in[77] )
      ( u_bank0.u_key_ram0.u_macro wd_in[76] ) ( u_bank0.u_key_ram0.u_macro wd_in[75] )
      ( u_bank0.u_key_ram0.u_macro wd_in[74] ) ( u_bank0.u_key_ram0.u_macro wd_in[73] )
      ( u_bank0.u_key_ram0.u_macro wd_in[72] ) ( u_bank0.u_key_ram0.u_macro wd_in[71] )
      ( u_bank0.u_key_ram0.u_macro wd_in[70] ) ( u_bank0.u_key_ram0.u_macro wd_in[69] )
      ( u_bank0.u_key_ram0.u_macro wd_in[68] ) ( u_bank0.u_key_ram0.u_macro wd_in[67] )
      ( u_bank0.u_key_ram0.u_macro wd_in[66] ) ( u_bank0.u_key_ram0.u_macro wd_in[65] )
      ( u_bank0.u_key_ram0.u_macro wd_in[64] ) ( u_bank0.u_key_ram0.u_macro wd_in[63] )
      ( u_bank0.u_key_ram0.u_macro wd_in[62] ) ( u_bank0.u_key_ram0.u_macro wd_in[61] )
      ( u_bank0.u_key_ram0.u_macro wd_in[60] ) ( u_bank0.u_key_ram0.u_macro wd_in[59] )
      ( u_bank0.u_key_ram0.u_macro wd_in[58] ) ( u_bank0.u_key_ram0.u_macro wd_in[57] )
      ( u_bank0.u_key_ram0.u_macro wd_in[56] ) ( u_bank0.u_key_ram0.u_macro wd_in[55] )
      ( u_bank0.u_key_ram0.u_macro wd_in[54] ) ( u_bank0.u_key_ram0.u_macro wd_in[53] )
      ( u_bank0.u_key_ram0.u_macro wd_in[52] ) ( u_bank0.u_key_ram0.u_macro wd_in[51] )
      ( u_bank0.u_key_ram0.u_macro wd_in[50] ) ( u_bank0.u_key_ram0.u_macro wd_in[49] )
      ( u_bank0.u_key_ram0.u_macro wd_in[48] ) ( u_bank0.u_key_ram0.u_macro wd_in[47] )
      ( u_bank0.u_key_ram0.u_macro wd_in[46] ) ( u_bank0.u_key_ram0.u_macro wd_in[45] )
      ( u_bank0.u_key_ram0.u_macro wd_in[44] ) ( u_bank0.u_key_ram0.u_macro wd_in[43] )
      ( u_bank0.u_key_ram0.u_macro wd_in[42] ) ( u_bank0.u_key_ram0.u_macro wd_in[41] )
      ( u_bank0.u_key_ram0.u_macro wd_in[40] ) ( u_bank0.u_key_ram0.u_macro wd_in[39] )
      ( u_bank0.u_key_ram0.u_macro wd_in[38] ) ( u_bank0.u_key_ram0.u_macro wd_in[37] )
      ( u_bank0.u_key_ram0.u_macro wd_in[36] ) ( u_bank0.u_key_ram0.u_macro wd_in[35] )
      ( u_bank0.u_key_ram0.u_macro wd_in[34] ) ( u_bank0.u_key_ram0.u_macro wd_in[33] )
      ( u_bank0.u_key_ram0.u_macro wd_in[32] ) ( u_bank0.u_key_ram0.u_macro wd_in[31] )
      ( u_bank0.u_key_ram0.u_macro wd_in[30] ) ( u_bank0.u_key_ram0.u_macro wd_in[29] )
      ( u_bank0.u_key_ram0.u_macro wd_in[28] ) ( u_bank0.u_key_ram0.u_macro wd_in[27] )
      ( u_bank0.u_key_ram0.u_macro wd_in[26] ) ( u_bank0.u_key_ram0.u_macro wd_in[25] )
      ( u_bank0.u_key_ram0.u_macro wd_in[24] ) ( u_bank0.u_key_ram0.u_macro wd_in[23] )
      ( u_bank0.u_key_ram0.u_macro wd_in[22] ) ( u_bank0.u_key_ram0.u_macro wd_in[21] )
      ( u_bank0.u_key_ram0.u_macro wd_in[20] ) ( u_bank0.u_key_ram0.u_macro wd_in[19] )
      ( u_bank0.u_key_ram0.u_macro wd_in[18] ) ( u_bank0.u_key_ram0.u_macro wd_in[17] )
      ( u_bank0.u_key_ram0.u_macro wd_in[16] ) ( u_bank0.u_key_ram0.u_macro wd_in[15] )
      ( u_bank0.u_key_ram0.u_macro wd_in[14] ) ( u_bank0.u_key_ram0.u_macro wd_in[13] )
      ( u_bank0.u_key_ram0.u_macro wd_in[12] ) ( u_bank0.u_key_ram0.u_macro wd_in[11] )
      ( u_bank0.u_key_ram0.u_macro wd_in[10] ) ( u_bank0.u_key_ram0.u_macro wd_in[9] )
      ( u_bank0.u_key_ram0.u_macro wd_in[8] ) ( u_bank0.u_key_ram0.u_macro wd_in[7] )
      ( u_bank0.u_key_ram0.u_macro wd_in[6] ) ( u_bank0.u_key_ram0.u_macro wd_in[5] )
      ( u_bank0.u_key_ram0.u_macro wd_in[4] ) ( u_bank0.u_key_ram0.u_macro wd_in[3] )
      ( u_bank0.u_key_ram0.u_macro wd_in[2] ) ( u_bank0.u_key_ram0.u_macro wd_in[1] )
      ( u_bank0.u_key_ram0.u_macro addr_in[7] ) ( u_bank0.u_key_ram0.u_macro addr_in[6] )
      ( u_bank0.u_key_ram0.u_macro addr_in[5] ) ( u_bank0.u_key_ram0.u_macro addr_in[4] )
      ( u_bank0.u_key_ram0.u_macro addr_in[3] ) ( u_bank0.u_key_ram0.u_macro addr_in[2] )
      ( u_bank0.u_key_ram0.u_macro addr_in[1] ) ( u_bank0.u_key_ram0.u_macro addr_in[0] )
      ( u_bank0.u_key_ram0.u_macro we_in ) ( u_bank0.u_key_ram0.u_macro ce_in ) ( u_observe_xor A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_bank0.head$_DFF_P_ SE ) ( u_bank0.key\[0\]$_DFF_P_ SE )
      ( u_bank0.u_key_ram0.observe\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( u_mode_inv A ) ( scan_out_gate_0 B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_bank0.head$_DFF_P_ SI ) ( u_bank0_head_inv A ) + USE SIGNAL ;
    - scan_out_gated_0 ( PIN scan_out[0] ) ( scan_out_gate_0 Y ) + USE SIGNAL ;
    - head_d ( u_bank0.head$_DFF_P_ D ) ( u_bank0_head_inv Y ) + USE SIGNAL ;
    - head_q ( u_bank0.head$_DFF_P_ QN ) ( u_bank0.u_key_ram0.u_macro wd_in[0] ) ( u_write_inv A )
      ( u_bank0.key\[0\]$_DFF_P_ SI ) ( u_observe_xor B ) + USE SIGNAL ;
    - mode_n ( u_mode_inv Y ) ( u_bypass_and A ) ( u_bypass A1 ) + USE SIGNAL ;
    - write_n ( u_write_inv Y ) ( u_bypass_and B ) + USE SIGNAL ;
    - write_sel ( u_bypass_and Y ) ( u_bypass B ) + USE SIGNAL ;
    - mem_rd_0 ( u_bank0.u_key_ram0.u_macro rd_out[0] ) ( u_bypass A2 ) + USE SIGNAL ;
    - read_n ( u_bypass Y ) ( u_bank0.key\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - key_q ( u_bank0.key\[0\]$_DFF_P_ QN ) ( u_bank0.u_key_ram0.observe\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - observe_d ( u_observe_xor Y ) ( u_bank0.u_key_ram0.observe\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - observe_q ( u_bank0.u_key_ram0.observe\[0\]$_DFF_P_ QN ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - mem_rd_1 ( u_bank0.u_key_ram0.u_macro rd_out[1] ) + USE SIGNAL ;
    - mem_rd_2 ( u_bank0.u_key_ram0.u_macro rd_out[2] ) + USE SIGNAL ;
    - mem_rd_3 ( u_bank0.u_key_ram0.u_macro rd_out[3] ) + USE SIGNAL ;
    - mem_rd_4 ( u_bank0.u_key_ram0.u_macro rd_out[4] ) + USE SIGNAL ;
    - mem_rd_5 ( u_bank0.u_key_ram0.u_macro rd_out[5] ) + USE SIGNAL ;
    - mem_rd_6 ( u_bank0.u_key_ram0.u_macro rd_out[6] ) + USE SIGNAL ;
    - mem_rd_7 ( u_bank0.u_key_ram0.u_macro rd_out[7] ) + USE SIGNAL ;
    - mem_rd_8 ( u_bank0.u_key_ram0.u_macro rd_out[8] ) + USE SIGNAL ;
    - mem_rd_9 ( u_bank0.u_key_ram0.u_macro rd_out[9] ) + USE SIGNAL ;
    - mem_rd_10 ( u_bank0.u_key_ram0.u_macro rd_out[10] ) + USE SIGNAL ;
    - mem_rd_11 ( u_bank0.u_key_ram0.u_macro rd_out[11] ) + USE SIGNAL ;
    - mem_rd_12 ( u_bank0.u_key_ram0.u_macro rd_out[12] ) + USE SIGNAL ;
    - mem_rd_13 ( u_bank0.u_key_ram0.u_macro rd_out[13] ) + USE SIGNAL ;
    - mem_rd_14 ( u_bank0.u_key_ram0.u_macro rd_out[14] ) + USE SIGNAL ;
    - mem_rd_15 ( u_bank0.u_key_ram0.u_macro rd_out[15] ) + USE SIGNAL ;
    - mem_rd_16 ( u_bank0.u_key_ram0.u_macro rd_out[16] ) + USE SIGNAL ;
    - mem_rd_17 ( u_bank0.u_key_ram0.u_macro rd_out[17] ) + USE SIGNAL ;
    - mem_rd_18 ( u_bank0.u_key_ram0.u_macro rd_out[18] ) + USE SIGNAL ;
    - mem_rd_19 ( u_bank0.u_key_ram0.u_macro rd_out[19] ) + USE SIGNAL ;
    - mem_rd_20 ( u_bank0.u_key_ram0.u_macro rd_out[20] ) + USE SIGNAL ;
    - mem_rd_21 ( u_bank0.u_key_ram0.u_macro rd_out[21] ) + USE SIGNAL ;
    - mem_rd_22 ( u_bank0.u_key_ram0.u_macro rd_out[22] ) + USE SIGNAL ;
    - mem_rd_23 ( u_bank0.u_key_ram0.u_macro rd_out[23] ) + USE SIGNAL ;
    - mem_rd_24 ( u_bank0.u_key_ram0.u_macro rd_out[24] ) + USE SIGNAL ;
    - mem_rd_25 ( u_bank0.u_key_ram0.u_macro rd_out[25] ) + USE SIGNAL ;
    - mem_rd_26 ( u_bank0.u_key_ram0.u_macro rd_out[26] ) + USE SIGNAL ;
    - mem_rd_27 ( u_bank0.u_key_ram0.u_macro rd_out[27] ) + USE SIGNAL ;
    - mem_rd_28 ( u_bank0.u_key_ram0.u_macro rd_out[28] ) + USE SIGNAL ;
    - mem_rd_29 ( u_bank0.u_key_ram0.u_macro rd_out[29] ) + USE SIGNAL ;
    - mem_rd_30 ( u_bank0.u_key_ram0.u_macro rd_out[30] ) + USE SIGNAL ;
    - mem_rd_31 ( u_bank0.u_key_ram0.u_macro rd_out[31] ) + USE SIGNAL ;
    - mem_rd_32 ( u_bank0.u_key_ram0.u_macro rd_out[32] ) + USE SIGNAL ;
    - mem_rd_33 ( u_bank0.u_key_ram0.u_macro rd_out[33] ) + USE SIGNAL ;
    - mem_rd_34 ( u_bank0.u_key_ram0.u_macro rd_out[34] ) + USE SIGNAL ;
    - mem_rd_35 ( u_bank0.u_key_ram0.u_macro rd_out[35] ) + USE SIGNAL ;
    - mem_rd_36 ( u_bank0.u_key_ram0.u_macro rd_out[36] ) + USE SIGNAL ;
    - mem_rd_37 ( u_bank0.u_key_ram0.u_macro rd_out[37] ) + USE SIGNAL ;
    - mem_rd_38 ( u_bank0.u_key_ram0.u_macro rd_out[38] ) + USE SIGNAL ;
    - mem_rd_39 ( u_bank0.u_key_ram0.u_macro rd_out[39] ) + USE SIGNAL ;
    - mem_rd_40 ( u_bank0.u_key_ram0.u_macro rd_out[40] ) + USE SIGNAL ;
    - mem_rd_41 ( u_bank0.u_key_ram0.u_macro rd_out[41] ) + USE SIGNAL ;
    - mem_rd_42 ( u_bank0.u_key_ram0.u_macro rd_out[42] ) + USE SIGNAL ;
    - mem_rd_43 ( u_bank0.u_key_ram0.u_macro rd_out[43] ) + USE SIGNAL ;
    - mem_rd_44 ( u_bank0.u_key_ram0.u_macro rd_out[44] ) + USE SIGNAL ;
    - mem_rd_45 ( u_bank0.u_key_ram0.u_macro rd_out[45] ) + USE SIGNAL ;
    - mem_rd_46 ( u_bank0.u_key_ram0.u_macro rd_out[46] ) + USE SIGNAL ;
    - mem_rd_47 ( u_bank0.u_key_ram0.u_macro rd_out[47] ) + USE SIGNAL ;
    - mem_rd_48 ( u_bank0.u_key_ram0.u_macro rd_out[48] ) + USE SIGNAL ;
    - mem_rd_49 ( u_bank0.u_key_ram0.u_macro rd_out[49] ) + USE SIGNAL ;
    - mem_rd_50 ( u_bank0.u_key_ram0.u_macro rd_out[50] ) + USE SIGNAL ;
    - mem_rd_51 ( u_bank0.u_key_ram0.u_macro rd_out[51] ) + USE SIGNAL ;
    - mem_rd_52 ( u_bank0.u_key_ram0.u_macro rd_out[52] ) + USE SIGNAL ;
    - mem_rd_53 ( u_bank0.u_key_ram0.u_macro rd_out[53] ) + USE SIGNAL ;
    - mem_rd_54 ( u_bank0.u_key_ram0.u_macro rd_out[54] ) + USE SIGNAL ;
    - mem_rd_55 ( u_bank0.u_key_ram0.u_macro rd_out[55] ) + USE SIGNAL ;
    - mem_rd_56 ( u_bank0.u_key_ram0.u_macro rd_out[56] ) + USE SIGNAL ;
    - mem_rd_57 ( u_bank0.u_key_ram0.u_macro rd_out[57] ) + USE SIGNAL ;
    - mem_rd_58 ( u_bank0.u_key_ram0.u_macro rd_out[58] ) + USE SIGNAL ;
    - mem_rd_59 ( u_bank0.u_key_ram0.u_macro rd_out[59] ) + USE SIGNAL ;
    - mem_rd_60 ( u_bank0.u_key_ram0.u_macro rd_out[60] ) + USE SIGNAL ;
    - mem_rd_61 ( u_bank0.u_key_ram0.u_macro rd_out[61] ) + USE SIGNAL ;
    - mem_rd_62 ( u_bank0.u_key_ram0.u_macro rd_out[62] ) + USE SIGNAL ;
    - mem_rd_63 ( u_bank0.u_key_ram0.u_macro rd_out[63] ) + USE SIGNAL ;
    - mem_rd_64 ( u_bank0.u_key_ram0.u_macro rd_out[64] ) + USE SIGNAL ;
    - mem_rd_65 ( u_bank0.u_key_ram0.u_macro rd_out[65] ) + USE SIGNAL ;
    - mem_rd_66 ( u_bank0.u_key_ram0.u_macro rd_out[66] ) + USE SIGNAL ;
    - mem_rd_67 ( u_bank0.u_key_ram0.u_macro rd_out[67] ) + USE SIGNAL ;
    - mem_rd_68 ( u_bank0.u_key_ram0.u_macro rd_out[68] ) + USE SIGNAL ;
    - mem_rd_69 ( u_bank0.u_key_ram0.u_macro rd_out[69] ) + USE SIGNAL ;
    - mem_rd_70 ( u_bank0.u_key_ram0.u_macro rd_out[70] ) + USE SIGNAL ;
    - mem_rd_71 ( u_bank0.u_key_ram0.u_macro rd_out[71] ) + USE SIGNAL ;
    - mem_rd_72 ( u_bank0.u_key_ram0.u_macro rd_out[72] ) + USE SIGNAL ;
    - mem_rd_73 ( u_bank0.u_key_ram0.u_macro rd_out[73] ) + USE SIGNAL ;
    - mem_rd_74 ( u_bank0.u_key_ram0.u_macro rd_out[74] ) + USE SIGNAL ;
    - mem_rd_75 ( u_bank0.u_key_ram0.u_macro rd_out[75] ) + USE SIGNAL ;
    - mem_rd_76 ( u_bank0.u_key_ram0.u_macro rd_out[76] ) + USE SIGNAL ;
    - mem_rd_77 ( u_bank0.u_key_ram0.u_macro rd_out[77] ) + USE SIGNAL ;
    - mem_rd_78 ( u_bank0.u_key_ram0.u_macro rd_out[78] ) + USE SIGNAL ;
    - mem_rd_79 ( u_bank0.u_key_ram0.u_macro rd_out[79] ) + USE SIGNAL ;
    - mem_rd_80 ( u_bank0.u_key_ram0.u_macro rd_out[80] ) + USE SIGNAL ;
    - mem_rd_81 ( u_bank0.u_key_ram0.u_macro rd_out[81] ) + USE SIGNAL ;
    - mem_rd_82 ( u_bank0.u_key_ram0.u_macro rd_out[82] ) + USE SIGNAL ;
    - mem_rd_83 ( u_bank0.u_key_ram0.u_macro rd_out[83] ) + USE SIGNAL ;
    - mem_rd_84 ( u_bank0.u_key_ram0.u_macro rd_out[84] ) + USE SIGNAL ;
    - mem_rd_85 ( u_bank0.u_key_ram0.u_macro rd_out[85] ) + USE SIGNAL ;
    - mem_rd_86 ( u_bank0.u_key_ram0.u_macro rd_out[86] ) + USE SIGNAL ;
    - mem_rd_87 ( u_bank0.u_key_ram0.u_macro rd_out[87] ) + USE SIGNAL ;
    - mem_rd_88 ( u_bank0.u_key_ram0.u_macro rd_out[88] ) + USE SIGNAL ;
    - mem_rd_89 ( u_bank0.u_key_ram0.u_macro rd_out[89] ) + USE SIGNAL ;
    - mem_rd_90 ( u_bank0.u_key_ram0.u_macro rd_out[90] ) + USE SIGNAL ;
    - mem_rd_91 ( u_bank0.u_key_ram0.u_macro rd_out[91] ) + USE SIGNAL ;
    - mem_rd_92 ( u_bank0.u_key_ram0.u_macro rd_out[92] ) + USE SIGNAL ;
    - mem_rd_93 ( u_bank0.u_key_ram0.u_macro rd_out[93] ) + USE SIGNAL ;
    - mem_rd_94 ( u_bank0.u_key_ram0.u_macro rd_out[94] ) + USE SIGNAL ;
    - mem_rd_95 ( u_bank0.u_key_ram0.u_macro rd_out[95] ) + USE SIGNAL ;
    - mem_rd_96 ( u_bank0.u_key_ram0.u_macro rd_out[96] ) + USE SIGNAL ;
    - mem_rd_97 ( u_bank0.u_key_ram0.u_macro rd_out[97] ) + USE SIGNAL ;
    - mem_rd_98 ( u_bank0.u_key_ram0.u_macro rd_out[98] ) + USE SIGNAL ;
    - mem_rd_99 ( u_bank0.u_key_ram0.u_macro rd_out[99] ) + USE SIGNAL ;
    - mem_rd_100 ( u_bank0.u_key_ram0.u_macro rd_out[100] ) + USE SIGNAL ;
    - mem_rd_101 ( u_bank0.u_key_ram0.u_macro rd_out[101] ) + USE SIGNAL ;
    - mem_rd_102 ( u_bank0.u_key_ram0.u_macro rd_out[102] ) + USE SIGNAL ;
    - mem_rd_103 ( u_bank0.u_key_ram0.u_macro rd_out[103] ) + USE SIGNAL ;
    - mem_rd_104 ( u_bank0.u_key_ram0.u_macro rd_out[104] ) + USE SIGNAL ;
    - mem_rd_105 ( u_bank0.u_key_ram0.u_macro rd_out[105] ) + USE SIGNAL ;
    - mem_rd_106 ( u_bank0.u_key_ram0.u_macro rd_out[106] ) + USE SIGNAL ;
    - mem_rd_107 ( u_bank0.u_key_ram0.u_macro rd_out[107] ) + USE SIGNAL ;
    - mem_rd_108 ( u_bank0.u_key_ram0.u_macro rd_out[108] ) + USE SIGNAL ;
    - mem_rd_109 ( u_bank0.u_key_ram0.u_macro rd_out[109] ) + USE SIGNAL ;
    - mem_rd_110 ( u_bank0.u_key_ram0.u_macro rd_out[110] ) + USE SIGNAL ;
    - mem_rd_111 ( u_bank0.u_key_ram0.u_macro rd_out[111] ) + USE SIGNAL ;
    - mem_rd_112 ( u_bank0.u_key_ram0.u_macro rd_out[112] ) + USE SIGNAL ;
    - mem_rd_113 ( u_bank0.u_key_ram0.u_macro rd_out[113] ) + USE SIGNAL ;
    - mem_rd_114 ( u_bank0.u_key_ram0.u_macro rd_out[114] ) + USE SIGNAL ;
    - mem_rd_115 ( u_bank0.u_key_ram0.u_macro rd_out[115] ) + USE SIGNAL ;
    - mem_rd_116 ( u_bank0.u_key_ram0.u_macro rd_out[116] ) + USE SIGNAL ;
    - mem_rd_117 ( u_bank0.u_key_ram0.u_macro rd_out[117] ) + USE SIGNAL ;
    - mem_rd_118 ( u_bank0.u_key_ram0.u_macro rd_out[118] ) + USE SIGNAL ;
    - mem_rd_119 ( u_bank0.u_key_ram0.u_macro rd_out[119] ) + USE SIGNAL ;
    - mem_rd_120 ( u_bank0.u_key_ram0.u_macro rd_out[120] ) + USE SIGNAL ;
    - mem_rd_121 ( u_bank0.u_key_ram0.u_macro rd_out[121] ) + USE SIGNAL ;
    - mem_rd_122 ( u_bank0.u_key_ram0.u_macro rd_out[122] ) + USE SIGNAL ;
    - mem_rd_123 ( u_bank0.u_key_ram0.u_macro rd_out[123] ) + USE SIGNAL ;
    - mem_rd_124 ( u_bank0.u_key_ram0.u_macro rd_out[124] ) + USE SIGNAL ;
    - mem_rd_125 ( u_bank0.u_key_ram0.u_macro rd_out[125] ) + USE SIGNAL ;
    - mem_rd_126 ( u_bank0.u_key_ram0.u_macro rd_out[126] ) + USE SIGNAL ;
    - mem_rd_127 ( u_bank0.u_key_ram0.u_macro rd_out[127] ) + USE SIGNAL ;
END NETS
END DESIGN
