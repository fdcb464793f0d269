// ==============================================================================
// acl_insert_engine.sv : partition commands, cuckoo walk and responses
// ==============================================================================

module acl_insert_engine
  import acl_partition_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // command at P0
  input  logic         command,
  input  logic [3:0]   command_op,
  input  logic         command_channel,
  input  logic [24:0]  command_data,
  input  logic         slot_idle,
  input  logic [127:0] care_mask,
  output logic         mask_write,

  // slot at P1
  input  logic         probe_p1,
  input  logic [127:0] key_p1,
  input  logic [7:0]   row_west_p1,
  input  logic [7:0]   row_east_p1,
  input  logic [13:0]  h2_p1,
  output logic         preferred_offset,
  output logic [3:0]   on_path,

  // injection into an idle slot
  output logic         inject_probe,
  output logic         inject_write,
  output logic         inject_bloom,
  output logic [127:0] inject_value,
  output logic [33:0]  inject_word,
  output logic         inject_zero,
  output logic [3:0]   inject_ways,
  output logic [7:0]   inject_row_west,
  output logic [7:0]   inject_row_east,
  output logic [5:0]   bloom_row,
  output logic [63:0]  bloom_data,

  // Bloom block at P3
  input  logic         bloom_capture_p3,
  input  logic [63:0]  bloom_block_p3,

  // probe results at P5 and the returned entries
  input  logic         probe_p5,
  input  logic [3:0]   way_hit,
  input  logic [3:0]   way_valid,
  input  logic [3:0]   way_uncorrectable,
  input  logic [161:0] west_entry,
  input  logic         west_correctable,
  input  logic         west_uncorrectable,
  input  logic         west_offset,
  input  logic [161:0] east_entry,
  input  logic         east_correctable,
  input  logic         east_uncorrectable,
  input  logic         east_offset,

  // response
  output logic         ur_valid,
  output logic [3:0]   ur_status,
  output logic [31:0]  ur_data
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    EVALUATE,
    PROBE,
    WRITE,
    BLOOM,
    RESPOND
  } state_t;

  state_t      state;
  logic [3:0]  op;
  logic [3:0]  outcome;
  logic        spill_allowed;
  logic        read_channel;
  logic        command_p1;
  logic        r;
  logic [13:0] rule_h2;
  logic [10:0] resident;

  // ----------------------------------------------------------------------------
  // Path stack
  // ----------------------------------------------------------------------------
  // Position 0 holds the entry to probe or write next, the new rule sits below
  // the victims, so the moves pop off in write-back order.
  logic [4:0][127:0] stack_value;
  logic [4:0][33:0]  stack_word;
  logic [3:0][1:0]   stack_way;
  logic [3:0][7:0]   stack_row;
  logic [3:0]        stack_victim;
  logic [3:0]        stack_flagged;

  logic [2:0]  moves;
  logic        table_current;
  logic [7:0]  probe_row_west;
  logic [7:0]  probe_row_east;
  logic [3:0]  probe_on_path;
  logic [3:0]  result_hit;
  logic [3:0]  result_valid;
  logic [3:0]  result_uncorrectable;

  logic [3:0]  write_ways;
  logic [7:0]  write_row_west;
  logic [7:0]  write_row_east;
  logic        write_zero;
  logic [63:0] bloom_block;
  logic [2:0]  beat;
  logic [2:0]  last_beat;

  // ----------------------------------------------------------------------------
  // Slot injection
  // ----------------------------------------------------------------------------
  assign inject_probe    = slot_idle & (state == PROBE);
  assign inject_write    = slot_idle & (state == WRITE);
  assign inject_bloom    = slot_idle & (state == BLOOM);
  assign inject_value    = stack_value[0];
  assign inject_word     = stack_word[0];
  assign inject_zero     = write_zero;
  assign inject_ways     = write_ways;
  assign inject_row_west = write_row_west;
  assign inject_row_east = write_row_east;
  assign bloom_row       = rule_h2[5:0];

  // Walk offset r xor (k mod 2), with r taken live from the command slot's hashes
  assign preferred_offset = (command_p1 ? (row_west_p1[0] ^ row_east_p1[0]) : r) ^ moves[0];

  // Slots of the current probe already on the path
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      on_path[way] = 1'b0;
      for (int index = 0; index < 4; index++) begin
        if (stack_victim[index] && (stack_way[index] == 2'(way)) &&
            (stack_row[index] == ((way < 2) ? row_west_p1 : row_east_p1))) begin
          on_path[way] = 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // New rule check bits
  // ----------------------------------------------------------------------------
  logic [8:0] new_check;

  acl_secded_encode u_encode (
    .data  ({stack_word[0][24:0], stack_value[0]}),
    .check (new_check)
  );

  // ----------------------------------------------------------------------------
  // Bloom counters
  // ----------------------------------------------------------------------------
  logic [63:0] bloom_incremented;
  logic [63:0] bloom_decremented;
  logic        bloom_saturated;

  // Equal counter numbers select one counter, so it moves by one
  always_comb begin
    bloom_saturated = 1'b0;
    for (int counter = 0; counter < 16; counter++) begin
      logic       selected;
      logic [3:0] count;
      selected = (rule_h2[9:6] == 4'(counter)) || (rule_h2[13:10] == 4'(counter));
      count    = bloom_block[4*counter +: 4];
      bloom_incremented[4*counter +: 4] = selected ? count + 4'd1 : count;
      bloom_decremented[4*counter +: 4] = (selected && (count != 4'd0)) ? count - 4'd1 : count;
      if (selected && (count == 4'd15)) begin
        bloom_saturated = 1'b1;
      end
    end
  end

  assign bloom_data = (op == OP_BLOOM_DECREMENT) ? bloom_decremented : bloom_incremented;

  // ----------------------------------------------------------------------------
  // Walk decision
  // ----------------------------------------------------------------------------
  logic [3:0] free;
  logic [3:0] eligible;
  logic [1:0] hit_way;
  logic [1:0] free_way;
  logic [1:0] bucket_free;
  logic [1:0] bucket_eligible;
  logic       victim_table;
  logic       victim_found;
  logic       walk_free;

  assign free     = ~result_valid & ~result_uncorrectable;
  assign eligible = ~result_uncorrectable & ~probe_on_path;

  always_comb begin
    hit_way = 2'd3;
    for (int way = 3; way >= 0; way--) begin
      if (result_hit[way]) begin
        hit_way = 2'(way);
      end
    end
  end

  // First move searches all four ways, later moves only the current bucket
  assign bucket_free = table_current ? free[3:2] : free[1:0];

  always_comb begin
    free_way = 2'd3;
    if (moves == 3'd0) begin
      for (int way = 3; way >= 0; way--) begin
        if (free[way]) begin
          free_way = 2'(way);
        end
      end
    end else begin
      free_way = {table_current, ~bucket_free[0]};
    end
  end

  assign walk_free       = (moves == 3'd0) ? (|free) : (|bucket_free);
  assign bucket_eligible = {|eligible[3:2], |eligible[1:0]};

  // Move 0 may fall back to the other bucket of the new rule
  always_comb begin
    victim_table = table_current;
    victim_found = bucket_eligible[table_current];
    if ((moves == 3'd0) && !bucket_eligible[table_current]) begin
      victim_table = ~table_current;
      victim_found = bucket_eligible[~table_current];
    end
    if (moves == 3'd4) begin
      victim_found = 1'b0;
    end
  end

  logic [161:0] victim_entry;
  logic         victim_flagged;
  logic [1:0]   victim_way;
  logic [7:0]   victim_row;

  assign victim_entry   = victim_table ? east_entry : west_entry;
  assign victim_flagged = victim_table ? east_uncorrectable : west_uncorrectable;
  assign victim_way     = {victim_table, victim_table ? east_offset : west_offset};
  assign victim_row     = victim_table ? probe_row_east : probe_row_west;

  logic       push;
  logic       pop;

  assign push = (state == EVALUATE) && (op == OP_INSERT) && (moves != 3'd0 || result_hit == 4'd0) &&
                !walk_free && victim_found;
  assign pop  = inject_write && !write_zero && stack_victim[0];

  // ----------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------
  assign mask_write = (state == IDLE) && command && (command_op == OP_WRITE_MASK) && (resident == 11'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      state      <= IDLE;
      resident   <= '0;
      command_p1 <= 1'b0;
    end else begin
      command_p1 <= (state == IDLE) && command;

      case (state)
        IDLE: begin
          if (command) begin
            op            <= command_op;
            spill_allowed <= command_data[24];
            read_channel  <= command_channel;
            moves         <= '0;
            beat          <= '0;
            last_beat     <= '0;
            case (command_op)
              OP_INSERT, OP_DELETE, OP_READ_ENTRY, OP_BLOOM_DECREMENT: begin
                state <= WAIT;
              end
              OP_WRITE_RAW, OP_STATUS: begin
                outcome <= OUTCOME_DONE;
                state   <= RESPOND;
              end
              OP_WRITE_MASK: begin
                outcome <= (resident == 11'd0) ? OUTCOME_DONE : OUTCOME_REFUSED;
                state   <= RESPOND;
              end
              default: begin
                outcome <= OUTCOME_BAD_COMMAND;
                state   <= RESPOND;
              end
            endcase
          end
        end

        WAIT: begin
          if (probe_p5) begin
            state <= EVALUATE;
          end
        end

        EVALUATE: begin
          case (op)
            OP_INSERT: begin
              if ((moves == 3'd0) && (result_hit != 4'd0)) begin
                outcome <= OUTCOME_UPDATED;
                state   <= WRITE;
              end else if (walk_free) begin
                outcome <= OUTCOME_INSERTED;
                state   <= WRITE;
              end else if (victim_found) begin
                moves <= moves + 3'd1;
                state <= PROBE;
              end else if (spill_allowed && !bloom_saturated) begin
                outcome <= OUTCOME_SPILLED;
                state   <= BLOOM;
              end else begin
                outcome <= OUTCOME_FULL;
                state   <= RESPOND;
              end
            end
            OP_DELETE: begin
              if (result_hit != 4'd0) begin
                outcome <= OUTCOME_DELETED;
                state   <= WRITE;
              end else begin
                outcome <= OUTCOME_NOT_FOUND;
                state   <= RESPOND;
              end
            end
            OP_BLOOM_DECREMENT: begin
              outcome <= OUTCOME_DONE;
              state   <= BLOOM;
            end
            default: begin
              outcome   <= OUTCOME_DONE;
              last_beat <= 3'd5;
              state     <= RESPOND;
            end
          endcase
        end

        PROBE: begin
          if (inject_probe) begin
            state <= WAIT;
          end
        end

        WRITE: begin
          if (inject_write) begin
            // The count holds once it reaches 2,047, until reset, so that
            // raw writes beside inserts can never wrap it back to zero and
            // let a care mask write through over resident rules.
            if (write_zero) begin
              if (resident != 11'd0 && resident != 11'h7FF) begin
                resident <= resident - 11'd1;
              end
              state <= RESPOND;
            end else if (!stack_victim[0]) begin
              if (outcome == OUTCOME_INSERTED && resident != 11'h7FF) begin
                resident <= resident + 11'd1;
              end
              state <= RESPOND;
            end
          end
        end

        BLOOM: begin
          if (inject_bloom) begin
            last_beat <= (outcome == OUTCOME_SPILLED) ? 3'd4 : 3'd0;
            state     <= RESPOND;
          end
        end

        default: begin
          beat <= beat + 3'd1;
          if (beat == last_beat) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Command slot and probe captures
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (command_p1) begin
      rule_h2 <= h2_p1;
      r   <= row_west_p1[0] ^ row_east_p1[0];
    end

    if (probe_p1) begin
      probe_row_west <= row_west_p1;
      probe_row_east <= row_east_p1;
      probe_on_path  <= on_path;
    end

    if (probe_p5) begin
      result_hit           <= way_hit;
      result_valid         <= way_valid;
      result_uncorrectable <= way_uncorrectable;
    end
  end

  // Walk starts in sub-table r, each move goes to the victim's other sub-table
  always_ff @(posedge clk) begin
    if (command_p1) begin
      table_current <= row_west_p1[0] ^ row_east_p1[0];
    end else if (push) begin
      table_current <= ~victim_table;
    end
  end

  // ----------------------------------------------------------------------------
  // Stack
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if ((state == IDLE) && command) begin
      stack_word[0] <= {9'd0, 1'b1, command_data[23:0]};
      stack_victim  <= '0;
    end else if (command_p1) begin
      stack_value[0] <= key_p1;
    end else if ((state == WAIT) && (moves == 3'd0)) begin
      stack_word[0][33:25] <= new_check;
    end else if (push) begin
      stack_value[0]   <= victim_entry[127:0];
      stack_word[0]    <= victim_entry[161:128];
      stack_way[0]     <= victim_way;
      stack_row[0]     <= victim_row;
      stack_victim[0]  <= 1'b1;
      stack_flagged[0] <= victim_flagged;
      for (int index = 1; index < 5; index++) begin
        stack_value[index] <= stack_value[index-1];
        stack_word[index]  <= stack_word[index-1];
      end
      for (int index = 1; index < 4; index++) begin
        stack_way[index]     <= stack_way[index-1];
        stack_row[index]     <= stack_row[index-1];
        stack_victim[index]  <= stack_victim[index-1];
        stack_flagged[index] <= stack_flagged[index-1];
      end
    end else if (pop) begin
      for (int index = 0; index < 4; index++) begin
        stack_value[index] <= stack_value[index+1];
        stack_word[index]  <= stack_word[index+1];
      end
      for (int index = 0; index < 3; index++) begin
        stack_way[index]     <= stack_way[index+1];
        stack_row[index]     <= stack_row[index+1];
        stack_victim[index]  <= stack_victim[index+1];
        stack_flagged[index] <= stack_flagged[index+1];
      end
      stack_victim[3] <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Write target
  // ----------------------------------------------------------------------------
  // After each move the next rule goes to the slot that the last one left.
  always_ff @(posedge clk) begin
    if (state == EVALUATE) begin
      write_zero     <= op == OP_DELETE;
      write_row_west <= probe_row_west;
      write_row_east <= probe_row_east;
      if (op == OP_DELETE) begin
        write_ways <= result_hit;
      end else begin
        write_ways <= 4'b0001 << (((moves == 3'd0) && (result_hit != 4'd0)) ? hit_way : free_way);
      end
    end else if (pop) begin
      write_ways     <= 4'b0001 << stack_way[0];
      write_row_west <= stack_row[0];
      write_row_east <= stack_row[0];
    end
  end

  // ----------------------------------------------------------------------------
  // Bloom block
  // ----------------------------------------------------------------------------
  // Taken from the command slot's own read, the walk writes no Bloom row.
  always_ff @(posedge clk) begin
    if (bloom_capture_p3) begin
      bloom_block <= bloom_block_p3;
    end
  end

  // ----------------------------------------------------------------------------
  // Response
  // ----------------------------------------------------------------------------
  logic [161:0] read_entry;
  logic         read_correctable;
  logic         read_uncorrectable;
  logic [31:0]  response_data;

  assign read_entry         = read_channel ? east_entry : west_entry;
  assign read_correctable   = read_channel ? east_correctable : west_correctable;
  assign read_uncorrectable = read_channel ? east_uncorrectable : west_uncorrectable;

  always_comb begin
    response_data = '0;
    if (op == OP_READ_ENTRY) begin
      case (beat)
        3'd0:    response_data = read_entry[31:0];
        3'd1:    response_data = read_entry[63:32];
        3'd2:    response_data = read_entry[95:64];
        3'd3:    response_data = read_entry[127:96];
        3'd4:    response_data = read_entry[159:128];
        default: response_data = {22'd0, read_uncorrectable, read_correctable, 6'd0, read_entry[161:160]};
      endcase
    end else if (op == OP_STATUS) begin
      response_data = {16'd0, 5'd0, resident};
    end else if (outcome == OUTCOME_SPILLED) begin
      case (beat)
        3'd0:    response_data = '0;
        3'd1:    response_data = care_mask[31:0];
        3'd2:    response_data = care_mask[63:32];
        3'd3:    response_data = care_mask[95:64];
        default: response_data = care_mask[127:96];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ur_valid  <= 1'b0;
      ur_status <= '0;
      ur_data   <= '0;
    end else if (state == RESPOND) begin
      ur_valid  <= 1'b1;
      ur_status <= outcome;
      ur_data   <= response_data;
    end else begin
      ur_valid  <= 1'b0;
      ur_status <= '0;
      ur_data   <= '0;
    end
  end

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!reset && push) begin
      for (int index = 0; index < 4; index++) begin
        assert (!stack_victim[index] || (stack_way[index] != victim_way) || (stack_row[index] != victim_row));
      end
      assert (!victim_flagged);
    end
    if (!reset && inject_write && !write_zero && stack_victim[0]) begin
      assert (!stack_flagged[0]);
    end
  end

endmodule
