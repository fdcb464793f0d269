// ==============================================================================
// acl_bloom.sv : counting Bloom filter read and answer
// ==============================================================================

module acl_bloom (
  input  logic        clk,
  input  logic        test_mode,

  // P1 spine registers
  input  logic        read,
  input  logic        write,
  input  logic        clear,
  input  logic [5:0]  row,
  input  logic [7:0]  counters,
  input  logic [63:0] write_data,

  // P3 slot register
  input  logic        lookup,

  // P3 block and P4 answer
  output logic [63:0] block,
  output logic        hit
);

  // ----------------------------------------------------------------------------
  // P2 SRAM
  // ----------------------------------------------------------------------------
  logic [63:0] data;
  logic [63:0] read_data;

  assign data = clear ? 64'd0 : write_data;

  acl_sram_bloom u_bloom_ram (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read),
    .read_address  (row),
    .write_enable  (write),
    .write_address (row),
    .write_data    (data),
    .read_data     (read_data)
  );

  // ----------------------------------------------------------------------------
  // P3 block register
  // ----------------------------------------------------------------------------
  logic       read_p2;
  logic [7:0] counters_p2;
  logic [7:0] counters_p3;

  always_ff @(posedge clk) begin
    read_p2     <= read;
    counters_p2 <= counters;
    counters_p3 <= counters_p2;
  end

  // Loaded only after a read, so a write slot never brings undefined data in
  always_ff @(posedge clk) begin
    if (read_p2) begin
      block <= read_data;
    end
  end

  // ----------------------------------------------------------------------------
  // P4 answer
  // ----------------------------------------------------------------------------
  logic [3:0] first;
  logic [3:0] second;

  assign first  = block[{counters_p3[3:0], 2'b00} +: 4];
  assign second = block[{counters_p3[7:4], 2'b00} +: 4];

  always_ff @(posedge clk) begin
    hit <= lookup & (first != 4'd0) & (second != 4'd0);
  end

endmodule
