// ==============================================================================
// acl_distribution.sv : key and command register bank of one column
// ==============================================================================

module acl_distribution #(
  parameter int unsigned COLUMN = 0
) (
  input  logic         clk,
  input  logic [127:0] key,
  input  logic         valid,
  input  logic [6:0]   code,
  input  logic         inject,
  input  logic         send_pending,
  input  logic [2:0]   send_target,
  input  logic [3:0]   command_op,
  input  logic [9:0]   command_addr,
  input  logic [31:0]  command_data,
  input  logic [127:0] command_value,
  input  logic [1:0]   command_raw_high,
  output logic         kb_valid,
  output logic [127:0] kb_data,
  output logic [6:0]   kb_tag,
  output logic         up_valid_north,
  output logic         up_valid_south,
  output logic [3:0]   up_op,
  output logic [9:0]   up_addr,
  output logic [31:0]  up_data
);

  localparam logic [2:0] NORTH = 3'(COLUMN);
  localparam logic [2:0] SOUTH = 3'(COLUMN + 4);

  logic send;

  // Commands take only slots that the parser left idle
  assign send = ~valid & send_pending;

  // ---------------------------------------------------------------------------
  // Key bus
  // ---------------------------------------------------------------------------

  // An idle slot carries the command value, so the bus holds still while no
  // command runs.
  always_ff @(posedge clk) begin
    kb_valid <= valid;
    if (valid) begin
      kb_data <= key;
      kb_tag  <= {code[6:1], code[0] ^ inject};
    end else begin
      kb_data <= command_value;
      kb_tag  <= {5'd0, command_raw_high};
    end
  end

  // ---------------------------------------------------------------------------
  // Update bus
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    up_valid_north <= send & (send_target == NORTH);
    up_valid_south <= send & (send_target == SOUTH);
    up_op          <= command_op;
    up_addr        <= command_addr;
    up_data        <= command_data;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    command_in_idle_slot : assert (!((up_valid_north || up_valid_south) && kb_valid));
  end

endmodule
