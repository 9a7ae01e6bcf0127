// A memory with a test collar: read data from the write data in scan mode
//
// Chain order: u_bank0.head, u_bank0.key[0], u_bank0.u_key_ram0.observe[0].
// head takes D = !scan_in[0] and drives the macro's wd_in[0]. key[0] takes
// D = read_n, the output of u_bypass, an AOI21 with A1 = !scan_mode, A2 =
// rd_out[0] and B = scan_mode & head_q (u_bypass_and, a NOR2 of the inverted
// scan_mode and head_q), so read_n = !head_q in scan mode and never depends on
// the macro. observe[0] takes D = mem_in ^ head_q (u_observe_xor). Every other
// macro input is driven by the port mem_in and the macro clock by clk.
//
// In each capture key[0] is clocked and stores the bypass value, so every
// capture pattern captures through the collar, and observe[0] does so as well
// where mem_in ^ head_q differs from its load. No register takes the macro's
// read data, so no unload bit is unknown.
module tme (clk,
    mem_in,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input clk;
 input mem_in;
 input scan_en;
 input scan_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire head_d;
 wire head_q;
 wire key_q;
 wire mem_rd_0;
 wire mem_rd_1;
 wire mem_rd_10;
 wire mem_rd_100;
 wire mem_rd_101;
 wire mem_rd_102;
 wire mem_rd_103;
 wire mem_rd_104;
 wire mem_rd_105;
 wire mem_rd_106;
 wire mem_rd_107;
 wire mem_rd_108;
 wire mem_rd_109;
 wire mem_rd_11;
 wire mem_rd_110;
 wire mem_rd_111;
 wire mem_rd_112;
 wire mem_rd_113;
 wire mem_rd_114;
 wire mem_rd_115;
 wire mem_rd_116;
 wire mem_rd_117;
 wire mem_rd_118;
 wire mem_rd_119;
 wire mem_rd_12;
 wire mem_rd_120;
 wire mem_rd_121;
 wire mem_rd_122;
 wire mem_rd_123;
 wire mem_rd_124;
 wire mem_rd_125;
 wire mem_rd_126;
 wire mem_rd_127;
 wire mem_rd_13;
 wire mem_rd_14;
 wire mem_rd_15;
 wire mem_rd_16;
 wire mem_rd_17;
 wire mem_rd_18;
 wire mem_rd_19;
 wire mem_rd_2;
 wire mem_rd_20;
 wire mem_rd_21;
 wire mem_rd_22;
 wire mem_rd_23;
 wire mem_rd_24;
 wire mem_rd_25;
 wire mem_rd_26;
 wire mem_rd_27;
 wire mem_rd_28;
 wire mem_rd_29;
 wire mem_rd_3;
 wire mem_rd_30;
 wire mem_rd_31;
 wire mem_rd_32;
 wire mem_rd_33;
 wire mem_rd_34;
 wire mem_rd_35;
 wire mem_rd_36;
 wire mem_rd_37;
 wire mem_rd_38;
 wire mem_rd_39;
 wire mem_rd_4;
 wire mem_rd_40;
 wire mem_rd_41;
 wire mem_rd_42;
 wire mem_rd_43;
 wire mem_rd_44;
 wire mem_rd_45;
 wire mem_rd_46;
 wire mem_rd_47;
 wire mem_rd_48;
 wire mem_rd_49;
 wire mem_rd_5;
 wire mem_rd_50;
 wire mem_rd_51;
 wire mem_rd_52;
 wire mem_rd_53;
 wire mem_rd_54;
 wire mem_rd_55;
 wire mem_rd_56;
 wire mem_rd_57;
 wire mem_rd_58;
 wire mem_rd_59;
 wire mem_rd_6;
 wire mem_rd_60;
 wire mem_rd_61;
 wire mem_rd_62;
 wire mem_rd_63;
 wire mem_rd_64;
 wire mem_rd_65;
 wire mem_rd_66;
 wire mem_rd_67;
 wire mem_rd_68;
 wire mem_rd_69;
 wire mem_rd_7;
 wire mem_rd_70;
 wire mem_rd_71;
 wire mem_rd_72;
 wire mem_rd_73;
 wire mem_rd_74;
 wire mem_rd_75;
 wire mem_rd_76;
 wire mem_rd_77;
 wire mem_rd_78;
 wire mem_rd_79;
 wire mem_rd_8;
 wire mem_rd_80;
 wire mem_rd_81;
 wire mem_rd_82;
 wire mem_rd_83;
 wire mem_rd_84;
 wire mem_rd_85;
 wire mem_rd_86;
 wire mem_rd_87;
 wire mem_rd_88;
 wire mem_rd_89;
 wire mem_rd_9;
 wire mem_rd_90;
 wire mem_rd_91;
 wire mem_rd_92;
 wire mem_rd_93;
 wire mem_rd_94;
 wire mem_rd_95;
 wire mem_rd_96;
 wire mem_rd_97;
 wire mem_rd_98;
 wire mem_rd_99;
 wire mode_n;
 wire observe_d;
 wire observe_q;
 wire read_n;
 wire scan_out_gated_0;
 wire write_n;
 wire write_sel;
 fakeram_256x128 \u_bank0.u_key_ram0.u_macro  (.rd_out({mem_rd_127,
    mem_rd_126,
    mem_rd_125,
    mem_rd_124,
    mem_rd_123,
    mem_rd_122,
    mem_rd_121,
    mem_rd_120,
    mem_rd_119,
    mem_rd_118,
    mem_rd_117,
    mem_rd_116,
    mem_rd_115,
    mem_rd_114,
    mem_rd_113,
    mem_rd_112,
    mem_rd_111,
    mem_rd_110,
    mem_rd_109,
    mem_rd_108,
    mem_rd_107,
    mem_rd_106,
    mem_rd_105,
    mem_rd_104,
    mem_rd_103,
    mem_rd_102,
    mem_rd_101,
    mem_rd_100,
    mem_rd_99,
    mem_rd_98,
    mem_rd_97,
    mem_rd_96,
    mem_rd_95,
    mem_rd_94,
    mem_rd_93,
    mem_rd_92,
    mem_rd_91,
    mem_rd_90,
    mem_rd_89,
    mem_rd_88,
    mem_rd_87,
    mem_rd_86,
    mem_rd_85,
    mem_rd_84,
    mem_rd_83,
    mem_rd_82,
    mem_rd_81,
    mem_rd_80,
    mem_rd_79,
    mem_rd_78,
    mem_rd_77,
    mem_rd_76,
    mem_rd_75,
    mem_rd_74,
    mem_rd_73,
    mem_rd_72,
    mem_rd_71,
    mem_rd_70,
    mem_rd_69,
    mem_rd_68,
    mem_rd_67,
    mem_rd_66,
    mem_rd_65,
    mem_rd_64,
    mem_rd_63,
    mem_rd_62,
    mem_rd_61,
    mem_rd_60,
    mem_rd_59,
    mem_rd_58,
    mem_rd_57,
    mem_rd_56,
    mem_rd_55,
    mem_rd_54,
    mem_rd_53,
    mem_rd_52,
    mem_rd_51,
    mem_rd_50,
    mem_rd_49,
    mem_rd_48,
    mem_rd_47,
    mem_rd_46,
    mem_rd_45,
    mem_rd_44,
    mem_rd_43,
    mem_rd_42,
    mem_rd_41,
    mem_rd_40,
    mem_rd_39,
    mem_rd_38,
    mem_rd_37,
    mem_rd_36,
    mem_rd_35,
    mem_rd_34,
    mem_rd_33,
    mem_rd_32,
    mem_rd_31,
    mem_rd_30,
    mem_rd_29,
    mem_rd_28,
    mem_rd_27,
    mem_rd_26,
    mem_rd_25,
    mem_rd_24,
    mem_rd_23,
    mem_rd_22,
    mem_rd_21,
    mem_rd_20,
    mem_rd_19,
    mem_rd_18,
    mem_rd_17,
    mem_rd_16,
    mem_rd_15,
    mem_rd_14,
    mem_rd_13,
    mem_rd_12,
    mem_rd_11,
    mem_rd_10,
    mem_rd_9,
    mem_rd_8,
    mem_rd_7,
    mem_rd_6,
    mem_rd_5,
    mem_rd_4,
    mem_rd_3,
    mem_rd_2,
    mem_rd_1,
    mem_rd_0}),
    .wd_in({mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    head_q}),
    .addr_in({mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in,
    mem_in}),
    .we_in(mem_in),
    .ce_in(mem_in),
    .clk(clk));
 SDFHx1_ASAP7_75t_R \u_bank0.head$_DFF_P_  (.CLK(clk),
    .D(head_d),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(head_q));
 INVx1_ASAP7_75t_R u_bank0_head_inv (.A(scan_in[0]),
    .Y(head_d));
 INVx1_ASAP7_75t_R u_mode_inv (.A(scan_mode),
    .Y(mode_n));
 INVx1_ASAP7_75t_R u_write_inv (.A(head_q),
    .Y(write_n));
 NOR2xp33_ASAP7_75t_R u_bypass_and (.A(mode_n),
    .B(write_n),
    .Y(write_sel));
 AOI21xp33_ASAP7_75t_R u_bypass (.A1(mode_n),
    .A2(mem_rd_0),
    .B(write_sel),
    .Y(read_n));
 SDFHx1_ASAP7_75t_R \u_bank0.key[0]$_DFF_P_  (.CLK(clk),
    .D(read_n),
    .SE(scan_en),
    .SI(head_q),
    .QN(key_q));
 XOR2xp5_ASAP7_75t_R u_observe_xor (.A(mem_in),
    .B(head_q),
    .Y(observe_d));
 SDFHx1_ASAP7_75t_R \u_bank0.u_key_ram0.observe[0]$_DFF_P_  (.CLK(clk),
    .D(observe_d),
    .SE(scan_en),
    .SI(key_q),
    .QN(observe_q));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(observe_q),
    .B(scan_mode),
    .Y(scan_out_gated_0));
 assign scan_out[0] = scan_out_gated_0;
endmodule
