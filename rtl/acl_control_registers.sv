// ==============================================================================
// acl_control_registers.sv : AXI register map, staging and command request
// ==============================================================================

module acl_control_registers #(
  parameter int unsigned ENTRIES = 12
) (
  input  logic         ctl_clk,
  input  logic         axi_reset,
  input  logic         core_reset,

  input  logic         write_enable,
  input  logic [13:0]  write_addr,
  input  logic [31:0]  write_data,
  input  logic [3:0]   write_strobe,
  output logic         write_error,
  input  logic [13:0]  read_addr,
  output logic [31:0]  read_data,
  output logic         read_error,

  output logic         request,
  output logic [3:0]   request_code,
  output logic [127:0] stage_key,
  output logic [23:0]  stage_rule,
  output logic [2:0]   stage_partition,
  output logic [9:0]   stage_addr,
  output logic [31:0]  stage_raw_low,
  output logic [1:0]   stage_raw_high,
  output logic         inject_armed,

  input  logic         acknowledge,
  input  logic         core_busy,
  input  logic [3:0]   outcome,
  input  logic [3:0]   last_code,
  input  logic [15:0]  cycles,
  input  logic [15:0]  error_count,
  input  logic [127:0] read_value,
  input  logic [31:0]  read_word,
  input  logic [31:0]  read_flags,
  input  logic [31:0]  part_status,
  input  logic         inject_taken
);

  // ---------------------------------------------------------------------------
  // Word addresses
  // ---------------------------------------------------------------------------

  localparam logic [13:0] ADDR_ID          = 14'h00;
  localparam logic [13:0] ADDR_CONFIG      = 14'h01;
  localparam logic [13:0] ADDR_STATUS      = 14'h02;
  localparam logic [13:0] ADDR_CYCLES      = 14'h03;
  localparam logic [13:0] ADDR_CONTROL     = 14'h04;
  localparam logic [13:0] ADDR_SEQ_ERRORS  = 14'h05;
  localparam logic [13:0] ADDR_KEY0        = 14'h08;
  localparam logic [13:0] ADDR_KEY1        = 14'h09;
  localparam logic [13:0] ADDR_KEY2        = 14'h0A;
  localparam logic [13:0] ADDR_KEY3        = 14'h0B;
  localparam logic [13:0] ADDR_RULE        = 14'h0C;
  localparam logic [13:0] ADDR_TARGET      = 14'h0D;
  localparam logic [13:0] ADDR_RAW_LO      = 14'h0E;
  localparam logic [13:0] ADDR_RAW_HI      = 14'h0F;
  localparam logic [13:0] ADDR_COMMAND     = 14'h10;
  localparam logic [13:0] ADDR_READ_VALUE0 = 14'h14;
  localparam logic [13:0] ADDR_READ_VALUE1 = 14'h15;
  localparam logic [13:0] ADDR_READ_VALUE2 = 14'h16;
  localparam logic [13:0] ADDR_READ_VALUE3 = 14'h17;
  localparam logic [13:0] ADDR_READ_WORD   = 14'h18;
  localparam logic [13:0] ADDR_READ_FLAGS  = 14'h19;
  localparam logic [13:0] ADDR_PART_STATUS = 14'h1A;

  localparam logic [31:0] ID_VALUE = 32'h4D41_0001;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  logic busy;
  logic writable;

  // Software sees busy from the COMMAND write until the outcome is written
  assign busy = (request != acknowledge) | core_busy;

  always_comb begin
    case (write_addr)
      ADDR_CONTROL, ADDR_KEY0, ADDR_KEY1, ADDR_KEY2, ADDR_KEY3, ADDR_RULE, ADDR_TARGET, ADDR_RAW_LO,
      ADDR_RAW_HI, ADDR_COMMAND: writable = 1'b1;
      default:                   writable = 1'b0;
    endcase
  end

  assign write_error = ~writable | ((write_addr == ADDR_COMMAND) & busy);

  logic accept;

  assign accept = write_enable & ~write_error;

  // ---------------------------------------------------------------------------
  // Staging registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge ctl_clk) begin
    if (axi_reset) begin
      stage_key       <= '0;
      stage_rule      <= '0;
      stage_partition <= '0;
      stage_addr      <= '0;
      stage_raw_low   <= '0;
      stage_raw_high  <= '0;
    end else if (accept) begin
      case (write_addr)
        ADDR_KEY0:   stage_key[31:0]   <= merge_bytes(stage_key[31:0], write_data, write_strobe);
        ADDR_KEY1:   stage_key[63:32]  <= merge_bytes(stage_key[63:32], write_data, write_strobe);
        ADDR_KEY2:   stage_key[95:64]  <= merge_bytes(stage_key[95:64], write_data, write_strobe);
        ADDR_KEY3:   stage_key[127:96] <= merge_bytes(stage_key[127:96], write_data, write_strobe);
        ADDR_RULE: begin
          for (int b = 0; b < 3; b++) begin
            if (write_strobe[b]) begin
              stage_rule[8*b +: 8] <= write_data[8*b +: 8];
            end
          end
        end
        ADDR_TARGET: begin
          if (write_strobe[0]) begin
            stage_partition <= write_data[2:0];
          end
          if (write_strobe[1]) begin
            stage_addr[7:0] <= write_data[15:8];
          end
          if (write_strobe[2]) begin
            stage_addr[9:8] <= write_data[17:16];
          end
        end
        ADDR_RAW_LO: stage_raw_low <= merge_bytes(stage_raw_low, write_data, write_strobe);
        ADDR_RAW_HI: begin
          if (write_strobe[0]) begin
            stage_raw_high <= write_data[1:0];
          end
        end
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Command request and injection
  // ---------------------------------------------------------------------------

  // The request is a level that toggles once per command and is held until
  // the core acknowledges it. The AXI reset leaves it alone, so a command
  // accepted just before that reset still reaches the core.
  always_ff @(posedge ctl_clk) begin
    if (core_reset) begin
      request <= 1'b0;
    end else if (accept && write_addr == ADDR_COMMAND && write_strobe[0]) begin
      request <= ~request;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (axi_reset) begin
      request_code <= 4'd0;
    end else if (accept && write_addr == ADDR_COMMAND && write_strobe[0]) begin
      request_code <= write_data[3:0];
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (axi_reset || (inject_armed && inject_taken)) begin
      inject_armed <= 1'b0;
    end else if (accept && write_addr == ADDR_CONTROL && write_strobe[0] && write_data[0]) begin
      inject_armed <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------

  always_comb begin
    read_data  = 32'd0;
    read_error = 1'b0;
    case (read_addr)
      ADDR_ID:          read_data = ID_VALUE;
      ADDR_CONFIG:      read_data = {20'd0, 4'd8, 8'(ENTRIES)};
      ADDR_STATUS:      read_data = {20'd0, last_code, outcome, 3'd0, busy};
      ADDR_CYCLES:      read_data = {16'd0, cycles};
      ADDR_CONTROL:     read_data = {31'd0, inject_armed};
      ADDR_SEQ_ERRORS:  read_data = {16'd0, error_count};
      ADDR_KEY0:        read_data = stage_key[31:0];
      ADDR_KEY1:        read_data = stage_key[63:32];
      ADDR_KEY2:        read_data = stage_key[95:64];
      ADDR_KEY3:        read_data = stage_key[127:96];
      ADDR_RULE:        read_data = {8'd0, stage_rule};
      ADDR_TARGET:      read_data = {14'd0, stage_addr, 5'd0, stage_partition};
      ADDR_RAW_LO:      read_data = stage_raw_low;
      ADDR_RAW_HI:      read_data = {30'd0, stage_raw_high};
      ADDR_COMMAND:     read_data = 32'd0;
      ADDR_READ_VALUE0: read_data = read_value[31:0];
      ADDR_READ_VALUE1: read_data = read_value[63:32];
      ADDR_READ_VALUE2: read_data = read_value[95:64];
      ADDR_READ_VALUE3: read_data = read_value[127:96];
      ADDR_READ_WORD:   read_data = read_word;
      ADDR_READ_FLAGS:  read_data = read_flags;
      ADDR_PART_STATUS: read_data = part_status;
      default:          read_error = 1'b1;
    endcase
  end

endmodule
