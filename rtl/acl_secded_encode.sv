// ==============================================================================
// acl_secded_encode.sv : SEC-DED check bits of one entry
// ==============================================================================

module acl_secded_encode
  import acl_secded_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [8:0]           check
);

  for (genvar index = 0; index < 8; index++) begin : g_check
    localparam logic [DATA_BITS-1:0] SELECT = check_select(index);
    assign check[index] = ^(data & SELECT);
  end

  assign check[8] = ^{data, check[7:0]};

endmodule
