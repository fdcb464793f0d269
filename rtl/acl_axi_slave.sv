// ==============================================================================
// acl_axi_slave.sv : AXI4-Lite channel handshakes and responses
// ==============================================================================

module acl_axi_slave (
  input  logic        ctl_clk,
  input  logic        axi_reset,
  input  logic        core_blocked,
  input  logic        core_inactive,

  input  logic        s_axi_aresetn,
  // Address bits 1:0 are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        write_enable,
  output logic [13:0] write_addr,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [13:0] read_addr,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  logic allowed;
  logic write_ready;
  logic read_ready;
  logic read_enable;

  // The port reset also enters here so that ready falls at the first edge
  // that sees it, one edge ahead of the mouth register.
  assign allowed = s_axi_aresetn & ~axi_reset & ~core_blocked;

  assign write_enable = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign write_addr   = s_axi_awaddr[15:2];
  assign write_data   = s_axi_wdata;
  assign write_strobe = s_axi_wstrb;
  assign read_enable  = read_ready & s_axi_arvalid;
  assign read_addr    = s_axi_araddr[15:2];

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_arready = read_ready;

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  // AWREADY and WREADY rise together for one cycle once both valids are
  // seen and no response waits.
  //
  // BVALID and RVALID see the port reset as well, so they are low from the
  // first edge that samples s_axi_aresetn low, one edge ahead of the mouth
  // register. A write taken at that edge still reaches the core and runs,
  // and only its response is dropped.
  always_ff @(posedge ctl_clk) begin
    if (axi_reset) begin
      write_ready  <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= OKAY;
    end else begin
      write_ready <= allowed & ~write_ready & s_axi_awvalid & s_axi_wvalid & ~s_axi_bvalid;
      if (write_enable) begin
        s_axi_bvalid <= s_axi_aresetn;
        s_axi_bresp  <= write_error ? SLVERR : OKAY;
      end else if (s_axi_bready || !s_axi_aresetn) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  always_ff @(posedge ctl_clk) begin
    if (axi_reset) begin
      read_ready   <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= OKAY;
      s_axi_rdata  <= 32'd0;
    end else begin
      read_ready <= allowed & ~read_ready & s_axi_arvalid & ~s_axi_rvalid;
      if (read_enable) begin
        s_axi_rvalid <= s_axi_aresetn;
        s_axi_rresp  <= read_error ? SLVERR : OKAY;
        s_axi_rdata  <= read_error ? 32'd0 : read_data;
      end else if (s_axi_rready || !s_axi_aresetn) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always @(posedge ctl_clk) begin
    no_write_in_core_reset : assert (!(write_enable && core_inactive));
    no_read_in_core_reset  : assert (!(read_enable && core_inactive));
  end

endmodule
