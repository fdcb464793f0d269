// ==============================================================================
// acl_secded_syndrome.sv : syndrome and overall parity of a read entry
// ==============================================================================

module acl_secded_syndrome
  import acl_secded_pkg::*;
(
  input  logic [CODE_BITS-1:0] code,
  output logic [7:0]           syndrome,
  output logic                 parity
);

  // Check bit j sits at code bit DATA_BITS + j
  for (genvar index = 0; index < 8; index++) begin : g_syndrome
    localparam logic [DATA_BITS-1:0] SELECT = check_select(index);
    assign syndrome[index] = code[DATA_BITS+index] ^ (^(code[DATA_BITS-1:0] & SELECT));
  end

  assign parity = ^code;

endmodule
