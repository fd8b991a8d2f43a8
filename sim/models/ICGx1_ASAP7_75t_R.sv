// Simulation model of the ICGx1_ASAP7_75t_R integrated clock gate.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // ENABLE LATCH
  // Transparent while CLK is low, so a change of ENA or SE in the high phase
  // waits for the next cycle.
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
