// ==============================================================================
// acl_sram_bloom.sv : 64x64 two-port Bloom filter SRAM
// ==============================================================================

module acl_sram_bloom (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_read;
  logic macro_write;

  // Enables held low in scan test so capture leaves the array unchanged
  assign macro_read  = read_enable & ~test_mode;
  assign macro_write = write_enable & ~test_mode;

  fakeregfile_64x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (macro_read),
    .rclk      (clk),
    .waddr_in  (write_address),
    .wen_in    (macro_write),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

  // The macro returns undefined data when one row is read and written in a cycle
  always @(posedge clk) begin
    if (macro_read && macro_write) begin
      assert (read_address != write_address);
    end
  end

endmodule
