// ==============================================================================
// mtwara_acl.sv : ternary ACL classifier top level
// ==============================================================================

module mtwara_acl #(
  parameter int unsigned OVERFLOW_ENTRIES = 11
) (
  input  logic [127:0] key_data,
  input  logic         key_valid,
  input  logic [3:0]   key_tag,
  output logic         res_valid,
  output logic         res_hit,
  output logic [11:0]  res_priority,
  output logic [11:0]  res_action,
  output logic [3:0]   res_tag,
  output logic         res_seq_error,
  input  logic         clk,
  input  logic         ctl_clk_en,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Control clock
  // ---------------------------------------------------------------------------

  logic ctl_clk;

  // ctl_clk_en drives the enable straight from the port, so ctl_clk rises on
  // the same core edges as the AXI master's clock.
  acl_clock_gate u_ctl_clock (
    .clk       (clk),
    .enable    (ctl_clk_en),
    .scan_en   (scan_en),
    .gated_clk (ctl_clk)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset;
  logic partition_rst_n;
  logic clearing;
  logic core_blocked;
  logic axi_reset;

  acl_reset_control u_reset_control (
    .clk             (clk),
    .ctl_clk         (ctl_clk),
    .rst_n           (rst_n),
    .s_axi_aresetn   (s_axi_aresetn),
    .core_reset      (core_reset),
    .partition_rst_n (partition_rst_n),
    .clearing        (clearing),
    .core_blocked    (core_blocked),
    .axi_reset       (axi_reset)
  );

  // ---------------------------------------------------------------------------
  // Test and scan
  // ---------------------------------------------------------------------------

  logic            partition_test_mode;
  logic            partition_scan_en;
  logic [7:0][1:0] partition_scan_in;
  logic [7:0][1:0] partition_scan_out;

  acl_test_ports u_test_ports (
    .clk                 (clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .partition_test_mode (partition_test_mode),
    .partition_scan_en   (partition_scan_en),
    .partition_scan_in   (partition_scan_in),
    .partition_scan_out  (partition_scan_out)
  );

  // ---------------------------------------------------------------------------
  // Ingress, cycle 1
  // ---------------------------------------------------------------------------

  logic [127:0] ingress_key;
  logic         ingress_valid;
  logic [6:0]   ingress_code;

  acl_ingress u_ingress (
    .clk       (clk),
    .rst_n     (rst_n),
    .key_data  (key_data),
    .key_valid (key_valid),
    .key_tag   (key_tag),
    .key       (ingress_key),
    .valid     (ingress_valid),
    .code      (ingress_code)
  );

  // ---------------------------------------------------------------------------
  // Distribution, cycle 2
  // ---------------------------------------------------------------------------

  logic              inject;
  logic              send_pending;
  logic [2:0]        send_target;
  logic [3:0]        command_op;
  logic [9:0]        command_addr;
  logic [31:0]       command_data;
  logic [127:0]      command_value;
  logic [1:0]        command_raw_high;

  logic [3:0]        kb_valid;
  logic [3:0][127:0] kb_data;
  logic [3:0][6:0]   kb_tag;
  logic [7:0]        up_valid;
  logic [3:0][3:0]   up_op;
  logic [3:0][9:0]   up_addr;
  logic [3:0][31:0]  up_data;

  for (genvar c = 0; c < 4; c++) begin : column
    acl_distribution #(
      .COLUMN (c)
    ) u_distribution (
      .clk              (clk),
      .key              (ingress_key),
      .valid            (ingress_valid),
      .code             (ingress_code),
      .inject           (inject),
      .send_pending     (send_pending),
      .send_target      (send_target),
      .command_op       (command_op),
      .command_addr     (command_addr),
      .command_data     (command_data),
      .command_value    (command_value),
      .command_raw_high (command_raw_high),
      .kb_valid         (kb_valid[c]),
      .kb_data          (kb_data[c]),
      .kb_tag           (kb_tag[c]),
      .up_valid_north   (up_valid[c]),
      .up_valid_south   (up_valid[c+4]),
      .up_op            (up_op[c]),
      .up_addr          (up_addr[c]),
      .up_data          (up_data[c])
    );
  end

  // ---------------------------------------------------------------------------
  // Partitions, cycles 3 to 9
  // ---------------------------------------------------------------------------

  logic [7:0]        rs_valid;
  logic [7:0]        rs_hit;
  logic [7:0][11:0]  rs_priority;
  logic [7:0][11:0]  rs_action;
  logic [7:0][6:0]   rs_tag;
  logic [7:0]        rs_bloom_hit;
  logic [7:0]        ur_valid;
  logic [7:0][3:0]   ur_status;
  logic [7:0][31:0]  ur_data;

  // Column c holds u_part{c} in the north row and u_part{c+4} in the south
  acl_partition u_part0 (
    .kb_valid     (kb_valid[0]),
    .kb_data      (kb_data[0]),
    .kb_tag       (kb_tag[0]),
    .up_valid     (up_valid[0]),
    .up_op        (up_op[0]),
    .up_addr      (up_addr[0]),
    .up_data      (up_data[0]),
    .rs_valid     (rs_valid[0]),
    .rs_hit       (rs_hit[0]),
    .rs_priority  (rs_priority[0]),
    .rs_action    (rs_action[0]),
    .rs_tag       (rs_tag[0]),
    .rs_bloom_hit (rs_bloom_hit[0]),
    .ur_valid     (ur_valid[0]),
    .ur_status    (ur_status[0]),
    .ur_data      (ur_data[0]),
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (partition_scan_en),
    .test_mode    (partition_test_mode),
    .scan_in      (partition_scan_in[0]),
    .scan_out     (partition_scan_out[0])
  );

  acl_partition u_part1 (
    .kb_valid     (kb_valid[1]),
    .kb_data      (kb_data[1]),
    .kb_tag       (kb_tag[1]),
    .up_valid     (up_valid[1]),
    .up_op        (up_op[1]),
    .up_addr      (up_addr[1]),
    .up_data      (up_data[1]),
    .rs_valid     (rs_valid[1]),
    .rs_hit       (rs_hit[1]),
    .rs_priority  (rs_priority[1]),
    .rs_action    (rs_action[1]),
    .rs_tag       (rs_tag[1]),
    .rs_bloom_hit (rs_bloom_hit[1]),
    .ur_valid     (ur_valid[1]),
    .ur_status    (ur_status[1]),
    .ur_data      (ur_data[1]),
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (partition_scan_en),
    .test_mode    (partition_test_mode),
    .scan_in      (partition_scan_in[1]),
    .scan_out     (partition_scan_out[1])
  );

  acl_partition u_part2 (
    .kb_valid     (kb_valid[2]),
    .kb_data      (kb_data[2]),
    .kb_tag       (kb_tag[2]),
    .up_valid     (up_valid[2]),
    .up_op        (up_op[2]),
    .up_addr      (up_addr[2]),
    .up_data      (up_data[2]),
    .rs_valid     (rs_valid[2]),
    .rs_hit       (rs_hit[2]),
    .rs_priority  (rs_priority[2]),
    .rs_action    (rs_action[2]),
    .rs_tag       (rs_tag[2]),
    .rs_bloom_hit (rs_bloom_hit[2]),
    .ur_valid     (ur_valid[2]),
    .ur_status    (ur_status[2]),
    .ur_data      (ur_data[2]),
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (partition_scan_en),
    .test_mode    (partition_test_mode),
    .scan_in      (partition_scan_in[2]),
    .scan_out     (partition_scan_out[2])
  );

  acl_partition u_part3 (
    .kb_valid     (kb_valid[3]),
    .kb_data      (kb_data[3]),
    .kb_tag       (kb_tag[3]),
    .up_valid     (up_valid[3]),
    .up_op        (up_op[3]),
    .up_addr      (up_addr[3]),
    .up_data      (up_data[3]),
    .rs_valid     (rs_valid[3]),
    .rs_hit       (rs_hit[3]),
    .rs_priority  (rs_priority[3]),
    .rs_action    (rs_action[3]),
    .rs_tag       (rs_tag[3]),
    .rs_bloom_hit (rs_bloom_hit[3]),
    .ur_valid     (ur_valid[3]),
    .ur_status    (ur_status[3]),
    .ur_data      (ur_data[3]),
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (partition_scan_en),
    .test_mode    (partition_test_mode),
    .scan_in      (partition_scan_in[3]),
    .scan_out     (partition_scan_out[3])
  );

  acl_partition u_part4 (
    .kb_valid     (kb_valid[0]),
    .kb_data      (kb_data[0]),
    .kb_tag       (kb_tag[0]),
    .up_valid     (up_valid[4]),
    .up_op        (up_op[0]),
    .up_addr      (up_addr[0]),
    .up_data      (up_data[0]),
    .rs_valid     (rs_valid[4]),
    .rs_hit       (rs_hit[4]),
    .rs_priority  (rs_priority[4]),
    .rs_action    (rs_action[4]),
    .rs_tag       (rs_tag[4]),
    .rs_bloom_hit (rs_bloom_hit[4]),
    .ur_valid     (ur_valid[4]),
    .ur_status    (ur_status[4]),
    .ur_data      (ur_data[4]),
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (partition_scan_en),
    .test_mode    (partition_test_mode),
    .scan_in      (partition_scan_in[4]),
    .scan_out     (partition_scan_out[4])
  );

  acl_partition u_part5 (
    .kb_valid     (kb_valid[1]),
    .kb_data      (kb_data[1]),
    .kb_tag       (kb_tag[1]),
    .up_valid     (up_valid[5]),
    .up_op        (up_op[1]),
    .up_addr      (up_addr[1]),
    .up_data      (up_data[1]),
    .rs_valid     (rs_valid[5]),
    .rs_hit       (rs_hit[5]),
    .rs_priority  (rs_priority[5]),
    .rs_action    (rs_action[5]),
    .rs_tag       (rs_tag[5]),
    .rs_bloom_hit (rs_bloom_hit[5]),
    .ur_valid     (ur_valid[5]),
    .ur_status    (ur_status[5]),
    .ur_data      (ur_data[5]),
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (partition_scan_en),
    .test_mode    (partition_test_mode),
    .scan_in      (partition_scan_in[5]),
    .scan_out     (partition_scan_out[5])
  );

  acl_partition u_part6 (
    .kb_valid     (kb_valid[2]),
    .kb_data      (kb_data[2]),
    .kb_tag       (kb_tag[2]),
    .up_valid     (up_valid[6]),
    .up_op        (up_op[2]),
    .up_addr      (up_addr[2]),
    .up_data      (up_data[2]),
    .rs_valid     (rs_valid[6]),
    .rs_hit       (rs_hit[6]),
    .rs_priority  (rs_priority[6]),
    .rs_action    (rs_action[6]),
    .rs_tag       (rs_tag[6]),
    .rs_bloom_hit (rs_bloom_hit[6]),
    .ur_valid     (ur_valid[6]),
    .ur_status    (ur_status[6]),
    .ur_data      (ur_data[6]),
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (partition_scan_en),
    .test_mode    (partition_test_mode),
    .scan_in      (partition_scan_in[6]),
    .scan_out     (partition_scan_out[6])
  );

  acl_partition u_part7 (
    .kb_valid     (kb_valid[3]),
    .kb_data      (kb_data[3]),
    .kb_tag       (kb_tag[3]),
    .up_valid     (up_valid[7]),
    .up_op        (up_op[3]),
    .up_addr      (up_addr[3]),
    .up_data      (up_data[3]),
    .rs_valid     (rs_valid[7]),
    .rs_hit       (rs_hit[7]),
    .rs_priority  (rs_priority[7]),
    .rs_action    (rs_action[7]),
    .rs_tag       (rs_tag[7]),
    .rs_bloom_hit (rs_bloom_hit[7]),
    .ur_valid     (ur_valid[7]),
    .ur_status    (ur_status[7]),
    .ur_data      (ur_data[7]),
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (partition_scan_en),
    .test_mode    (partition_test_mode),
    .scan_in      (partition_scan_in[7]),
    .scan_out     (partition_scan_out[7])
  );

  // ---------------------------------------------------------------------------
  // Overflow array, cycles 2 to 12
  // ---------------------------------------------------------------------------

  logic         search_request;
  logic         search_taken;
  logic         search_done;
  logic         search_hit;
  logic [3:0]   search_index;
  logic         write_entry;
  logic         write_rule;
  logic         write_clear;
  logic [3:0]   write_index;
  logic [127:0] write_value;
  logic [127:0] write_care;
  logic [11:0]  write_priority;
  logic [11:0]  write_action;
  logic         owner_present;
  logic         free_present;
  logic [3:0]   free_index;

  logic         overflow_valid;
  logic [6:0]   overflow_code;
  logic         overflow_hit;
  logic [11:0]  overflow_priority;
  logic [11:0]  overflow_action;
  logic [2:0]   overflow_owner;

  acl_overflow #(
    .ENTRIES (OVERFLOW_ENTRIES)
  ) u_overflow (
    .clk             (clk),
    .scan_en         (scan_en),
    .core_reset      (core_reset),
    .clearing        (clearing),
    .key             (ingress_key),
    .valid           (ingress_valid),
    .code            (ingress_code),
    .inject          (inject),
    .bloom_hit       (rs_bloom_hit),
    .search_request  (search_request),
    .search_key      (command_value),
    .search_owner    (send_target),
    .search_taken    (search_taken),
    .search_done     (search_done),
    .search_hit      (search_hit),
    .search_index    (search_index),
    .write_entry     (write_entry),
    .write_rule      (write_rule),
    .write_clear     (write_clear),
    .write_index     (write_index),
    .write_owner     (send_target),
    .write_value     (write_value),
    .write_care      (write_care),
    .write_priority  (write_priority),
    .write_action    (write_action),
    .query_owner     (send_target),
    .owner_present   (owner_present),
    .free_present    (free_present),
    .free_index      (free_index),
    .result_valid    (overflow_valid),
    .result_code     (overflow_code),
    .result_hit      (overflow_hit),
    .result_priority (overflow_priority),
    .result_action   (overflow_action),
    .result_owner    (overflow_owner)
  );

  // ---------------------------------------------------------------------------
  // Merge, cycles 10 to 13
  // ---------------------------------------------------------------------------

  logic [8:0]      source_valid;
  logic [8:0][6:0] source_code;
  logic            result_hit;
  logic [11:0]     result_priority;
  logic [11:0]     result_action;

  acl_merge u_merge (
    .clk               (clk),
    .part_valid        (rs_valid),
    .part_hit          (rs_hit),
    .part_priority     (rs_priority),
    .part_action       (rs_action),
    .part_code         (rs_tag),
    .overflow_valid    (overflow_valid),
    .overflow_code     (overflow_code),
    .overflow_hit      (overflow_hit),
    .overflow_priority (overflow_priority),
    .overflow_action   (overflow_action),
    .overflow_owner    (overflow_owner),
    .source_valid      (source_valid),
    .source_code       (source_code),
    .result_hit        (result_hit),
    .result_priority   (result_priority),
    .result_action     (result_action)
  );

  // ---------------------------------------------------------------------------
  // Sequence check, cycle 13
  // ---------------------------------------------------------------------------

  logic        inject_armed;
  logic        inject_taken;
  logic        check_valid;
  logic [3:0]  check_tag;
  logic        check_error;
  logic [15:0] error_count;

  acl_sequence_check u_sequence_check (
    .clk          (clk),
    .core_reset   (core_reset),
    .valid        (ingress_valid),
    .tag          (ingress_code[3:0]),
    .source_valid (source_valid),
    .source_code  (source_code),
    .inject_armed (inject_armed),
    .inject       (inject),
    .inject_taken (inject_taken),
    .check_valid  (check_valid),
    .check_tag    (check_tag),
    .check_error  (check_error),
    .error_count  (error_count)
  );

  // ---------------------------------------------------------------------------
  // Egress, cycle 14
  // ---------------------------------------------------------------------------

  acl_egress u_egress (
    .clk             (clk),
    .check_valid     (check_valid),
    .check_tag       (check_tag),
    .check_error     (check_error),
    .result_hit      (result_hit),
    .result_priority (result_priority),
    .result_action   (result_action),
    .res_valid       (res_valid),
    .res_hit         (res_hit),
    .res_priority    (res_priority),
    .res_action      (res_action),
    .res_tag         (res_tag),
    .res_seq_error   (res_seq_error)
  );

  // ---------------------------------------------------------------------------
  // Update controller
  // ---------------------------------------------------------------------------

  logic         request;
  logic [3:0]   request_code;
  logic [127:0] stage_key;
  logic [23:0]  stage_rule;
  logic [2:0]   stage_partition;
  logic [9:0]   stage_addr;
  logic [31:0]  stage_raw_low;
  logic [1:0]   stage_raw_high;
  logic         acknowledge;
  logic         core_busy;
  logic [3:0]   outcome;
  logic [3:0]   last_code;
  logic [15:0]  cycles;
  logic [127:0] read_value;
  logic [31:0]  read_word;
  logic [31:0]  read_flags;
  logic [31:0]  part_status;

  acl_update_controller u_update_controller (
    .clk              (clk),
    .core_reset       (core_reset),
    .clearing         (clearing),
    .request          (request),
    .request_code     (request_code),
    .stage_key        (stage_key),
    .stage_rule       (stage_rule),
    .stage_partition  (stage_partition),
    .stage_addr       (stage_addr),
    .stage_raw_low    (stage_raw_low),
    .stage_raw_high   (stage_raw_high),
    .acknowledge      (acknowledge),
    .busy             (core_busy),
    .outcome          (outcome),
    .last_code        (last_code),
    .cycles           (cycles),
    .read_value       (read_value),
    .read_word        (read_word),
    .read_flags       (read_flags),
    .part_status      (part_status),
    .slot_valid       (ingress_valid),
    .send_pending     (send_pending),
    .send_target      (send_target),
    .command_op       (command_op),
    .command_addr     (command_addr),
    .command_data     (command_data),
    .command_value    (command_value),
    .command_raw_high (command_raw_high),
    .ur_valid         (ur_valid),
    .ur_status        (ur_status),
    .ur_data          (ur_data),
    .search_request   (search_request),
    .search_taken     (search_taken),
    .search_done      (search_done),
    .search_hit       (search_hit),
    .search_index     (search_index),
    .write_entry      (write_entry),
    .write_rule       (write_rule),
    .write_clear      (write_clear),
    .write_index      (write_index),
    .write_value      (write_value),
    .write_care       (write_care),
    .write_priority   (write_priority),
    .write_action     (write_action),
    .owner_present    (owner_present),
    .free_present     (free_present),
    .free_index       (free_index)
  );

  // ---------------------------------------------------------------------------
  // AXI slave and registers
  // ---------------------------------------------------------------------------

  logic        write_enable;
  logic [13:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic [13:0] read_addr;
  logic [31:0] read_data;
  logic        read_error;

  acl_axi_slave u_axi_slave (
    .ctl_clk       (ctl_clk),
    .axi_reset     (axi_reset),
    .core_blocked  (core_blocked),
    .core_inactive (core_reset | clearing),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .write_enable  (write_enable),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  acl_control_registers #(
    .ENTRIES (OVERFLOW_ENTRIES)
  ) u_control_registers (
    .ctl_clk         (ctl_clk),
    .axi_reset       (axi_reset),
    .core_reset      (core_reset),
    .write_enable    (write_enable),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .write_error     (write_error),
    .read_addr       (read_addr),
    .read_data       (read_data),
    .read_error      (read_error),
    .request         (request),
    .request_code    (request_code),
    .stage_key       (stage_key),
    .stage_rule      (stage_rule),
    .stage_partition (stage_partition),
    .stage_addr      (stage_addr),
    .stage_raw_low   (stage_raw_low),
    .stage_raw_high  (stage_raw_high),
    .inject_armed    (inject_armed),
    .acknowledge     (acknowledge),
    .core_busy       (core_busy),
    .outcome         (outcome),
    .last_code       (last_code),
    .cycles          (cycles),
    .error_count     (error_count),
    .read_value      (read_value),
    .read_word       (read_word),
    .read_flags      (read_flags),
    .part_status     (part_status),
    .inject_taken    (inject_taken)
  );

endmodule
