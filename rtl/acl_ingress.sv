// ==============================================================================
// acl_ingress.sv : key port registers and Berger tag encoding
// ==============================================================================

module acl_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] key_data,
  input  logic         key_valid,
  input  logic [3:0]   key_tag,
  output logic [127:0] key,
  output logic         valid,
  output logic [6:0]   code
);

  logic [2:0] zero_count;

  // Berger check symbol
  assign zero_count = 3'(~key_tag[0]) + 3'(~key_tag[1]) + 3'(~key_tag[2]) + 3'(~key_tag[3]);

  always_ff @(posedge clk) begin
    key   <= key_data;
    valid <= key_valid & rst_n;
    code  <= {zero_count, key_tag};
  end

endmodule
