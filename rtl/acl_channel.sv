// ==============================================================================
// acl_channel.sv : key lane and entry return of one way pair
// ==============================================================================

module acl_channel (
  input  logic         clk,

  // P1 spine registers
  input  logic [127:0] key,
  input  logic         probe,
  input  logic         fixed,
  input  logic         fixed_offset,
  input  logic         preferred_offset,
  input  logic [1:0]   on_path,

  // compare key for both ways at P5
  output logic [127:0] compare_key,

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
  // Key lane P2 to P4
  // ----------------------------------------------------------------------------
  logic [127:0] key_p2;
  logic [127:0] key_p3;
  logic [127:0] key_p4;

  always_ff @(posedge clk) begin
    key_p2 <= key;
    key_p3 <= key_p2;
    key_p4 <= key_p3;
  end

  assign compare_key = key_p4;

  // ----------------------------------------------------------------------------
  // Selection controls P2 to P4
  // ----------------------------------------------------------------------------
  logic [2:0] probe_pipe;
  logic [2:0] fixed_pipe;
  logic [2:0] fixed_offset_pipe;
  logic [2:0] preferred_pipe;
  logic [1:0] on_path_p2;
  logic [1:0] on_path_p3;
  logic [1:0] on_path_p4;

  always_ff @(posedge clk) begin
    probe_pipe        <= {probe_pipe[1:0], probe};
    fixed_pipe        <= {fixed_pipe[1:0], fixed};
    fixed_offset_pipe <= {fixed_offset_pipe[1:0], fixed_offset};
    preferred_pipe    <= {preferred_pipe[1:0], preferred_offset};
    on_path_p2        <= on_path;
    on_path_p3        <= on_path_p2;
    on_path_p4        <= on_path_p3;
  end

  // ----------------------------------------------------------------------------
  // Way select and return register
  // ----------------------------------------------------------------------------
  logic [1:0] eligible;
  logic       preferred;
  logic       offset;

  // Walk victim rule: the preferred way if eligible, else the other
  assign eligible[0] = ~uncorrectable_near & ~on_path_p4[0];
  assign eligible[1] = ~uncorrectable_far & ~on_path_p4[1];
  assign preferred   = preferred_pipe[2];
  assign offset      = fixed_pipe[2] ? fixed_offset_pipe[2] : (eligible[preferred] ? preferred : ~preferred);

  always_ff @(posedge clk) begin
    if (probe_pipe[2]) begin
      entry               <= offset ? entry_far : entry_near;
      entry_correctable   <= offset ? correctable_far : correctable_near;
      entry_uncorrectable <= offset ? uncorrectable_far : uncorrectable_near;
      entry_offset        <= offset;
    end
  end

endmodule
