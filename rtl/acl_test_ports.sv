// ==============================================================================
// acl_test_ports.sv : test and scan mouth registers
// ==============================================================================

module acl_test_ports (
  input  logic            clk,
  input  logic            test_mode,
  input  logic            scan_en,
  // The top's own chains on bits 3:0 are stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]     scan_out,
  output logic            partition_test_mode,
  output logic            partition_scan_en,
  output logic [7:0][1:0] partition_scan_in,
  input  logic [7:0][1:0] partition_scan_out
);

  logic [15:0] chain_out;

  // Static test controls pass without a register, because a scan flop on
  // their path would take shifted data and toggle them during shift.
  assign partition_test_mode = test_mode;
  assign partition_scan_en   = scan_en;

  // Partition chain c of partition p is on port bit 4 + 2p + c
  always_ff @(posedge clk) begin
    partition_scan_in   <= scan_in[19:4];
    chain_out           <= partition_scan_out;
  end

  assign scan_out = {chain_out, 4'd0};

endmodule
