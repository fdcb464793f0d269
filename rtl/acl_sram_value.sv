// ==============================================================================
// acl_sram_value.sv : 256x128 value SRAM of one way
// ==============================================================================

module acl_sram_value (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic macro_enable;
  logic macro_write;

  // Enables held low in scan test so capture leaves the array unchanged
  assign macro_enable = enable & ~test_mode;
  assign macro_write  = write & ~test_mode;

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (macro_write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule
