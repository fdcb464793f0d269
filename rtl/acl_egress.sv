// ==============================================================================
// acl_egress.sv : result port registers at the west edge
// ==============================================================================

module acl_egress (
  input  logic        clk,
  input  logic        check_valid,
  input  logic [3:0]  check_tag,
  input  logic        check_error,
  input  logic        result_hit,
  input  logic [11:0] result_priority,
  input  logic [11:0] result_action,
  output logic        res_valid,
  output logic        res_hit,
  output logic [11:0] res_priority,
  output logic [11:0] res_action,
  output logic [3:0]  res_tag,
  output logic        res_seq_error
);

  // Result fields read zero in an empty slot
  always_ff @(posedge clk) begin
    res_valid     <= check_valid;
    res_hit       <= check_valid & result_hit;
    res_priority  <= check_valid ? result_priority : 12'd0;
    res_action    <= check_valid ? result_action : 12'd0;
    res_tag       <= check_valid ? check_tag : 4'd0;
    res_seq_error <= check_error;
  end

endmodule
