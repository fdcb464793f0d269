// ==============================================================================
// ICGx1_ASAP7_75t_R.sv : behavioural model of the kit clock gate
// ==============================================================================

// Simulation only. The kit model uses a UDP latch that not every simulator
// takes, so this model keeps its function: a latch open while CLK is low.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
