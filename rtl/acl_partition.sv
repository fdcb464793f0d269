// ==============================================================================
// acl_partition.sv : hardened partition of four ways and a Bloom filter
// ==============================================================================

module acl_partition
  import acl_partition_pkg::*;
(
  input  logic         kb_valid,
  input  logic [127:0] kb_data,
  input  logic [6:0]   kb_tag,
  input  logic         up_valid,
  input  logic [3:0]   up_op,
  input  logic [9:0]   up_addr,
  input  logic [31:0]  up_data,
  output logic         rs_valid,
  output logic         rs_hit,
  output logic [11:0]  rs_priority,
  output logic [11:0]  rs_action,
  output logic [6:0]   rs_tag,
  output logic         rs_bloom_hit,
  output logic         ur_valid,
  output logic [3:0]   ur_status,
  output logic [31:0]  ur_data,
  input  logic         clk,
  input  logic         rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out
);

  // Chains are stitched in the netlist
  assign scan_out = 2'b00;

  // ----------------------------------------------------------------------------
  // P0 pin registers
  // ----------------------------------------------------------------------------
  // test_mode is a static mode pin and gates the SRAM enables directly, because
  // a scan flop in its path would toggle the enables during shift.
  logic         kb_valid_p0;
  logic [127:0] kb_data_p0;
  logic [6:0]   kb_tag_p0;
  logic         up_valid_p0;
  logic [3:0]   up_op_p0;
  logic [9:0]   up_addr_p0;
  logic [31:0]  up_data_p0;
  logic         rst_n_p0;

  always_ff @(posedge clk) begin
    kb_valid_p0 <= kb_valid;
    kb_data_p0  <= kb_data;
    kb_tag_p0   <= kb_tag;
    up_valid_p0 <= up_valid;
    up_op_p0    <= up_op;
    up_addr_p0  <= up_addr;
    up_data_p0  <= up_data;
    rst_n_p0    <= rst_n;
  end

  // ----------------------------------------------------------------------------
  // Table clear
  // ----------------------------------------------------------------------------
  // Row 0 is written while in reset, then all 256 rows in the cycles after it.
  logic       clearing;
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n_p0) begin
      clearing  <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Care mask
  // ----------------------------------------------------------------------------
  logic [127:0] care_mask;
  logic         mask_write;

  always_ff @(posedge clk) begin
    if (!rst_n_p0) begin
      care_mask <= '1;
    end else if (mask_write) begin
      care_mask <= kb_data_p0;
    end
  end

  // ----------------------------------------------------------------------------
  // Slot decode
  // ----------------------------------------------------------------------------
  logic slot_idle;
  logic command;
  logic search_command;
  logic read_command;
  logic raw_command;
  logic lookup;

  assign slot_idle      = ~kb_valid_p0 & ~up_valid_p0 & ~clearing;
  assign command        = up_valid_p0 & ~clearing;
  assign search_command = command & ((up_op_p0 == OP_INSERT) | (up_op_p0 == OP_DELETE) |
                                     (up_op_p0 == OP_BLOOM_DECREMENT));
  assign read_command   = command & (up_op_p0 == OP_READ_ENTRY);
  assign raw_command    = command & (up_op_p0 == OP_WRITE_RAW);
  assign lookup         = kb_valid_p0 & ~clearing;

  // ----------------------------------------------------------------------------
  // Insert engine
  // ----------------------------------------------------------------------------
  logic         inject_probe;
  logic         inject_write;
  logic         inject_bloom;
  logic [127:0] inject_value;
  logic [33:0]  inject_word;
  logic         inject_zero;
  logic [3:0]   inject_ways;
  logic [7:0]   inject_row_west;
  logic [7:0]   inject_row_east;
  logic [5:0]   engine_bloom_row;
  logic [63:0]  engine_bloom_data;
  logic         preferred_offset;
  logic [3:0]   on_path;

  logic         probe_p1;
  logic [127:0] key_p1;
  logic [7:0]   row_west_p1;
  logic [7:0]   row_east_p1;
  logic [13:0]  h2_p1;
  logic         bloom_capture_p3;
  logic [63:0]  bloom_block;
  logic         probe_p5;

  logic [3:0]   way_hit;
  logic [3:0]   way_valid;
  logic [3:0]   way_uncorrectable;
  logic [161:0] west_entry;
  logic         west_correctable;
  logic         west_uncorrectable;
  logic         west_offset;
  logic [161:0] east_entry;
  logic         east_correctable;
  logic         east_uncorrectable;
  logic         east_offset;

  acl_insert_engine u_engine (
    .clk                (clk),
    .reset              (~rst_n_p0),
    .command            (command),
    .command_op         (up_op_p0),
    .command_channel    (up_addr_p0[9]),
    .command_data       (up_data_p0[24:0]),
    .slot_idle          (slot_idle),
    .care_mask          (care_mask),
    .mask_write         (mask_write),
    .probe_p1           (probe_p1),
    .key_p1             (key_p1),
    .row_west_p1        (row_west_p1),
    .row_east_p1        (row_east_p1),
    .h2_p1              (h2_p1),
    .preferred_offset   (preferred_offset),
    .on_path            (on_path),
    .inject_probe       (inject_probe),
    .inject_write       (inject_write),
    .inject_bloom       (inject_bloom),
    .inject_value       (inject_value),
    .inject_word        (inject_word),
    .inject_zero        (inject_zero),
    .inject_ways        (inject_ways),
    .inject_row_west    (inject_row_west),
    .inject_row_east    (inject_row_east),
    .bloom_row          (engine_bloom_row),
    .bloom_data         (engine_bloom_data),
    .bloom_capture_p3   (bloom_capture_p3),
    .bloom_block_p3     (bloom_block),
    .probe_p5           (probe_p5),
    .way_hit            (way_hit),
    .way_valid          (way_valid),
    .way_uncorrectable  (way_uncorrectable),
    .west_entry         (west_entry),
    .west_correctable   (west_correctable),
    .west_uncorrectable (west_uncorrectable),
    .west_offset        (west_offset),
    .east_entry         (east_entry),
    .east_correctable   (east_correctable),
    .east_uncorrectable (east_uncorrectable),
    .east_offset        (east_offset),
    .ur_valid           (ur_valid),
    .ur_status          (ur_status),
    .ur_data            (ur_data)
  );

  // ----------------------------------------------------------------------------
  // P1 mask and hashes
  // ----------------------------------------------------------------------------
  // Engine values and raw writes pass unmasked, a clear or delete writes zeros.
  logic [127:0] lane_source;
  logic [127:0] lane_mask;
  logic [127:0] lane_key;
  logic [33:0]  lane_word;
  logic [7:0]   h0;
  logic [7:0]   h1;
  logic [13:0]  h2;
  logic         inject_key;
  logic         write_zero;

  assign inject_key  = inject_probe | inject_write;
  assign write_zero  = clearing | (inject_write & inject_zero);
  assign lane_source = inject_key ? inject_value : kb_data_p0;

  always_comb begin
    if (write_zero) begin
      lane_mask = '0;
    end else if (inject_key | raw_command) begin
      lane_mask = '1;
    end else begin
      lane_mask = care_mask;
    end
  end

  assign lane_key = lane_source & lane_mask;

  always_comb begin
    if (write_zero) begin
      lane_word = '0;
    end else if (inject_write) begin
      lane_word = inject_word;
    end else begin
      lane_word = {kb_tag_p0[1:0], up_data_p0};
    end
  end

  acl_hash u_hash (
    .key (lane_key),
    .h0  (h0),
    .h1  (h1),
    .h2  (h2)
  );

  // ----------------------------------------------------------------------------
  // P1 slot registers
  // ----------------------------------------------------------------------------
  logic [33:0] word_p1;
  logic        read_p1;
  logic [3:0]  write_p1;
  logic        lookup_p1;
  logic        valid_p1;
  logic [6:0]  tag_p1;
  logic        fixed_p1;
  logic        fixed_offset_p1;
  logic        bloom_read_p1;
  logic        bloom_write_p1;
  logic        bloom_clear_p1;
  logic [5:0]  bloom_row_p1;
  logic        bloom_capture_p1;

  always_ff @(posedge clk) begin
    key_p1           <= lane_key;
    word_p1          <= lane_word;
    h2_p1            <= h2;
    valid_p1         <= kb_valid_p0;
    tag_p1           <= kb_tag_p0;
    lookup_p1        <= lookup;
    read_p1          <= lookup | search_command | read_command | inject_probe;
    probe_p1         <= search_command | read_command | inject_probe;
    fixed_p1         <= read_command;
    fixed_offset_p1  <= up_addr_p0[8];
    bloom_read_p1    <= lookup | search_command;
    bloom_write_p1   <= clearing | inject_bloom;
    bloom_clear_p1   <= clearing;
    bloom_capture_p1 <= search_command;
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      write_p1     <= 4'b1111;
      row_west_p1  <= clear_row;
      row_east_p1  <= clear_row;
      bloom_row_p1 <= clear_row[5:0];
    end else if (inject_write) begin
      write_p1     <= inject_ways;
      row_west_p1  <= inject_row_west;
      row_east_p1  <= inject_row_east;
      bloom_row_p1 <= h2[5:0];
    end else if (inject_bloom) begin
      write_p1     <= 4'b0000;
      row_west_p1  <= h0;
      row_east_p1  <= h1;
      bloom_row_p1 <= engine_bloom_row;
    end else if (raw_command | read_command) begin
      write_p1     <= raw_command ? (4'b0001 << up_addr_p0[9:8]) : 4'b0000;
      row_west_p1  <= up_addr_p0[7:0];
      row_east_p1  <= up_addr_p0[7:0];
      bloom_row_p1 <= h2[5:0];
    end else begin
      write_p1     <= 4'b0000;
      row_west_p1  <= h0;
      row_east_p1  <= h1;
      bloom_row_p1 <= h2[5:0];
    end
  end

  // Table writes come from the clear, an idle slot or the raw write's own slot
  always @(posedge clk) begin
    if (rst_n_p0 && !clearing && (inject_write || raw_command)) begin
      assert (slot_idle || raw_command);
    end
    if (rst_n_p0 && !clearing && inject_bloom) begin
      assert (slot_idle);
    end
  end

  // ----------------------------------------------------------------------------
  // Slot pipeline P2 to P5
  // ----------------------------------------------------------------------------
  // Both channels, the four compares and the Bloom answer take their stages
  // from this one set of registers. Copies per unit would hold equal values,
  // and flat synthesis merges equal registers.
  logic [3:0]        valid_pipe;
  logic [3:0]        lookup_pipe;
  logic [3:0]        probe_pipe;
  logic [2:0]        fixed_pipe;
  logic [2:0]        fixed_offset_pipe;
  logic [2:0]        preferred_pipe;
  logic [2:0][3:0]   on_path_pipe;
  logic [2:0][127:0] key_pipe;
  logic [1:0]        bloom_capture_pipe;
  logic [3:0][6:0]   tag_pipe;

  always_ff @(posedge clk) begin
    valid_pipe         <= {valid_pipe[2:0], valid_p1};
    lookup_pipe        <= {lookup_pipe[2:0], lookup_p1};
    probe_pipe         <= {probe_pipe[2:0], probe_p1};
    fixed_pipe         <= {fixed_pipe[1:0], fixed_p1};
    fixed_offset_pipe  <= {fixed_offset_pipe[1:0], fixed_offset_p1};
    preferred_pipe     <= {preferred_pipe[1:0], preferred_offset};
    on_path_pipe       <= {on_path_pipe[1:0], on_path};
    key_pipe           <= {key_pipe[1:0], key_p1};
    bloom_capture_pipe <= {bloom_capture_pipe[0], bloom_capture_p1};
    tag_pipe           <= {tag_pipe[2:0], tag_p1};
  end

  assign bloom_capture_p3 = bloom_capture_pipe[1];
  assign probe_p5         = probe_pipe[3];

  // ----------------------------------------------------------------------------
  // Ways and channels
  // ----------------------------------------------------------------------------
  logic [3:0]   way_correctable_next;
  logic [3:0]   way_uncorrectable_next;
  logic [3:0][161:0] way_entry;
  logic [3:0][11:0]  way_priority;
  logic [3:0][11:0]  way_action;

  acl_way u_way0 (
    .clk                 (clk),
    .test_mode           (test_mode),
    .read                (read_p1),
    .write               (write_p1[0]),
    .row                 (row_west_p1),
    .write_value         (key_p1),
    .write_word          (word_p1),
    .key                 (key_pipe[2]),
    .entry               (way_entry[0]),
    .entry_correctable   (way_correctable_next[0]),
    .entry_uncorrectable (way_uncorrectable_next[0]),
    .hit                 (way_hit[0]),
    .uncorrectable       (way_uncorrectable[0]),
    .valid               (way_valid[0]),
    .priority_level      (way_priority[0]),
    .action              (way_action[0])
  );

  acl_way u_way1 (
    .clk                 (clk),
    .test_mode           (test_mode),
    .read                (read_p1),
    .write               (write_p1[1]),
    .row                 (row_west_p1),
    .write_value         (key_p1),
    .write_word          (word_p1),
    .key                 (key_pipe[2]),
    .entry               (way_entry[1]),
    .entry_correctable   (way_correctable_next[1]),
    .entry_uncorrectable (way_uncorrectable_next[1]),
    .hit                 (way_hit[1]),
    .uncorrectable       (way_uncorrectable[1]),
    .valid               (way_valid[1]),
    .priority_level      (way_priority[1]),
    .action              (way_action[1])
  );

  acl_way u_way2 (
    .clk                 (clk),
    .test_mode           (test_mode),
    .read                (read_p1),
    .write               (write_p1[2]),
    .row                 (row_east_p1),
    .write_value         (key_p1),
    .write_word          (word_p1),
    .key                 (key_pipe[2]),
    .entry               (way_entry[2]),
    .entry_correctable   (way_correctable_next[2]),
    .entry_uncorrectable (way_uncorrectable_next[2]),
    .hit                 (way_hit[2]),
    .uncorrectable       (way_uncorrectable[2]),
    .valid               (way_valid[2]),
    .priority_level      (way_priority[2]),
    .action              (way_action[2])
  );

  acl_way u_way3 (
    .clk                 (clk),
    .test_mode           (test_mode),
    .read                (read_p1),
    .write               (write_p1[3]),
    .row                 (row_east_p1),
    .write_value         (key_p1),
    .write_word          (word_p1),
    .key                 (key_pipe[2]),
    .entry               (way_entry[3]),
    .entry_correctable   (way_correctable_next[3]),
    .entry_uncorrectable (way_uncorrectable_next[3]),
    .hit                 (way_hit[3]),
    .uncorrectable       (way_uncorrectable[3]),
    .valid               (way_valid[3]),
    .priority_level      (way_priority[3]),
    .action              (way_action[3])
  );

  acl_channel u_west (
    .clk                 (clk),
    .probe               (probe_pipe[2]),
    .fixed               (fixed_pipe[2]),
    .fixed_offset        (fixed_offset_pipe[2]),
    .preferred_offset    (preferred_pipe[2]),
    .on_path             (on_path_pipe[2][1:0]),
    .entry_near          (way_entry[0]),
    .correctable_near    (way_correctable_next[0]),
    .uncorrectable_near  (way_uncorrectable_next[0]),
    .entry_far           (way_entry[1]),
    .correctable_far     (way_correctable_next[1]),
    .uncorrectable_far   (way_uncorrectable_next[1]),
    .entry               (west_entry),
    .entry_correctable   (west_correctable),
    .entry_uncorrectable (west_uncorrectable),
    .entry_offset        (west_offset)
  );

  acl_channel u_east (
    .clk                 (clk),
    .probe               (probe_pipe[2]),
    .fixed               (fixed_pipe[2]),
    .fixed_offset        (fixed_offset_pipe[2]),
    .preferred_offset    (preferred_pipe[2]),
    .on_path             (on_path_pipe[2][3:2]),
    .entry_near          (way_entry[2]),
    .correctable_near    (way_correctable_next[2]),
    .uncorrectable_near  (way_uncorrectable_next[2]),
    .entry_far           (way_entry[3]),
    .correctable_far     (way_correctable_next[3]),
    .uncorrectable_far   (way_uncorrectable_next[3]),
    .entry               (east_entry),
    .entry_correctable   (east_correctable),
    .entry_uncorrectable (east_uncorrectable),
    .entry_offset        (east_offset)
  );

  // ----------------------------------------------------------------------------
  // Bloom filter
  // ----------------------------------------------------------------------------
  acl_bloom u_bloom (
    .clk        (clk),
    .test_mode  (test_mode),
    .lookup     (lookup_pipe[1]),
    .read       (bloom_read_p1),
    .write      (bloom_write_p1),
    .clear      (bloom_clear_p1),
    .row        (bloom_row_p1),
    .counters   (h2_p1[13:6]),
    .write_data (engine_bloom_data),
    .block      (bloom_block),
    .hit        (rs_bloom_hit)
  );

  // ----------------------------------------------------------------------------
  // P6 priority select
  // ----------------------------------------------------------------------------
  // Larger priority first, then the lower way
  logic        west_second;
  logic        east_second;
  logic        west_hit;
  logic        east_hit;
  logic [11:0] west_priority;
  logic [11:0] east_priority;
  logic [11:0] west_action;
  logic [11:0] east_action;
  logic        east_wins;
  logic        any_hit;

  assign west_second   = way_hit[1] & (~way_hit[0] | (way_priority[1] > way_priority[0]));
  assign east_second   = way_hit[3] & (~way_hit[2] | (way_priority[3] > way_priority[2]));
  assign west_hit      = way_hit[0] | way_hit[1];
  assign east_hit      = way_hit[2] | way_hit[3];
  assign west_priority = west_second ? way_priority[1] : way_priority[0];
  assign east_priority = east_second ? way_priority[3] : way_priority[2];
  assign west_action   = west_second ? way_action[1] : way_action[0];
  assign east_action   = east_second ? way_action[3] : way_action[2];
  assign east_wins     = east_hit & (~west_hit | (east_priority > west_priority));
  assign any_hit       = lookup_pipe[3] & (west_hit | east_hit);

  always_ff @(posedge clk) begin
    rs_valid    <= valid_pipe[3];
    rs_tag      <= tag_pipe[3];
    rs_hit      <= any_hit;
    rs_priority <= any_hit ? (east_wins ? east_priority : west_priority) : 12'd0;
    rs_action   <= any_hit ? (east_wins ? east_action : west_action) : 12'd0;
  end

endmodule
