// ==============================================================================
// acl_overflow.sv : overflow array, probe and overflow result select
// ==============================================================================

module acl_overflow #(
  parameter int unsigned ENTRIES = 12
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_reset,
  input  logic         clearing,

  input  logic [127:0] key,
  input  logic         valid,
  input  logic [6:0]   code,
  input  logic         inject,
  input  logic [7:0]   bloom_hit,

  input  logic         search_request,
  input  logic [127:0] search_key,
  input  logic [2:0]   search_owner,
  output logic         search_taken,
  output logic         search_done,
  output logic         search_hit,
  output logic [3:0]   search_index,

  input  logic         write_entry,
  input  logic         write_rule,
  input  logic         write_clear,
  input  logic [3:0]   write_index,
  input  logic [2:0]   write_owner,
  input  logic [127:0] write_value,
  input  logic [127:0] write_care,
  input  logic [11:0]  write_priority,
  input  logic [11:0]  write_action,

  input  logic [2:0]   query_owner,
  output logic         owner_present,
  output logic         free_present,
  output logic [3:0]   free_index,

  output logic         result_valid,
  output logic [6:0]   result_code,
  output logic         result_hit,
  output logic [11:0]  result_priority,
  output logic [11:0]  result_action,
  output logic [2:0]   result_owner
);

  localparam int unsigned GROUPS = (ENTRIES + 3) / 4;
  localparam int unsigned SLOTS  = GROUPS * 4;

  // Larger priority first, then lower owner. Equal ranks go to the lower
  // position, which is the lower entry number.
  function automatic logic [3:0] pick_winner(input logic [3:0] hit, input logic [3:0][14:0] rank);
    logic [3:0] winner;
    for (int i = 0; i < 4; i++) begin
      winner[i] = hit[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i && hit[j] && rank[j] >= rank[i]) begin
          winner[i] = 1'b0;
        end
        if (j > i && hit[j] && rank[j] > rank[i]) begin
          winner[i] = 1'b0;
        end
      end
    end
    return winner;
  endfunction

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] entry_valid;
  logic [2:0]         entry_owner    [ENTRIES];
  logic [127:0]       entry_ones     [ENTRIES];
  logic [127:0]       entry_zeros    [ENTRIES];
  logic [11:0]        entry_priority [ENTRIES];
  logic [11:0]        entry_action   [ENTRIES];
  logic [127:0]       write_ones;
  logic [127:0]       write_zeros;

  // Each cared bit is stored as the level that it must match, so the compare
  // is one AOI gate per bit. The masked value is entry_ones and the care mask
  // is the OR of both fields.
  assign write_ones  = write_value & write_care;
  assign write_zeros = ~write_value & write_care;

  // The valids are cleared in the table clear after the core reset rather
  // than in it, because lookups accepted before rst_n fell still compare
  // against them for four cycles into the core reset.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (clearing && !core_reset) begin
        entry_valid[e] <= 1'b0;
      end else if (write_entry && write_index == 4'(e)) begin
        entry_valid[e] <= 1'b1;
      end else if (write_clear && write_index == 4'(e)) begin
        entry_valid[e] <= 1'b0;
      end
    end
  end

  // Entry fields are written through clock gates, because a hold multiplexer
  // on each of these flip-flops would cost more than the flip-flop itself.
  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic         pattern_load;
    logic         pattern_clk;
    logic         rule_load;
    logic         rule_clk;
    logic [2:0]   owner;
    logic [127:0] ones;
    logic [127:0] zeros;
    logic [11:0]  priority_field;
    logic [11:0]  action;

    assign pattern_load = write_entry && write_index == 4'(e);
    assign rule_load    = (write_entry || write_rule) && write_index == 4'(e);

    acl_clock_gate u_pattern_clock (
      .clk       (clk),
      .enable    (pattern_load),
      .scan_en   (scan_en),
      .gated_clk (pattern_clk)
    );

    acl_clock_gate u_rule_clock (
      .clk       (clk),
      .enable    (rule_load),
      .scan_en   (scan_en),
      .gated_clk (rule_clk)
    );

    always_ff @(posedge pattern_clk) begin
      owner <= write_owner;
      ones  <= write_ones;
      zeros <= write_zeros;
    end

    always_ff @(posedge rule_clk) begin
      priority_field <= write_priority;
      action         <= write_action;
    end

    assign entry_owner[e]    = owner;
    assign entry_ones[e]     = ones;
    assign entry_zeros[e]    = zeros;
    assign entry_priority[e] = priority_field;
    assign entry_action[e]   = action;
  end

  // ---------------------------------------------------------------------------
  // Free entry and owner queries
  // ---------------------------------------------------------------------------

  always_comb begin
    free_present  = 1'b0;
    free_index    = 4'd0;
    owner_present = 1'b0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_present = 1'b1;
        free_index   = 4'(e);
      end
      if (entry_valid[e] && entry_owner[e] == query_owner) begin
        owner_present = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Key delay line, cycles 2 to 7
  // ---------------------------------------------------------------------------

  logic [127:0] key_line   [2:7];
  logic [7:2]   valid_line;
  logic [6:0]   code_line  [2:7];

  always_ff @(posedge clk) begin
    key_line[2]   <= key;
    valid_line[2] <= valid;
    code_line[2]  <= {code[6:1], code[0] ^ inject};
    for (int stage = 3; stage <= 7; stage++) begin
      key_line[stage]   <= key_line[stage-1];
      valid_line[stage] <= valid_line[stage-1];
      code_line[stage]  <= code_line[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Probe, cycle 8
  // ---------------------------------------------------------------------------

  logic         search_go;
  logic         probe_load;
  logic         probe_clk;
  logic [127:0] probe_key;
  logic [7:0]   probe_bloom;
  logic         probe_valid;
  logic [6:0]   probe_code;
  logic         probe_search;

  // A search takes the probe in a slot that no lookup uses
  assign search_go    = search_request & ~valid_line[7];
  assign search_taken = search_go;
  assign probe_load   = search_go | (valid_line[7] & (|bloom_hit));

  acl_clock_gate u_probe_clock (
    .clk       (clk),
    .enable    (probe_load),
    .scan_en   (scan_en),
    .gated_clk (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    if (search_go) begin
      probe_key <= search_key;
    end else begin
      probe_key <= key_line[7];
    end
  end

  // The Bloom answers, valid and code word are right in every slot, so
  // they stay on the free-running clock.
  always_ff @(posedge clk) begin
    probe_valid  <= valid_line[7];
    probe_code   <= code_line[7];
    probe_search <= search_go;
    if (search_go) begin
      probe_bloom <= 8'b1 << search_owner;
    end else if (valid_line[7]) begin
      probe_bloom <= bloom_hit;
    end else begin
      probe_bloom <= 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Compare, cycle 9
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] match;
  logic               match_valid;
  logic [6:0]         match_code;
  logic               match_search;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] <= entry_valid[e] & probe_bloom[entry_owner[e]] &
                  ~(|((probe_key & entry_zeros[e]) | (~probe_key & entry_ones[e])));
    end
    match_valid  <= probe_valid;
    match_code   <= probe_code;
    match_search <= probe_search;
  end

  // ---------------------------------------------------------------------------
  // Search result, cycle 10
  // ---------------------------------------------------------------------------

  logic [3:0] match_first;

  always_comb begin
    match_first = 4'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (match[e]) begin
        match_first = 4'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    search_done  <= match_search;
    search_hit   <= |match;
    search_index <= match_first;
  end

  // ---------------------------------------------------------------------------
  // Group select, cycle 10
  // ---------------------------------------------------------------------------

  // Priority, owner and action are all read in this one cycle, so an entry
  // rewritten in place is seen either old or new, never mixed.
  logic [SLOTS-1:0]       slot_hit;
  logic [SLOTS-1:0][14:0] slot_rank;
  logic [SLOTS-1:0][26:0] slot_data;
  logic [GROUPS-1:0]      group_hit_next;
  logic [GROUPS-1:0][26:0] group_data_next;

  always_comb begin
    slot_hit  = '0;
    slot_rank = '0;
    slot_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      slot_hit[e]  = match[e];
      slot_rank[e] = {entry_priority[e], ~entry_owner[e]};
      slot_data[e] = {entry_owner[e], entry_action[e], entry_priority[e]};
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [3:0]       member_hit;
      logic [3:0][14:0] member_rank;
      logic [3:0]       winner;
      for (int i = 0; i < 4; i++) begin
        member_hit[i]  = slot_hit[4*g+i];
        member_rank[i] = slot_rank[4*g+i];
      end
      winner             = pick_winner(member_hit, member_rank);
      group_hit_next[g]  = |member_hit;
      group_data_next[g] = '0;
      for (int i = 0; i < 4; i++) begin
        group_data_next[g] = group_data_next[g] | ({27{winner[i]}} & slot_data[4*g+i]);
      end
    end
  end

  logic [GROUPS-1:0] group_hit;
  logic [GROUPS-1:0][26:0] group_data;
  logic              group_valid;
  logic [6:0]        group_code;

  always_ff @(posedge clk) begin
    group_hit   <= group_hit_next;
    group_data  <= group_data_next;
    group_valid <= match_valid;
    group_code  <= match_code;
  end

  // ---------------------------------------------------------------------------
  // Final select, cycle 11
  // ---------------------------------------------------------------------------

  logic [3:0]       final_hit;
  logic [3:0][14:0] final_rank;
  logic [3:0]       final_winner;
  logic [26:0]      final_data;

  always_comb begin
    final_hit  = '0;
    final_rank = '0;
    for (int g = 0; g < GROUPS; g++) begin
      final_hit[g]  = group_hit[g];
      final_rank[g] = {12'(group_data[g]), ~3'(group_data[g] >> 24)};
    end
    final_winner = pick_winner(final_hit, final_rank);
    final_data   = '0;
    for (int g = 0; g < GROUPS; g++) begin
      final_data = final_data | ({27{final_winner[g]}} & group_data[g]);
    end
  end

  logic        best_valid;
  logic [6:0]  best_code;
  logic        best_hit;
  logic [26:0] best_data;

  always_ff @(posedge clk) begin
    best_valid <= group_valid;
    best_code  <= group_code;
    best_hit   <= |group_hit;
    best_data  <= final_data;
  end

  // ---------------------------------------------------------------------------
  // Aligned result, cycle 12
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    result_valid    <= best_valid;
    result_code     <= best_code;
    result_hit      <= best_hit;
    result_priority <= best_data[11:0];
    result_action   <= best_data[23:12];
    result_owner    <= best_data[26:24];
  end

endmodule
