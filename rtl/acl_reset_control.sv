// ==============================================================================
// acl_reset_control.sv : reset mouth registers, core reset and clear
// ==============================================================================

module acl_reset_control (
  input  logic clk,
  input  logic ctl_clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  output logic core_reset,
  output logic partition_rst_n,
  output logic clearing,
  output logic core_blocked,
  output logic axi_reset
);

  // The partitions clear for 256 cycles from their own registered reset. The
  // extra 8 cycles cover the top register, the partition pin register and the
  // distribution stage that a first command crosses.
  localparam int unsigned CLEAR_CYCLES = 264;

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  logic       rst_mouth;
  logic [1:0] rst_history;
  logic       reset_start;
  logic [8:0] clear_count;

  // The start lags the mouth register by three cycles so that the AXI ready
  // outputs fall at a ctl_clk edge first. The end is not delayed.
  assign reset_start = ~rst_mouth & ~rst_history[0] & ~rst_history[1];

  always_ff @(posedge clk) begin
    rst_mouth       <= rst_n;
    rst_history     <= {rst_history[0], rst_mouth};
    core_reset      <= reset_start;
    partition_rst_n <= ~reset_start;
  end

  // ---------------------------------------------------------------------------
  // Table clear
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_count <= 9'(CLEAR_CYCLES);
      clearing    <= 1'b1;
    end else if (clear_count != 9'd0) begin
      clear_count <= clear_count - 9'd1;
      clearing    <= clear_count != 9'd1;
    end
  end

  assign core_blocked = ~rst_mouth | core_reset | clearing;

  // ---------------------------------------------------------------------------
  // AXI reset
  // ---------------------------------------------------------------------------

  logic axi_resetn_mouth;

  always_ff @(posedge ctl_clk) begin
    axi_resetn_mouth <= s_axi_aresetn;
  end

  assign axi_reset = ~axi_resetn_mouth;

endmodule
