// Memory, clock gate and flip-flop for the sequential fault simulator
//
// u_ram (fakeram_256x128) takes ce_in from mem_ce, we_in from mem_we, addr_in[0]
// from mem_addr and addr_in[7:1] from the tie u_tie, and every wd_in bit from
// mem_wd. rd_out[0] is the D of u_hold, a scan flop clocked through u_gate
// (ICGx1, ENA from gate_en, SE from scan_en). q is u_hold's QN through u_q_inv,
// so q shows the bit that u_hold last took. The chain is scan_in[0], u_hold,
// scan_out_gate_0 (with scan_mode), scan_out[0].
//
// The vectors (self_test_vectors.txt) write 1 to row 0 and 0 to row 1, read
// row 0, row 1 and row 0 again with the gate open, then close the gate and read
// row 1, so that u_hold keeps its 1 while rd_out[0] is 0. Every flop and memory
// word starts unknown, and the memory's read data is unknown after a write or an
// idle cycle.

module tme (clk,
    gate_en,
    mem_addr,
    mem_ce,
    mem_wd,
    mem_we,
    q,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input clk;
 input gate_en;
 input mem_addr;
 input mem_ce;
 input mem_wd;
 input mem_we;
 input scan_en;
 input scan_mode;
 input [0:0] scan_in;
 output q;
 output [0:0] scan_out;

 wire gclk;
 wire hold_qn;
 wire scan_out_gated_0;
 wire zero;
 wire rd_0;
 wire rd_1;
 wire rd_2;
 wire rd_3;
 wire rd_4;
 wire rd_5;
 wire rd_6;
 wire rd_7;
 wire rd_8;
 wire rd_9;
 wire rd_10;
 wire rd_11;
 wire rd_12;
 wire rd_13;
 wire rd_14;
 wire rd_15;
 wire rd_16;
 wire rd_17;
 wire rd_18;
 wire rd_19;
 wire rd_20;
 wire rd_21;
 wire rd_22;
 wire rd_23;
 wire rd_24;
 wire rd_25;
 wire rd_26;
 wire rd_27;
 wire rd_28;
 wire rd_29;
 wire rd_30;
 wire rd_31;
 wire rd_32;
 wire rd_33;
 wire rd_34;
 wire rd_35;
 wire rd_36;
 wire rd_37;
 wire rd_38;
 wire rd_39;
 wire rd_40;
 wire rd_41;
 wire rd_42;
 wire rd_43;
 wire rd_44;
 wire rd_45;
 wire rd_46;
 wire rd_47;
 wire rd_48;
 wire rd_49;
 wire rd_50;
 wire rd_51;
 wire rd_52;
 wire rd_53;
 wire rd_54;
 wire rd_55;
 wire rd_56;
 wire rd_57;
 wire rd_58;
 wire rd_59;
 wire rd_60;
 wire rd_61;
 wire rd_62;
 wire rd_63;
 wire rd_64;
 wire rd_65;
 wire rd_66;
 wire rd_67;
 wire rd_68;
 wire rd_69;
 wire rd_70;
 wire rd_71;
 wire rd_72;
 wire rd_73;
 wire rd_74;
 wire rd_75;
 wire rd_76;
 wire rd_77;
 wire rd_78;
 wire rd_79;
 wire rd_80;
 wire rd_81;
 wire rd_82;
 wire rd_83;
 wire rd_84;
 wire rd_85;
 wire rd_86;
 wire rd_87;
 wire rd_88;
 wire rd_89;
 wire rd_90;
 wire rd_91;
 wire rd_92;
 wire rd_93;
 wire rd_94;
 wire rd_95;
 wire rd_96;
 wire rd_97;
 wire rd_98;
 wire rd_99;
 wire rd_100;
 wire rd_101;
 wire rd_102;
 wire rd_103;
 wire rd_104;
 wire rd_105;
 wire rd_106;
 wire rd_107;
 wire rd_108;
 wire rd_109;
 wire rd_110;
 wire rd_111;
 wire rd_112;
 wire rd_113;
 wire rd_114;
 wire rd_115;
 wire rd_116;
 wire rd_117;
 wire rd_118;
 wire rd_119;
 wire rd_120;
 wire rd_121;
 wire rd_122;
 wire rd_123;
 wire rd_124;
 wire rd_125;
 wire rd_126;
 wire rd_127;

 fakeram_256x128 u_ram (.rd_out({rd_127,
    rd_126,
    rd_125,
    rd_124,
    rd_123,
    rd_122,
    rd_121,
    rd_120,
    rd_119,
    rd_118,
    rd_117,
    rd_116,
    rd_115,
    rd_114,
    rd_113,
    rd_112,
    rd_111,
    rd_110,
    rd_109,
    rd_108,
    rd_107,
    rd_106,
    rd_105,
    rd_104,
    rd_103,
    rd_102,
    rd_101,
    rd_100,
    rd_99,
    rd_98,
    rd_97,
    rd_96,
    rd_95,
    rd_94,
    rd_93,
    rd_92,
    rd_91,
    rd_90,
    rd_89,
    rd_88,
    rd_87,
    rd_86,
    rd_85,
    rd_84,
    rd_83,
    rd_82,
    rd_81,
    rd_80,
    rd_79,
    rd_78,
    rd_77,
    rd_76,
    rd_75,
    rd_74,
    rd_73,
    rd_72,
    rd_71,
    rd_70,
    rd_69,
    rd_68,
    rd_67,
    rd_66,
    rd_65,
    rd_64,
    rd_63,
    rd_62,
    rd_61,
    rd_60,
    rd_59,
    rd_58,
    rd_57,
    rd_56,
    rd_55,
    rd_54,
    rd_53,
    rd_52,
    rd_51,
    rd_50,
    rd_49,
    rd_48,
    rd_47,
    rd_46,
    rd_45,
    rd_44,
    rd_43,
    rd_42,
    rd_41,
    rd_40,
    rd_39,
    rd_38,
    rd_37,
    rd_36,
    rd_35,
    rd_34,
    rd_33,
    rd_32,
    rd_31,
    rd_30,
    rd_29,
    rd_28,
    rd_27,
    rd_26,
    rd_25,
    rd_24,
    rd_23,
    rd_22,
    rd_21,
    rd_20,
    rd_19,
    rd_18,
    rd_17,
    rd_16,
    rd_15,
    rd_14,
    rd_13,
    rd_12,
    rd_11,
    rd_10,
    rd_9,
    rd_8,
    rd_7,
    rd_6,
    rd_5,
    rd_4,
    rd_3,
    rd_2,
    rd_1,
    rd_0}),
    .wd_in({mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd,
    mem_wd}),
    .addr_in({zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    mem_addr}),
    .we_in(mem_we),
    .ce_in(mem_ce),
    .clk(clk));
 TIELOx1_ASAP7_75t_R u_tie (.L(zero));
 ICGx1_ASAP7_75t_R u_gate (.CLK(clk),
    .ENA(gate_en),
    .SE(scan_en),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \u_hold$_DFF_P_  (.CLK(gclk),
    .D(rd_0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(hold_qn));
 INVx1_ASAP7_75t_R u_q_inv (.A(hold_qn),
    .Y(q));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(hold_qn),
    .B(scan_mode),
    .Y(scan_out_gated_0));
 assign scan_out[0] = scan_out_gated_0;
endmodule
