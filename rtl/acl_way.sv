// ==============================================================================
// acl_way.sv : one table way with its read, correct and compare
// ==============================================================================

module acl_way (
  input  logic         clk,
  input  logic         test_mode,

  // P2 access
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   row,
  input  logic [127:0] write_value,
  input  logic [33:0]  write_word,

  // P5 compare
  input  logic [127:0] key,
  output logic [161:0] entry,
  output logic         entry_correctable,
  output logic         entry_uncorrectable,

  // P5 registers
  output logic         hit,
  output logic         uncorrectable,
  output logic         valid,
  output logic [11:0]  priority_level,
  output logic [11:0]  action
);

  // ----------------------------------------------------------------------------
  // P2 SRAMs
  // ----------------------------------------------------------------------------
  logic         enable;
  logic [127:0] read_value;
  logic [33:0]  read_word;

  assign enable = read | write;

  acl_sram_value u_value_ram (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (enable),
    .write      (write),
    .address    (row),
    .write_data (write_value),
    .read_data  (read_value)
  );

  acl_sram_meta u_meta_ram (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (enable),
    .write      (write),
    .address    (row),
    .write_data (write_word),
    .read_data  (read_word)
  );

  // ----------------------------------------------------------------------------
  // P3 read registers
  // ----------------------------------------------------------------------------
  logic [161:0] code_p3;

  always_ff @(posedge clk) begin
    code_p3 <= {read_word, read_value};
  end

  // ----------------------------------------------------------------------------
  // P4 syndrome
  // ----------------------------------------------------------------------------
  logic [7:0]   syndrome;
  logic         parity;
  logic [161:0] code_p4;
  logic [7:0]   syndrome_p4;
  logic         parity_p4;

  acl_secded_syndrome u_syndrome (
    .code     (code_p3),
    .syndrome (syndrome),
    .parity   (parity)
  );

  always_ff @(posedge clk) begin
    code_p4     <= code_p3;
    syndrome_p4 <= syndrome;
    parity_p4   <= parity;
  end

  // ----------------------------------------------------------------------------
  // P5 correction and compare
  // ----------------------------------------------------------------------------
  logic match;

  acl_secded_correct u_correct (
    .code          (code_p4),
    .syndrome      (syndrome_p4),
    .parity        (parity_p4),
    .corrected     (entry),
    .correctable   (entry_correctable),
    .uncorrectable (entry_uncorrectable)
  );

  assign match = entry[127:0] == key;

  // A flagged way still takes part in the compare, uncorrectable sits beside hit
  always_ff @(posedge clk) begin
    hit            <= entry[152] & match;
    uncorrectable  <= entry_uncorrectable;
    valid          <= entry[152];
    priority_level <= entry[139:128];
    action         <= entry[151:140];
  end

endmodule
