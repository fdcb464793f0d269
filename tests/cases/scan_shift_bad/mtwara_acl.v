// ==============================================================================
// mtwara_acl.v : small stitched top netlist with eight partitions
// ==============================================================================

// Four chains of its own (chain 1 on the gated control clock) and the
// sixteen partition chains through their mouth flops.
module mtwara_acl (clk,
    ctl_clk_en,
    key_valid,
    res_valid,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input ctl_clk_en;
 input key_valid;
 output res_valid;
 input scan_en;
 input test_mode;
 input [19:0] scan_in;
 output [19:0] scan_out;

 wire ctl_clk;
 wire t0a;
 wire t0b;
 wire t1a;
 wire t1b;
 wire t2a;
 wire t2an;
 wire t2b;
 wire t3a;
 wire t3b;
 wire t3c;
 wire rv0;
 wire rv1;
 wire mi4;
 wire ps4;
 wire po4;
 wire mo4;
 wire mi5;
 wire ps5;
 wire po5;
 wire mo5;
 wire mi6;
 wire ps6;
 wire po6;
 wire mo6;
 wire mi7;
 wire ps7;
 wire po7;
 wire mo7;
 wire mi8;
 wire ps8;
 wire po8;
 wire mo8;
 wire mi9;
 wire ps9;
 wire po9;
 wire mo9;
 wire mi10;
 wire ps10;
 wire po10;
 wire mo10;
 wire mi11;
 wire ps11;
 wire po11;
 wire mo11;
 wire mi12;
 wire ps12;
 wire po12;
 wire mo12;
 wire mi13;
 wire ps13;
 wire po13;
 wire mo13;
 wire mi14;
 wire ps14;
 wire po14;
 wire mo14;
 wire mi15;
 wire ps15;
 wire po15;
 wire mo15;
 wire mi16;
 wire ps16;
 wire po16;
 wire mo16;
 wire mi17;
 wire ps17;
 wire po17;
 wire mo17;
 wire mi18;
 wire ps18;
 wire po18;
 wire mo18;
 wire mi19;
 wire ps19;
 wire po19;
 wire mo19;
 wire rv2;
 wire rv3;
 wire rv4;
 wire rv5;
 wire rv6;
 wire rv7;

 ICGx1_ASAP7_75t_R u_ctl_clock (.CLK(clk),
    .ENA(ctl_clk_en),
    .SE(scan_en),
    .GCLK(ctl_clk));
 SDFHx1_ASAP7_75t_R t0a_reg (.CLK(clk),
    .D(key_valid),
    .QN(t0a),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R t0b_reg (.CLK(clk),
    .D(t0a),
    .QN(t0b),
    .SE(scan_en),
    .SI(t0a));
 BUFx2_ASAP7_75t_R b0 (.A(t0b),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L t1a_reg (.CLK(ctl_clk),
    .D(key_valid),
    .QN(t1a),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L t1b_reg (.CLK(ctl_clk),
    .D(t1a),
    .QN(t1b),
    .SE(scan_en),
    .SI(t1a));
 BUFx2_ASAP7_75t_R b1 (.A(t1b),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_SL t2a_reg (.CLK(clk),
    .D(t1b),
    .QN(t2a),
    .SE(scan_en),
    .SI(scan_in[2]));
 INVx1_ASAP7_75t_R i2 (.A(t2a),
    .Y(t2an));
 SDFHx1_ASAP7_75t_SL t2b_reg (.CLK(clk),
    .D(t0b),
    .QN(t2b),
    .SE(scan_en),
    .SI(t2an));
 BUFx2_ASAP7_75t_R b2 (.A(t2b),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R t3a_reg (.CLK(clk),
    .D(t2b),
    .QN(t3a),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R t3b_reg (.CLK(clk),
    .D(t3a),
    .QN(t3b),
    .SE(scan_en),
    .SI(t3a));
 SDFHx1_ASAP7_75t_R t3c_reg (.CLK(clk),
    .D(t3b),
    .QN(t3c),
    .SE(scan_en),
    .SI(t3b));
 BUFx2_ASAP7_75t_R b3 (.A(t3c),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R \u_test_ports.partition_scan_in[0]$_DFF_P_  (.CLK(clk),
    .D(scan_in[4]),
    .QN(mi4),
    .SE(scan_en),
    .SI(scan_in[4]));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_in_inv[0]  (.A(mi4),
    .Y(ps4));
 SDFHx1_ASAP7_75t_R \u_test_ports.partition_scan_in[1]$_DFF_P_  (.CLK(clk),
    .D(scan_in[5]),
    .QN(mi5),
    .SE(scan_en),
    .SI(scan_in[5]));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_in_inv[1]  (.A(mi5),
    .Y(ps5));
 SDFHx1_ASAP7_75t_R \u_test_ports.partition_scan_in[2]$_DFF_P_  (.CLK(clk),
    .D(scan_in[6]),
    .QN(mi6),
    .SE(scan_en),
    .SI(scan_in[6]));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_in_inv[2]  (.A(mi6),
    .Y(ps6));
 SDFHx1_ASAP7_75t_R \u_test_ports.partition_scan_in[3]$_DFF_P_  (.CLK(clk),
    .D(scan_in[7]),
    .QN(mi7),
    .SE(scan_en),
    .SI(scan_in[7]));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_in_inv[3]  (.A(mi7),
    .Y(ps7));
 SDFHx1_ASAP7_75t_R \u_test_ports.partition_scan_in[4]$_DFF_P_  (.CLK(clk),
    .D(scan_in[8]),
    .QN(mi8),
    .SE(scan_en),
    .SI(scan_in[8]));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_in_inv[4]  (.A(mi8),
    .Y(ps8));
 SDFHx1_ASAP7_75t_R \u_test_ports.partition_scan_in[5]$_DFF_P_  (.CLK(clk),
    .D(scan_in[9]),
    .QN(mi9),
    .SE(scan_en),
    .SI(scan_in[9]));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_in_inv[5]  (.A(mi9),
    .Y(ps9));
 SDFHx1_ASAP7_75t_R \u_test_ports.partition_scan_in[6]$_DFF_P_  (.CLK(clk),
    .D(scan_in[10]),
    .QN(mi10),
    .SE(scan_en),
    .SI(scan_in[10]));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_in_inv[6]  (.A(mi10),
    .Y(ps10));
 SDFHx1_ASAP7_75t_R \u_test_ports.partition_scan_in[7]$_DFF_P_  (.CLK(clk),
    .D(scan_in[11]),
    .QN(mi11),
    .SE(scan_en),
    .SI(scan_in[11]));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_in_inv[7]  (.A(mi11),
    .Y(ps11));
 SDFHx1_ASAP7_75t_R \u_test_ports.partition_scan_in[8]$_DFF_P_  (.CLK(clk),
    .D(scan_in[12]),
    .QN(mi12),
    .SE(scan_en),
    .SI(scan_in[12]));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_in_inv[8]  (.A(mi12),
    .Y(ps12));
 SDFHx1_ASAP7_75t_R \u_test_ports.partition_scan_in[9]$_DFF_P_  (.CLK(clk),
    .D(scan_in[13]),
    .QN(mi13),
    .SE(scan_en),
    .SI(scan_in[13]));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_in_inv[9]  (.A(mi13),
    .Y(ps13));
 SDFHx1_ASAP7_75t_R \u_test_ports.partition_scan_in[10]$_DFF_P_  (.CLK(clk),
    .D(scan_in[14]),
    .QN(mi14),
    .SE(scan_en),
    .SI(scan_in[14]));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_in_inv[10]  (.A(mi14),
    .Y(ps14));
 SDFHx1_ASAP7_75t_R \u_test_ports.partition_scan_in[11]$_DFF_P_  (.CLK(clk),
    .D(scan_in[15]),
    .QN(mi15),
    .SE(scan_en),
    .SI(scan_in[15]));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_in_inv[11]  (.A(mi15),
    .Y(ps15));
 SDFHx1_ASAP7_75t_R \u_test_ports.partition_scan_in[12]$_DFF_P_  (.CLK(clk),
    .D(scan_in[16]),
    .QN(mi16),
    .SE(scan_en),
    .SI(scan_in[16]));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_in_inv[12]  (.A(mi16),
    .Y(ps16));
 SDFHx1_ASAP7_75t_R \u_test_ports.partition_scan_in[13]$_DFF_P_  (.CLK(clk),
    .D(scan_in[17]),
    .QN(mi17),
    .SE(scan_en),
    .SI(scan_in[17]));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_in_inv[13]  (.A(mi17),
    .Y(ps17));
 SDFHx1_ASAP7_75t_R \u_test_ports.partition_scan_in[14]$_DFF_P_  (.CLK(clk),
    .D(scan_in[18]),
    .QN(mi18),
    .SE(scan_en),
    .SI(scan_in[18]));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_in_inv[14]  (.A(mi18),
    .Y(ps18));
 SDFHx1_ASAP7_75t_R \u_test_ports.partition_scan_in[15]$_DFF_P_  (.CLK(clk),
    .D(scan_in[19]),
    .QN(mi19),
    .SE(scan_en),
    .SI(scan_in[19]));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_in_inv[15]  (.A(mi19),
    .Y(ps19));
 acl_partition u_part0 (.clk(clk),
    .kb_valid(key_valid),
    .rs_valid(rv0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({ps5, ps4}),
    .scan_out({po5, po4}));
 acl_partition u_part1 (.clk(clk),
    .kb_valid(key_valid),
    .rs_valid(rv1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({ps7, ps6}),
    .scan_out({po7, po6}));
 acl_partition u_part2 (.clk(clk),
    .kb_valid(key_valid),
    .rs_valid(rv2),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({ps9, ps8}),
    .scan_out({po9, po8}));
 acl_partition u_part3 (.clk(clk),
    .kb_valid(key_valid),
    .rs_valid(rv3),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({ps11, ps10}),
    .scan_out({po11, po10}));
 acl_partition u_part4 (.clk(clk),
    .kb_valid(key_valid),
    .rs_valid(rv4),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({ps13, ps12}),
    .scan_out({po13, po12}));
 acl_partition u_part5 (.clk(clk),
    .kb_valid(key_valid),
    .rs_valid(rv5),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({ps15, ps14}),
    .scan_out({po15, po14}));
 acl_partition u_part6 (.clk(clk),
    .kb_valid(key_valid),
    .rs_valid(rv6),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({ps17, ps16}),
    .scan_out({po17, po16}));
 acl_partition u_part7 (.clk(clk),
    .kb_valid(key_valid),
    .rs_valid(rv7),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({ps19, ps18}),
    .scan_out({po19, po18}));
 SDFHx1_ASAP7_75t_R \u_test_ports.chain_out[0]$_DFF_P_  (.CLK(clk),
    .D(po4),
    .QN(mo4),
    .SE(scan_en),
    .SI(po4));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_out[0]  (.A(mo4),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_R \u_test_ports.chain_out[1]$_DFF_P_  (.CLK(clk),
    .D(po5),
    .QN(mo5),
    .SE(scan_en),
    .SI(po5));
 BUFx2_ASAP7_75t_R \u_test_ports.mouth_out[1]  (.A(mo5),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R \u_test_ports.chain_out[2]$_DFF_P_  (.CLK(clk),
    .D(po6),
    .QN(mo6),
    .SE(scan_en),
    .SI(po6));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_out[2]  (.A(mo6),
    .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_R \u_test_ports.chain_out[3]$_DFF_P_  (.CLK(clk),
    .D(po7),
    .QN(mo7),
    .SE(scan_en),
    .SI(po7));
 BUFx2_ASAP7_75t_R \u_test_ports.mouth_out[3]  (.A(mo7),
    .Y(scan_out[7]));
 SDFHx1_ASAP7_75t_R \u_test_ports.chain_out[4]$_DFF_P_  (.CLK(clk),
    .D(po8),
    .QN(mo8),
    .SE(scan_en),
    .SI(po8));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_out[4]  (.A(mo8),
    .Y(scan_out[8]));
 SDFHx1_ASAP7_75t_R \u_test_ports.chain_out[5]$_DFF_P_  (.CLK(clk),
    .D(po9),
    .QN(mo9),
    .SE(scan_en),
    .SI(po9));
 BUFx2_ASAP7_75t_R \u_test_ports.mouth_out[5]  (.A(mo9),
    .Y(scan_out[9]));
 SDFHx1_ASAP7_75t_R \u_test_ports.chain_out[6]$_DFF_P_  (.CLK(clk),
    .D(po10),
    .QN(mo10),
    .SE(scan_en),
    .SI(po10));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_out[6]  (.A(mo10),
    .Y(scan_out[10]));
 SDFHx1_ASAP7_75t_R \u_test_ports.chain_out[7]$_DFF_P_  (.CLK(clk),
    .D(po11),
    .QN(mo11),
    .SE(scan_en),
    .SI(po11));
 BUFx2_ASAP7_75t_R \u_test_ports.mouth_out[7]  (.A(mo11),
    .Y(scan_out[11]));
 SDFHx1_ASAP7_75t_R \u_test_ports.chain_out[8]$_DFF_P_  (.CLK(clk),
    .D(po12),
    .QN(mo12),
    .SE(scan_en),
    .SI(po12));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_out[8]  (.A(mo12),
    .Y(scan_out[12]));
 SDFHx1_ASAP7_75t_R \u_test_ports.chain_out[9]$_DFF_P_  (.CLK(clk),
    .D(po13),
    .QN(mo13),
    .SE(scan_en),
    .SI(po13));
 BUFx2_ASAP7_75t_R \u_test_ports.mouth_out[9]  (.A(mo13),
    .Y(scan_out[13]));
 SDFHx1_ASAP7_75t_R \u_test_ports.chain_out[10]$_DFF_P_  (.CLK(clk),
    .D(po14),
    .QN(mo14),
    .SE(scan_en),
    .SI(po14));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_out[10]  (.A(mo14),
    .Y(scan_out[14]));
 SDFHx1_ASAP7_75t_R \u_test_ports.chain_out[11]$_DFF_P_  (.CLK(clk),
    .D(po15),
    .QN(mo15),
    .SE(scan_en),
    .SI(po15));
 BUFx2_ASAP7_75t_R \u_test_ports.mouth_out[11]  (.A(mo15),
    .Y(scan_out[15]));
 SDFHx1_ASAP7_75t_R \u_test_ports.chain_out[12]$_DFF_P_  (.CLK(clk),
    .D(po16),
    .QN(mo16),
    .SE(scan_en),
    .SI(po16));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_out[12]  (.A(mo16),
    .Y(scan_out[16]));
 SDFHx1_ASAP7_75t_R \u_test_ports.chain_out[13]$_DFF_P_  (.CLK(clk),
    .D(po17),
    .QN(mo17),
    .SE(scan_en),
    .SI(po17));
 BUFx2_ASAP7_75t_R \u_test_ports.mouth_out[13]  (.A(mo17),
    .Y(scan_out[17]));
 SDFHx1_ASAP7_75t_R \u_test_ports.chain_out[14]$_DFF_P_  (.CLK(clk),
    .D(po18),
    .QN(mo18),
    .SE(scan_en),
    .SI(po18));
 INVx1_ASAP7_75t_R \u_test_ports.mouth_out[14]  (.A(mo18),
    .Y(scan_out[18]));
 SDFHx1_ASAP7_75t_R \u_test_ports.chain_out[15]$_DFF_P_  (.CLK(clk),
    .D(po19),
    .QN(mo19),
    .SE(scan_en),
    .SI(po19));
 BUFx2_ASAP7_75t_R \u_test_ports.mouth_out[15]  (.A(mo19),
    .Y(scan_out[19]));
 AND2x2_ASAP7_75t_R a0 (.A(rv0),
    .B(rv7),
    .Y(res_valid));
endmodule
