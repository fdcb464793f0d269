// ==============================================================================
// acl_partition.v : small stitched partition netlist
// ==============================================================================

// Chain 0 holds three flops with an inverter and a gated clock (true),
// chain 1 three flops in a row (inverted).
module acl_partition (clk,
    kb_valid,
    rs_valid,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input kb_valid;
 output rs_valid;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q0n;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire gclk;
 wire enable;
 wire tie;

 TAPCELL_ASAP7_75t_L tap0 ();
 TIELOx1_ASAP7_75t_R lo0 (.L(tie));
 NOR2x1_ASAP7_75t_SL n0 (.A(kb_valid),
    .B(test_mode),
    .Y(enable));
 ICGx1_ASAP7_75t_R g0 (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_L f0 (.CLK(clk),
    .D(kb_valid),
    .QN(q0),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R i0 (.A(q0),
    .Y(q0n));
 SDFHx2_ASAP7_75t_SL f1 (.CLK(clk),
    .D(q0),
    .QN(q1),
    .SE(scan_en),
    .SI(q0n));
 SDFHx1_ASAP7_75t_R f2 (.CLK(gclk),
    .D(q1),
    .QN(q2),
    .SE(scan_en),
    .SI(q1));
 BUFx2_ASAP7_75t_R b0 (.A(q2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L f3 (.CLK(clk),
    .D(tie),
    .QN(q3),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx3_ASAP7_75t_L f4 (.CLK(gclk),
    .D(q2),
    .QN(q4),
    .SE(scan_en),
    .SI(q3));
 SDFHx4_ASAP7_75t_SL f5 (.CLK(clk),
    .D(q4),
    .QN(q5),
    .SE(scan_en),
    .SI(q4));
 BUFx2_ASAP7_75t_L b1 (.A(q5),
    .Y(scan_out[1]));
 AND2x2_ASAP7_75t_R a0 (.A(q2),
    .B(q5),
    .Y(rs_valid));
endmodule
