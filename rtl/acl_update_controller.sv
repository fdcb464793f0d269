// ==============================================================================
// acl_update_controller.sv : rule update commands in the core domain
// ==============================================================================

module acl_update_controller (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             clearing,

  input  logic             request,
  input  logic [3:0]       request_code,
  input  logic [127:0]     stage_key,
  input  logic [23:0]      stage_rule,
  input  logic [2:0]       stage_partition,
  input  logic [9:0]       stage_addr,
  input  logic [31:0]      stage_raw_low,
  input  logic [1:0]       stage_raw_high,
  output logic             acknowledge,

  output logic             busy,
  output logic [3:0]       outcome,
  output logic [3:0]       last_code,
  output logic [15:0]      cycles,
  output logic [127:0]     read_value,
  output logic [31:0]      read_word,
  output logic [31:0]      read_flags,
  output logic [31:0]      part_status,

  input  logic             slot_valid,
  output logic             send_pending,
  output logic [2:0]       send_target,
  output logic [3:0]       command_op,
  output logic [9:0]       command_addr,
  output logic [31:0]      command_data,
  output logic [127:0]     command_value,
  output logic [1:0]       command_raw_high,

  input  logic [7:0]       ur_valid,
  input  logic [7:0][3:0]  ur_status,
  input  logic [7:0][31:0] ur_data,

  output logic             search_request,
  input  logic             search_taken,
  input  logic             search_done,
  input  logic             search_hit,
  input  logic [3:0]       search_index,
  output logic             write_entry,
  output logic             write_rule,
  output logic             write_clear,
  output logic [3:0]       write_index,
  output logic [127:0]     write_value,
  output logic [127:0]     write_care,
  output logic [11:0]      write_priority,
  output logic [11:0]      write_action,
  input  logic             owner_present,
  input  logic             free_present,
  input  logic [3:0]       free_index
);

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  // Partition op codes equal the command codes, with 7 for the Bloom decrement
  localparam logic [3:0] CODE_INSERT     = 4'd1;
  localparam logic [3:0] CODE_DELETE     = 4'd2;
  localparam logic [3:0] CODE_READ       = 4'd3;
  localparam logic [3:0] CODE_MASK       = 4'd5;
  localparam logic [3:0] CODE_STATUS     = 4'd6;
  localparam logic [3:0] CODE_DECREMENT  = 4'd7;

  localparam logic [3:0] OUTCOME_UPDATED   = 4'd2;
  localparam logic [3:0] OUTCOME_SPILLED   = 4'd3;
  localparam logic [3:0] OUTCOME_DELETED   = 4'd5;
  localparam logic [3:0] OUTCOME_NOT_FOUND = 4'd6;
  localparam logic [3:0] OUTCOME_REFUSED   = 4'd8;
  localparam logic [3:0] OUTCOME_RESET     = 4'd9;
  localparam logic [3:0] OUTCOME_BAD       = 4'd10;

  typedef enum logic [2:0] {
    IDLE,
    DISPATCH,
    SEARCH,
    SEND,
    RESPONSE
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Command copies
  // ---------------------------------------------------------------------------

  logic         blocked;
  logic         take;
  logic [3:0]   code;
  logic [23:0]  rule;
  logic [31:0]  raw_low;
  logic         spill_allowed;
  logic [3:0]   reserved_index;
  logic [127:0] mask;

  // While the core is in reset or clearing, a held request is acknowledged
  // and dropped, so a command accepted before rst_n never runs after it.
  assign blocked = core_reset | clearing;
  assign take    = (state == IDLE) & (request != acknowledge) & ~blocked;

  always_ff @(posedge clk) begin
    if (take) begin
      code             <= request_code;
      command_value    <= stage_key;
      rule             <= stage_rule;
      send_target      <= stage_partition;
      command_addr     <= stage_addr;
      raw_low          <= stage_raw_low;
      command_raw_high <= stage_raw_high;
    end
  end

  always_ff @(posedge clk) begin
    if (blocked) begin
      acknowledge <= request;
    end else if (take) begin
      acknowledge <= ~acknowledge;
    end
  end

  assign command_data = (command_op == CODE_INSERT) ? {7'd0, spill_allowed, rule} : raw_low;

  // ---------------------------------------------------------------------------
  // Partition response
  // ---------------------------------------------------------------------------

  logic        response_valid;
  logic [3:0]  response_status;
  logic [31:0] response_data;
  logic [2:0]  beat_count;
  logic [3:0]  answer;
  logic        response_end;

  always_ff @(posedge clk) begin
    response_valid  <= ur_valid[send_target];
    response_status <= ur_status[send_target];
    response_data   <= ur_data[send_target];
  end

  // A response is a run of consecutive beats, so it ends at the first idle
  // cycle after a beat.
  assign response_end = (state == RESPONSE) & ~response_valid & (beat_count != 3'd0);

  always_ff @(posedge clk) begin
    if (state == SEND) begin
      beat_count <= 3'd0;
    end else if (state == RESPONSE && response_valid) begin
      beat_count <= (beat_count == 3'd7) ? beat_count : beat_count + 3'd1;
      answer     <= response_status;
    end
  end

  // The care mask arrives on the last four beats of a spilled answer
  always_ff @(posedge clk) begin
    if (state == RESPONSE && response_valid && command_op == CODE_INSERT) begin
      mask <= {response_data, mask[127:32]};
    end
  end

  // ---------------------------------------------------------------------------
  // Read results
  // ---------------------------------------------------------------------------

  logic [3:0]  flags;
  logic [26:0] status_word;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_value  <= '0;
      read_word   <= '0;
      flags       <= '0;
      status_word <= '0;
    end else if (state == RESPONSE && response_valid) begin
      if (command_op == CODE_READ) begin
        case (beat_count)
          3'd0:    read_value[31:0]   <= response_data;
          3'd1:    read_value[63:32]  <= response_data;
          3'd2:    read_value[95:64]  <= response_data;
          3'd3:    read_value[127:96] <= response_data;
          3'd4:    read_word          <= response_data;
          3'd5:    flags              <= {response_data[9:8], response_data[1:0]};
          default: ;
        endcase
      end
      if (command_op == CODE_STATUS) begin
        status_word <= {response_data[31:16], response_data[10:0]};
      end
    end
  end

  assign read_flags  = {22'd0, flags[3:2], 6'd0, flags[1:0]};
  assign part_status = {status_word[26:11], 5'd0, status_word[10:0]};

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic       known_code;
  logic [3:0] found_index;

  assign known_code = (request_code >= CODE_INSERT) && (request_code <= CODE_STATUS);

  always_ff @(posedge clk) begin
    write_entry <= 1'b0;
    write_rule  <= 1'b0;
    write_clear <= 1'b0;

    if (blocked) begin
      state          <= IDLE;
      busy           <= 1'b0;
      outcome        <= OUTCOME_RESET;
      send_pending   <= 1'b0;
      search_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            if (known_code) begin
              state <= DISPATCH;
              busy  <= 1'b1;
            end else begin
              outcome <= OUTCOME_BAD;
            end
          end
        end

        DISPATCH: begin
          if (code == CODE_INSERT) begin
            state          <= SEARCH;
            search_request <= 1'b1;
          end else if (code == CODE_MASK && owner_present) begin
            state   <= IDLE;
            busy    <= 1'b0;
            outcome <= OUTCOME_REFUSED;
          end else begin
            state        <= SEND;
            send_pending <= 1'b1;
            command_op   <= code;
          end
        end

        SEARCH: begin
          if (search_taken) begin
            search_request <= 1'b0;
          end
          if (!search_request && search_done) begin
            found_index <= search_index;
            if (code == CODE_INSERT && search_hit) begin
              state      <= IDLE;
              busy       <= 1'b0;
              outcome    <= OUTCOME_UPDATED;
              write_rule <= 1'b1;
            end else if (code == CODE_INSERT) begin
              state          <= SEND;
              send_pending   <= 1'b1;
              command_op     <= CODE_INSERT;
              spill_allowed  <= free_present;
              reserved_index <= free_index;
            end else if (search_hit) begin
              state        <= SEND;
              send_pending <= 1'b1;
              command_op   <= CODE_DECREMENT;
              write_clear  <= 1'b1;
            end else begin
              state   <= IDLE;
              busy    <= 1'b0;
              outcome <= OUTCOME_NOT_FOUND;
            end
          end
        end

        SEND: begin
          if (!slot_valid) begin
            state        <= RESPONSE;
            send_pending <= 1'b0;
          end
        end

        RESPONSE: begin
          if (response_end) begin
            if (command_op == CODE_DELETE && answer == OUTCOME_NOT_FOUND) begin
              state          <= SEARCH;
              search_request <= 1'b1;
            end else if (command_op == CODE_DECREMENT) begin
              state   <= IDLE;
              busy    <= 1'b0;
              outcome <= OUTCOME_DELETED;
            end else begin
              state       <= IDLE;
              busy        <= 1'b0;
              outcome     <= answer;
              write_entry <= (command_op == CODE_INSERT) && (answer == OUTCOME_SPILLED) && spill_allowed;
            end
          end
        end

        default: begin
          state <= IDLE;
          busy  <= 1'b0;
        end
      endcase
    end
  end

  assign write_index    = write_entry ? reserved_index : found_index;
  assign write_value    = command_value;
  assign write_care     = mask;
  assign write_priority = rule[11:0];
  assign write_action   = rule[23:12];

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // CYCLES counts from the acceptance edge of the COMMAND write, one core
  // cycle before the take, to the edge at which busy falls.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cycles    <= 16'd0;
      last_code <= 4'd0;
    end else if (take) begin
      cycles    <= 16'd1;
      last_code <= request_code;
    end else if (busy && cycles != 16'hFFFF) begin
      cycles <= cycles + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    busy_while_running   : assert (blocked || ((state != IDLE) == busy));
    spill_needs_entry    : assert (!(write_entry && !spill_allowed));
    one_command_at_a_time: assert (!(take && busy));
  end

endmodule
