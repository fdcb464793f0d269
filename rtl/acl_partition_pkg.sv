// ==============================================================================
// acl_partition_pkg.sv : partition command and outcome codes
// ==============================================================================

package acl_partition_pkg;

  // ----------------------------------------------------------------------------
  // Command codes on up_op
  // ----------------------------------------------------------------------------
  localparam logic [3:0] OP_INSERT          = 4'd1;
  localparam logic [3:0] OP_DELETE          = 4'd2;
  localparam logic [3:0] OP_READ_ENTRY      = 4'd3;
  localparam logic [3:0] OP_WRITE_RAW       = 4'd4;
  localparam logic [3:0] OP_WRITE_MASK      = 4'd5;
  localparam logic [3:0] OP_STATUS          = 4'd6;
  localparam logic [3:0] OP_BLOOM_DECREMENT = 4'd7;

  // ----------------------------------------------------------------------------
  // Outcome codes on ur_status
  // ----------------------------------------------------------------------------
  localparam logic [3:0] OUTCOME_INSERTED    = 4'd1;
  localparam logic [3:0] OUTCOME_UPDATED     = 4'd2;
  localparam logic [3:0] OUTCOME_SPILLED     = 4'd3;
  localparam logic [3:0] OUTCOME_FULL        = 4'd4;
  localparam logic [3:0] OUTCOME_DELETED     = 4'd5;
  localparam logic [3:0] OUTCOME_NOT_FOUND   = 4'd6;
  localparam logic [3:0] OUTCOME_DONE        = 4'd7;
  localparam logic [3:0] OUTCOME_REFUSED     = 4'd8;
  localparam logic [3:0] OUTCOME_BAD_COMMAND = 4'd10;

endpackage
