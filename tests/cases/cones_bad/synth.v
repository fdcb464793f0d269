// ==============================================================================
// synth.v : same design as synthesized, other XOR order
// ==============================================================================

module masked_parity (clk, scan_en, scan_in, scan_out, key, mask, parity);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;
 input [3:0] key;
 input [3:0] mask;
 output parity;

 wire _00_, _01_, _02_, _03_, _04_, _05_, _06_, _07_;
 wire _10_, _11_, _12_, _13_, _14_, _15_, _16_;
 wire _20_;

 DFFHQNx1_ASAP7_75t_R \key_q[0]$_DFF_P_  (.CLK(clk), .D(key[0]), .QN(_00_));
 DFFHQNx1_ASAP7_75t_R \key_q[1]$_DFF_P_  (.CLK(clk), .D(key[1]), .QN(_01_));
 DFFHQNx1_ASAP7_75t_R \key_q[2]$_DFF_P_  (.CLK(clk), .D(key[2]), .QN(_02_));
 DFFHQNx1_ASAP7_75t_R \key_q[3]$_DFF_P_  (.CLK(clk), .D(key[3]), .QN(_03_));
 DFFHQNx1_ASAP7_75t_R \mask_q[0]$_DFF_P_  (.CLK(clk), .D(mask[0]), .QN(_04_));
 DFFHQNx1_ASAP7_75t_R \mask_q[1]$_DFF_P_  (.CLK(clk), .D(mask[1]), .QN(_05_));
 DFFHQNx1_ASAP7_75t_R \mask_q[2]$_DFF_P_  (.CLK(clk), .D(mask[2]), .QN(_06_));
 DFFHQNx1_ASAP7_75t_R \mask_q[3]$_DFF_P_  (.CLK(clk), .D(mask[3]), .QN(_07_));

 OR2x2_ASAP7_75t_R _30_ (.A(_00_), .B(_04_), .Y(_10_));
 OR2x2_ASAP7_75t_R _31_ (.A(_01_), .B(_05_), .Y(_11_));
 OR2x2_ASAP7_75t_R _32_ (.A(_02_), .B(_06_), .Y(_12_));
 OR2x2_ASAP7_75t_R _33_ (.A(_03_), .B(_07_), .Y(_13_));
 XOR2xp5_ASAP7_75t_R _34_ (.A(_12_), .B(_13_), .Y(_14_));
 XNOR2xp5_ASAP7_75t_R _35_ (.A(_11_), .B(_14_), .Y(_15_));
 XNOR2xp5_ASAP7_75t_R _36_ (.A(_10_), .B(_15_), .Y(_16_));

 DFFHQNx1_ASAP7_75t_R \parity_q$_DFF_P_  (.CLK(clk), .D(_16_), .QN(_20_));
 INVx1_ASAP7_75t_R _37_ (.A(_20_), .Y(parity));
 TIELOx1_ASAP7_75t_R _38_ (.L(scan_out));
endmodule
