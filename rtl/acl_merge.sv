// ==============================================================================
// acl_merge.sv : result capture and nine-way priority merge tree
// ==============================================================================

module acl_merge (
  input  logic                 clk,

  input  logic [7:0]           part_valid,
  input  logic [7:0]           part_hit,
  input  logic [7:0][11:0]     part_priority,
  input  logic [7:0][11:0]     part_action,
  input  logic [7:0][6:0]      part_code,

  input  logic                 overflow_valid,
  input  logic [6:0]           overflow_code,
  input  logic                 overflow_hit,
  input  logic [11:0]          overflow_priority,
  input  logic [11:0]          overflow_action,
  input  logic [2:0]           overflow_owner,

  output logic [8:0]           source_valid,
  output logic [8:0][6:0]      source_code,
  output logic                 result_hit,
  output logic [11:0]          result_priority,
  output logic [11:0]          result_action
);

  // ---------------------------------------------------------------------------
  // Capture beside each partition, cycle 10
  // ---------------------------------------------------------------------------

  logic [7:0]       capture_valid;
  logic [7:0]       capture_hit;
  logic [7:0][11:0] capture_priority;
  logic [7:0][11:0] capture_action;
  logic [7:0][6:0]  capture_code;

  always_ff @(posedge clk) begin
    capture_valid    <= part_valid;
    capture_hit      <= part_hit;
    capture_priority <= part_priority;
    capture_action   <= part_action;
    capture_code     <= part_code;
  end

  // ---------------------------------------------------------------------------
  // Merge 1: north and south of each column, cycle 11
  // ---------------------------------------------------------------------------

  logic [3:0]       column_hit;
  logic [3:0][11:0] column_priority;
  logic [3:0][11:0] column_action;
  logic [3:0][2:0]  column_owner;
  logic [7:0]       column_source_valid;
  logic [7:0][6:0]  column_source_code;

  // The north partition has the lower owner number, so it wins a tie
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if ({capture_hit[c], capture_priority[c]} >= {capture_hit[c+4], capture_priority[c+4]}) begin
        column_hit[c]      <= capture_hit[c];
        column_priority[c] <= capture_priority[c];
        column_action[c]   <= capture_action[c];
        column_owner[c]    <= 3'(c);
      end else begin
        column_hit[c]      <= capture_hit[c+4];
        column_priority[c] <= capture_priority[c+4];
        column_action[c]   <= capture_action[c+4];
        column_owner[c]    <= 3'(c + 4);
      end
    end
    column_source_valid <= capture_valid;
    column_source_code  <= capture_code;
  end

  // ---------------------------------------------------------------------------
  // Merge 2: column pairs, cycle 12
  // ---------------------------------------------------------------------------

  logic [1:0]       pair_hit;
  logic [1:0][11:0] pair_priority;
  logic [1:0][11:0] pair_action;
  logic [1:0][2:0]  pair_owner;
  logic [7:0]       pair_source_valid;
  logic [7:0][6:0]  pair_source_code;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if ({column_hit[2*p], column_priority[2*p], ~column_owner[2*p]} >=
          {column_hit[2*p+1], column_priority[2*p+1], ~column_owner[2*p+1]}) begin
        pair_hit[p]      <= column_hit[2*p];
        pair_priority[p] <= column_priority[2*p];
        pair_action[p]   <= column_action[2*p];
        pair_owner[p]    <= column_owner[2*p];
      end else begin
        pair_hit[p]      <= column_hit[2*p+1];
        pair_priority[p] <= column_priority[2*p+1];
        pair_action[p]   <= column_action[2*p+1];
        pair_owner[p]    <= column_owner[2*p+1];
      end
    end
    pair_source_valid <= column_source_valid;
    pair_source_code  <= column_source_code;
  end

  // The overflow result arrives already aligned to cycle 13
  assign source_valid = {overflow_valid, pair_source_valid};
  assign source_code  = {overflow_code, pair_source_code};

  // ---------------------------------------------------------------------------
  // Merge 3: both pairs and the overflow result, cycle 13
  // ---------------------------------------------------------------------------

  logic [15:0] west_rank;
  logic [15:0] east_rank;
  logic [15:0] overflow_rank;
  logic        west_wins;
  logic        east_wins;

  // A partition result wins a full tie with the overflow result
  assign west_rank     = {pair_hit[0], pair_priority[0], ~pair_owner[0]};
  assign east_rank     = {pair_hit[1], pair_priority[1], ~pair_owner[1]};
  assign overflow_rank = {overflow_hit, overflow_priority, ~overflow_owner};
  assign west_wins     = (west_rank >= east_rank) && (west_rank >= overflow_rank);
  assign east_wins     = !west_wins && (east_rank >= overflow_rank);

  always_ff @(posedge clk) begin
    if (west_wins) begin
      result_hit      <= pair_hit[0];
      result_priority <= pair_hit[0] ? pair_priority[0] : 12'd0;
      result_action   <= pair_hit[0] ? pair_action[0] : 12'd0;
    end else if (east_wins) begin
      result_hit      <= pair_hit[1];
      result_priority <= pair_hit[1] ? pair_priority[1] : 12'd0;
      result_action   <= pair_hit[1] ? pair_action[1] : 12'd0;
    end else begin
      result_hit      <= overflow_hit;
      result_priority <= overflow_hit ? overflow_priority : 12'd0;
      result_action   <= overflow_hit ? overflow_action : 12'd0;
    end
  end

endmodule
