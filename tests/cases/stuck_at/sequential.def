VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - u_ram fakeram_256x128 + FIXED ( 10000 10000 ) N ;
    - u_tie TIELOx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_hold$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_q_inv INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - gate_en + NET gate_en + DIRECTION INPUT + USE SIGNAL ;
    - mem_addr + NET mem_addr + DIRECTION INPUT + USE SIGNAL ;
    - mem_ce + NET mem_ce + DIRECTION INPUT + USE SIGNAL ;
    - mem_wd + NET mem_wd + DIRECTION INPUT + USE SIGNAL ;
    - mem_we + NET mem_we + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out_gated_0 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 142 ;
    - clk ( PIN clk ) ( u_ram clk ) ( u_gate CLK ) + USE CLOCK ;
    - gclk ( u_gate GCLK ) ( u_hold$_DFF_P_ CLK ) + USE CLOCK ;
    - gate_en ( PIN gate_en ) ( u_gate ENA ) + USE SIGNAL ;
    - mem_addr ( PIN mem_addr ) ( u_ram addr_in[0] ) + USE SIGNAL ;
    - mem_ce ( PIN mem_ce ) ( u_ram ce_in ) + USE SIGNAL ;
    - mem_we ( PIN mem_we ) ( u_ram we_in ) + USE SIGNAL ;
    - mem_wd ( PIN mem_wd ) ( u_ram wd_in[127] ) ( u_ram wd_in[126] ) ( u_ram wd_in[125] ) ( u_ram wd_in[124] ) ( u_ram wd_in[123] ) ( u_ram wd_in[122] ) ( u_ram wd_in[121] ) ( u_ram wd_in[120] ) ( u_ram wd_in[119] ) ( u_ram wd_in[118] ) ( u_ram wd_in[117] ) ( u_ram wd_in[116] ) ( u_ram wd_in[115] ) ( u_ram wd_in[114] ) ( u_ram wd_in[113] ) ( u_ram wd_in[112] ) ( u_ram wd_in[111] ) ( u_ram wd_in[110] ) ( u_ram wd_in[109] ) ( u_ram wd_in[108] ) ( u_ram wd_in[107] ) ( u_ram wd_in[106] ) ( u_ram wd_in[105] ) ( u_ram wd_in[104] ) ( u_ram wd_in[103] ) ( u_ram wd_in[102] ) ( u_ram wd_in[101] ) ( u_ram wd_in[100] ) ( u_ram wd_in[99] ) ( u_ram wd_in[98] ) ( u_ram wd_in[97] ) ( u_ram wd_in[96] ) ( u_ram wd_in[95] ) ( u_ram wd_in[94] ) ( u_ram wd_in[93] ) ( u_ram wd_in[92] ) ( u_ram wd_in[91] ) ( u_ram wd_in[90] ) ( u_ram wd_in[89] ) ( u_ram wd_in[88] ) ( u_ram wd_in[87] ) ( u_ram wd_in[86] ) ( u_ram wd_in[85] ) ( u_ram wd_in[84] ) ( u_ram wd_in[83] ) ( u_ram wd_in[82] ) ( u_ram wd_in[81] ) ( u_ram wd_in[80] ) ( u_ram wd_in[79] ) ( u_ram wd_in[78] ) ( u_ram wd_in[77] ) ( u_ram wd_in[76] ) ( u_ram wd_in[75] ) ( u_ram wd_in[74] ) ( u_ram wd_in[73] ) ( u_ram wd_in[72] ) ( u_ram wd_in[71] ) ( u_ram wd_in[70] ) ( u_ram wd_in[69] ) ( u_ram wd_in[68] ) ( u_ram wd_in[67] ) ( u_ram wd_in[66] ) ( u_ram wd_in[65] ) ( u_ram wd_in[64] ) ( u_ram wd_in[63] ) ( u_ram wd_in[62] ) ( u_ram wd_in[61] ) ( u_ram wd_in[60] ) ( u_ram wd_in[59] ) ( u_ram wd_in[58] ) ( u_ram wd_in[57] ) ( u_ram wd_in[56] ) ( u_ram wd_in[55] ) ( u_ram wd_in[54] ) ( u_ram wd_in[53] ) ( u_ram wd_in[52] ) ( u_ram wd_in[51] ) ( u_ram wd_in[50] ) ( u_ram wd_in[49] ) ( u_ram wd_in[48] ) ( u_ram wd_in[47] ) ( u_ram wd_in[46] ) ( u_ram wd_in[45] ) ( u_ram wd_in[44] ) ( u_ram wd_in[43] ) ( u_ram wd_in[42] ) ( u_ram wd_in[41] ) ( u_ram wd_in[40] ) ( u_ram wd_in[39] ) ( u_ram wd_in[38] ) ( u_ram wd_in[37] ) ( u_ram wd_in[36] ) ( u_ram wd_in[35] ) ( u_ram wd_in[34] ) ( u_ram wd_in[33] ) ( u_ram wd_in[32] ) ( u_ram wd_in[31] ) ( u_ram wd_in[30] ) ( u_ram wd_in[29] ) ( u_ram wd_in[28] ) ( u_ram wd_in[27] ) ( u_ram wd_in[26] ) ( u_ram wd_in[25] ) ( u_ram wd_in[24] ) ( u_ram wd_in[23] ) ( u_ram wd_in[22] ) ( u_ram wd_in[21] ) ( u_ram wd_in[20] ) ( u_ram wd_in[19] ) ( u_ram wd_in[18] ) ( u_ram wd_in[17] ) ( u_ram wd_in[16] ) ( u_ram wd_in[15] ) ( u_ram wd_in[14] ) ( u_ram wd_in[13] ) ( u_ram wd_in[12] ) ( u_ram wd_in[11] ) ( u_ram wd_in[10] ) ( u_ram wd_in[9] ) ( u_ram wd_in[8] ) ( u_ram wd_in[7] ) ( u_ram wd_in[6] ) ( u_ram wd_in[5] ) ( u_ram wd_in[4] ) ( u_ram wd_in[3] ) ( u_ram wd_in[2] ) ( u_ram wd_in[1] ) ( u_ram wd_in[0] ) + USE SIGNAL ;
    - zero ( u_tie L ) ( u_ram addr_in[7] ) ( u_ram addr_in[6] ) ( u_ram addr_in[5] ) ( u_ram addr_in[4] ) ( u_ram addr_in[3] ) ( u_ram addr_in[2] ) ( u_ram addr_in[1] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_gate SE ) ( u_hold$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( scan_out_gate_0 B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_hold$_DFF_P_ SI ) + USE SIGNAL ;
    - rd_0 ( u_ram rd_out[0] ) ( u_hold$_DFF_P_ D ) + USE SIGNAL ;
    - rd_127 ( u_ram rd_out[127] ) + USE SIGNAL ;
    - rd_126 ( u_ram rd_out[126] ) + USE SIGNAL ;
    - rd_125 ( u_ram rd_out[125] ) + USE SIGNAL ;
    - rd_124 ( u_ram rd_out[124] ) + USE SIGNAL ;
    - rd_123 ( u_ram rd_out[123] ) + USE SIGNAL ;
    - rd_122 ( u_ram rd_out[122] ) + USE SIGNAL ;
    - rd_121 ( u_ram rd_out[121] ) + USE SIGNAL ;
    - rd_120 ( u_ram rd_out[120] ) + USE SIGNAL ;
    - rd_119 ( u_ram rd_out[119] ) + USE SIGNAL ;
    - rd_118 ( u_ram rd_out[118] ) + USE SIGNAL ;
    - rd_117 ( u_ram rd_out[117] ) + USE SIGNAL ;
    - rd_116 ( u_ram rd_out[116] ) + USE SIGNAL ;
    - rd_115 ( u_ram rd_out[115] ) + USE SIGNAL ;
    - rd_114 ( u_ram rd_out[114] ) + USE SIGNAL ;
    - rd_113 ( u_ram rd_out[113] ) + USE SIGNAL ;
    - rd_112 ( u_ram rd_out[112] ) + USE SIGNAL ;
    - rd_111 ( u_ram rd_out[111] ) + USE SIGNAL ;
    - rd_110 ( u_ram rd_out[110] ) + USE SIGNAL ;
    - rd_109 ( u_ram rd_out[109] ) + USE SIGNAL ;
    - rd_108 ( u_ram rd_out[108] ) + USE SIGNAL ;
    - rd_107 ( u_ram rd_out[107] ) + USE SIGNAL ;
    - rd_106 ( u_ram rd_out[106] ) + USE SIGNAL ;
    - rd_105 ( u_ram rd_out[105] ) + USE SIGNAL ;
    - rd_104 ( u_ram rd_out[104] ) + USE SIGNAL ;
    - rd_103 ( u_ram rd_out[103] ) + USE SIGNAL ;
    - rd_102 ( u_ram rd_out[102] ) + USE SIGNAL ;
    - rd_101 ( u_ram rd_out[101] ) + USE SIGNAL ;
    - rd_100 ( u_ram rd_out[100] ) + USE SIGNAL ;
    - rd_99 ( u_ram rd_out[99] ) + USE SIGNAL ;
    - rd_98 ( u_ram rd_out[98] ) + USE SIGNAL ;
    - rd_97 ( u_ram rd_out[97] ) + USE SIGNAL ;
    - rd_96 ( u_ram rd_out[96] ) + USE SIGNAL ;
    - rd_95 ( u_ram rd_out[95] ) + USE SIGNAL ;
    - rd_94 ( u_ram rd_out[94] ) + USE SIGNAL ;
    - rd_93 ( u_ram rd_out[93] ) + USE SIGNAL ;
    - rd_92 ( u_ram rd_out[92] ) + USE SIGNAL ;
    - rd_91 ( u_ram rd_out[91] ) + USE SIGNAL ;
    - rd_90 ( u_ram rd_out[90] ) + USE SIGNAL ;
    - rd_89 ( u_ram rd_out[89] ) + USE SIGNAL ;
    - rd_88 ( u_ram rd_out[88] ) + USE SIGNAL ;
    - rd_87 ( u_ram rd_out[87] ) + USE SIGNAL ;
    - rd_86 ( u_ram rd_out[86] ) + USE SIGNAL ;
    - rd_85 ( u_ram rd_out[85] ) + USE SIGNAL ;
    - rd_84 ( u_ram rd_out[84] ) + USE SIGNAL ;
    - rd_83 ( u_ram rd_out[83] ) + USE SIGNAL ;
    - rd_82 ( u_ram rd_out[82] ) + USE SIGNAL ;
    - rd_81 ( u_ram rd_out[81] ) + USE SIGNAL ;
    - rd_80 ( u_ram rd_out[80] ) + USE SIGNAL ;
    - rd_79 ( u_ram rd_out[79] ) + USE SIGNAL ;
    - rd_78 ( u_ram rd_out[78] ) + USE SIGNAL ;
    - rd_77 ( u_ram rd_out[77] ) + USE SIGNAL ;
    - rd_76 ( u_ram rd_out[76] ) + USE SIGNAL ;
    - rd_75 ( u_ram rd_out[75] ) + USE SIGNAL ;
    - rd_74 ( u_ram rd_out[74] ) + USE SIGNAL ;
    - rd_73 ( u_ram rd_out[73] ) + USE SIGNAL ;
    - rd_72 ( u_ram rd_out[72] ) + USE SIGNAL ;
    - rd_71 ( u_ram rd_out[71] ) + USE SIGNAL ;
    - rd_70 ( u_ram rd_out[70] ) + USE SIGNAL ;
    - rd_69 ( u_ram rd_out[69] ) + USE SIGNAL ;
    - rd_68 ( u_ram rd_out[68] ) + USE SIGNAL ;
    - rd_67 ( u_ram rd_out[67] ) + USE SIGNAL ;
    - rd_66 ( u_ram rd_out[66] ) + USE SIGNAL ;
    - rd_65 ( u_ram rd_out[65] ) + USE SIGNAL ;
    - rd_64 ( u_ram rd_out[64] ) + USE SIGNAL ;
    - rd_63 ( u_ram rd_out[63] ) + USE SIGNAL ;
    - rd_62 ( u_ram rd_out[62] ) + USE SIGNAL ;
    - rd_61 ( u_ram rd_out[61] ) + USE SIGNAL ;
    - rd_60 ( u_ram rd_out[60] ) + USE SIGNAL ;
    - rd_59 ( u_ram rd_out[59] ) + USE SIGNAL ;
    - rd_58 ( u_ram rd_out[58] ) + USE SIGNAL ;
    - rd_57 ( u_ram rd_out[57] ) + USE SIGNAL ;
    - rd_56 ( u_ram rd_out[56] ) + USE SIGNAL ;
    - rd_55 ( u_ram rd_out[55] ) + USE SIGNAL ;
    - rd_54 ( u_ram rd_out[54] ) + USE SIGNAL ;
    - rd_53 ( u_ram rd_out[53] ) + USE SIGNAL ;
    - rd_52 ( u_ram rd_out[52] ) + USE SIGNAL ;
    - rd_51 ( u_ram rd_out[51] ) + USE SIGNAL ;
    - rd_50 ( u_ram rd_out[50] ) + USE SIGNAL ;
    - rd_49 ( u_ram rd_out[49] ) + USE SIGNAL ;
    - rd_48 ( u_ram rd_out[48] ) + USE SIGNAL ;
    - rd_47 ( u_ram rd_out[47] ) + USE SIGNAL ;
    - rd_46 ( u_ram rd_out[46] ) + USE SIGNAL ;
    - rd_45 ( u_ram rd_out[45] ) + USE SIGNAL ;
    - rd_44 ( u_ram rd_out[44] ) + USE SIGNAL ;
    - rd_43 ( u_ram rd_out[43] ) + USE SIGNAL ;
    - rd_42 ( u_ram rd_out[42] ) + USE SIGNAL ;
    - rd_41 ( u_ram rd_out[41] ) + USE SIGNAL ;
    - rd_40 ( u_ram rd_out[40] ) + USE SIGNAL ;
    - rd_39 ( u_ram rd_out[39] ) + USE SIGNAL ;
    - rd_38 ( u_ram rd_out[38] ) + USE SIGNAL ;
    - rd_37 ( u_ram rd_out[37] ) + USE SIGNAL ;
    - rd_36 ( u_ram rd_out[36] ) + USE SIGNAL ;
    - rd_35 ( u_ram rd_out[35] ) + USE SIGNAL ;
    - rd_34 ( u_ram rd_out[34] ) + USE SIGNAL ;
    - rd_33 ( u_ram rd_out[33] ) + USE SIGNAL ;
    - rd_32 ( u_ram rd_out[32] ) + USE SIGNAL ;
    - rd_31 ( u_ram rd_out[31] ) + USE SIGNAL ;
    - rd_30 ( u_ram rd_out[30] ) + USE SIGNAL ;
    - rd_29 ( u_ram rd_out[29] ) + USE SIGNAL ;
    - rd_28 ( u_ram rd_out[28] ) + USE SIGNAL ;
    - rd_27 ( u_ram rd_out[27] ) + USE SIGNAL ;
    - rd_26 ( u_ram rd_out[26] ) + USE SIGNAL ;
    - rd_25 ( u_ram rd_out[25] ) + USE SIGNAL ;
    - rd_24 ( u_ram rd_out[24] ) + USE SIGNAL ;
    - rd_23 ( u_ram rd_out[23] ) + USE SIGNAL ;
    - rd_22 ( u_ram rd_out[22] ) + USE SIGNAL ;
    - rd_21 ( u_ram rd_out[21] ) + USE SIGNAL ;
    - rd_20 ( u_ram rd_out[20] ) + USE SIGNAL ;
    - rd_19 ( u_ram rd_out[19] ) + USE SIGNAL ;
    - rd_18 ( u_ram rd_out[18] ) + USE SIGNAL ;
    - rd_17 ( u_ram rd_out[17] ) + USE SIGNAL ;
    - rd_16 ( u_ram rd_out[16] ) + USE SIGNAL ;
    - rd_15 ( u_ram rd_out[15] ) + USE SIGNAL ;
    - rd_14 ( u_ram rd_out[14] ) + USE SIGNAL ;
    - rd_13 ( u_ram rd_out[13] ) + USE SIGNAL ;
    - rd_12 ( u_ram rd_out[12] ) + USE SIGNAL ;
    - rd_11 ( u_ram rd_out[11] ) + USE SIGNAL ;
    - rd_10 ( u_ram rd_out[10] ) + USE SIGNAL ;
    - rd_9 ( u_ram rd_out[9] ) + USE SIGNAL ;
    - rd_8 ( u_ram rd_out[8] ) + USE SIGNAL ;
    - rd_7 ( u_ram rd_out[7] ) + USE SIGNAL ;
    - rd_6 ( u_ram rd_out[6] ) + USE SIGNAL ;
    - rd_5 ( u_ram rd_out[5] ) + USE SIGNAL ;
    - rd_4 ( u_ram rd_out[4] ) + USE SIGNAL ;
    - rd_3 ( u_ram rd_out[3] ) + USE SIGNAL ;
    - rd_2 ( u_ram rd_out[2] ) + USE SIGNAL ;
    - rd_1 ( u_ram rd_out[1] ) + USE SIGNAL ;
    - hold_qn ( u_hold$_DFF_P_ QN ) ( u_q_inv A ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - q ( PIN q ) ( u_q_inv Y ) + USE SIGNAL ;
    - scan_out_gated_0 ( PIN scan_out[0] ) ( scan_out_gate_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
