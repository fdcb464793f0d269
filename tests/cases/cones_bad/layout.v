// ==============================================================================
// layout.v : small layout netlist of a masked parity register
// ==============================================================================

module masked_parity (clk, scan_en, scan_in, scan_out, key, mask, parity);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;
 input [3:0] key;
 input [3:0] mask;
 output parity;

 wire se;
 wire \key_q[0] ;
 wire \key_q[1] ;
 wire \key_q[2] ;
 wire \key_q[3] ;
 wire \mask_q[0] ;
 wire \mask_q[1] ;
 wire \mask_q[2] ;
 wire \mask_q[3] ;
 wire key_n0, key_n1, key_n2, key_n3;
 wire mask_n0, mask_n1, mask_n2, mask_n3;
 wire masked0, masked1, masked2, masked3;
 wire pair01, pair23, sum;
 wire parity_n;

 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se));

 SDFHx1_ASAP7_75t_R \key_q[0]$_DFF_P_  (.CLK(clk), .D(key[0]), .SE(se), .SI(scan_in), .QN(key_n0));
 SDFHx1_ASAP7_75t_R \key_q[1]$_DFF_P_  (.CLK(clk), .D(key[1]), .SE(se), .SI(key_n0), .QN(key_n1));
 SDFHx1_ASAP7_75t_R \key_q[2]$_DFF_P_  (.CLK(clk), .D(key[2]), .SE(se), .SI(key_n1), .QN(key_n2));
 SDFHx1_ASAP7_75t_R \key_q[3]$_DFF_P_  (.CLK(clk), .D(key[3]), .SE(se), .SI(key_n2), .QN(key_n3));
 SDFHx1_ASAP7_75t_R \mask_q[0]$_DFF_P_  (.CLK(clk), .D(mask[0]), .SE(se), .SI(key_n3), .QN(mask_n0));
 SDFHx1_ASAP7_75t_R \mask_q[1]$_DFF_P_  (.CLK(clk), .D(mask[1]), .SE(se), .SI(mask_n0), .QN(mask_n1));
 SDFHx1_ASAP7_75t_R \mask_q[2]$_DFF_P_  (.CLK(clk), .D(mask[2]), .SE(se), .SI(mask_n1), .QN(mask_n2));
 SDFHx1_ASAP7_75t_R \mask_q[3]$_DFF_P_  (.CLK(clk), .D(mask[3]), .SE(se), .SI(mask_n2), .QN(mask_n3));

 NOR2x1_ASAP7_75t_R masked_0 (.A(key_n0), .B(mask_n0), .Y(masked0));
 NOR2x1_ASAP7_75t_R masked_1 (.A(key_n1), .B(mask_n1), .Y(masked1));
 NOR2x1_ASAP7_75t_R masked_2 (.A(key_n2), .B(mask_n2), .Y(masked2));
 NOR2x1_ASAP7_75t_R masked_3 (.A(key_n3), .B(mask_n3), .Y(masked3));
 XOR2xp5_ASAP7_75t_R pair_01 (.A(masked0), .B(masked1), .Y(pair01));
 XNOR2xp5_ASAP7_75t_R pair_23 (.A(masked2), .B(masked3), .Y(pair23));
 XNOR2xp5_ASAP7_75t_R total (.A(pair01), .B(pair23), .Y(sum));

 SDFHx1_ASAP7_75t_R \parity_q$_DFF_P_  (.CLK(clk), .D(sum), .SE(se), .SI(mask_n3), .QN(parity_n));
 INVx1_ASAP7_75t_R parity_driver (.A(parity_n), .Y(parity));
 assign scan_out = parity_n;
endmodule
