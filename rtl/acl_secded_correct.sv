// ==============================================================================
// acl_secded_correct.sv : single-bit correction and error flags
// ==============================================================================

module acl_secded_correct
  import acl_secded_pkg::*;
(
  input  logic [CODE_BITS-1:0] code,
  input  logic [7:0]           syndrome,
  input  logic                 parity,
  output logic [CODE_BITS-1:0] corrected,
  output logic                 correctable,
  output logic                 uncorrectable
);

  logic [CODE_BITS-1:0] flip;

  // Data bits
  for (genvar index = 0; index < DATA_BITS; index++) begin : g_data
    localparam logic [7:0] POSITION = data_position(index);
    assign flip[index] = parity & (syndrome == POSITION);
  end

  // Check bits c0 to c7 at the powers of two, c8 at syndrome zero
  for (genvar index = 0; index < 8; index++) begin : g_check
    localparam logic [7:0] POSITION = 8'(1 << index);
    assign flip[DATA_BITS+index] = parity & (syndrome == POSITION);
  end

  assign flip[CODE_BITS-1] = parity & (syndrome == 8'd0);

  assign corrected     = code ^ flip;
  assign correctable   = parity & (syndrome < 8'(CODE_BITS));
  assign uncorrectable = (~parity & (syndrome != 8'd0)) | (parity & (syndrome >= 8'(CODE_BITS)));

endmodule
