// ==============================================================================
// acl_channel.sv : entry select and return of one way pair
// ==============================================================================

module acl_channel (
  input  logic         clk,

  // P4 slot registers
  input  logic         probe,
  input  logic         fixed,
  input  logic         fixed_offset,
  input  logic         preferred_offset,
  input  logic [1:0]   on_path,

  // corrected entries of the two ways at P5
  input  logic [161:0] entry_near,
  input  logic         correctable_near,
  input  logic         uncorrectable_near,
  input  logic [161:0] entry_far,
  input  logic         correctable_far,
  input  logic         uncorrectable_far,

  // selected entry, one stage after P5
  output logic [161:0] entry,
  output logic         entry_correctable,
  output logic         entry_uncorrectable,
  output logic         entry_offset
);

  // ----------------------------------------------------------------------------
  // Way select and return register
  // ----------------------------------------------------------------------------
  logic [1:0] eligible;
  logic       offset;

  // Walk victim rule: the preferred way if eligible, else the other
  assign eligible[0] = ~uncorrectable_near & ~on_path[0];
  assign eligible[1] = ~uncorrectable_far & ~on_path[1];
  assign offset      = fixed ? fixed_offset : (eligible[preferred_offset] ? preferred_offset : ~preferred_offset);

  always_ff @(posedge clk) begin
    if (probe) begin
      entry               <= offset ? entry_far : entry_near;
      entry_correctable   <= offset ? correctable_far : correctable_near;
      entry_uncorrectable <= offset ? uncorrectable_far : uncorrectable_near;
      entry_offset        <= offset;
    end
  end

endmodule
