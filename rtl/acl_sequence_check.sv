// ==============================================================================
// acl_sequence_check.sv : tag prediction, code word check and injection
// ==============================================================================

module acl_sequence_check (
  input  logic            clk,
  input  logic            core_reset,

  input  logic            valid,
  input  logic [3:0]      tag,
  input  logic [8:0]      source_valid,
  input  logic [8:0][6:0] source_code,

  input  logic            inject_armed,
  output logic            inject,
  output logic            inject_taken,

  output logic            check_valid,
  output logic [3:0]      check_tag,
  output logic            check_error,
  output logic [15:0]     error_count
);

  function automatic logic [6:0] berger_encode(input logic [3:0] data);
    return {3'(~data[0]) + 3'(~data[1]) + 3'(~data[2]) + 3'(~data[3]), data};
  endfunction

  // ---------------------------------------------------------------------------
  // Prediction, cycles 2 to 12
  // ---------------------------------------------------------------------------

  logic [12:2] predicted_valid;
  logic [3:0]  predicted_tag [2:12];

  always_ff @(posedge clk) begin
    predicted_valid[2] <= valid;
    predicted_tag[2]   <= tag;
    for (int stage = 3; stage <= 12; stage++) begin
      predicted_valid[stage] <= predicted_valid[stage-1];
      predicted_tag[stage]   <= predicted_tag[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Check, cycle 13
  // ---------------------------------------------------------------------------

  logic [6:0] expected_code;
  logic [8:0] valid_error;
  logic [8:0] code_error;

  assign expected_code = berger_encode(predicted_tag[12]);

  always_comb begin
    for (int s = 0; s < 9; s++) begin
      logic [6:0] returned;
      returned       = source_code[s];
      valid_error[s] = source_valid[s] != predicted_valid[12];
      code_error[s]  = predicted_valid[12] && (returned != berger_encode(returned[3:0]) || returned != expected_code);
    end
  end

  always_ff @(posedge clk) begin
    check_valid <= predicted_valid[12];
    check_tag   <= predicted_tag[12];
    check_error <= (|valid_error) | (|code_error);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_count <= 16'd0;
    end else if (check_error && error_count != 16'hFFFF) begin
      error_count <= error_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Injection
  // ---------------------------------------------------------------------------

  // The flip is applied at the distribution stage, after the prediction tap,
  // to the first valid lookup after the control register arms it.
  assign inject = inject_armed & ~inject_taken & valid;

  // The core reset leaves inject_taken alone. A key in the first cycle after
  // rst_n reaches the distribution stage while the core reset is still high,
  // and its injection must still disarm the control register.
  always_ff @(posedge clk) begin
    if (!inject_armed) begin
      inject_taken <= 1'b0;
    end else if (inject) begin
      inject_taken <= 1'b1;
    end
  end

endmodule
