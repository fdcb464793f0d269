// ==============================================================================
// acl_hash.sv : H3 hashes h0, h1 and h2 of the masked key
// ==============================================================================

module acl_hash
  import acl_hash_pkg::*;
(
  input  logic [127:0] key,
  output logic [7:0]   h0,
  output logic [7:0]   h1,
  output logic [13:0]  h2
);

  for (genvar index = 0; index < 8; index++) begin : g_row
    assign h0[index] = ^(key & H0_CONSTANTS[128*index +: 128]);
    assign h1[index] = ^(key & H1_CONSTANTS[128*index +: 128]);
  end

  for (genvar index = 0; index < 14; index++) begin : g_bloom
    assign h2[index] = ^(key & H2_CONSTANTS[128*index +: 128]);
  end

endmodule
