// Byte rotator for one beat.
module beira_voq_ingress_rotator
  import beira_voq_pkg::*;
(
  input  logic [BEAT_BITS-1:0] data_in,
  input  logic [5:0]           amount,
  output logic [BEAT_BITS-1:0] data_out
);

  // SIX BYTE-SHIFT STAGES
  // Output byte j is input byte (j - amount) mod 64. The 32-byte stage, with
  // the longest wires, comes first, next to the register that drives it.
  logic [BEAT_BITS-1:0] level [7];

  assign level[0] = data_in;

  for (genvar k = 0; k < 6; k++) begin : g_stage
    localparam int SHIFT_BITS = 8 * (32 >> k);
    localparam int SELECT = 5 - k;

    assign level[k+1] = amount[SELECT]
      ? {level[k][BEAT_BITS-SHIFT_BITS-1:0], level[k][BEAT_BITS-1 -: SHIFT_BITS]}
      : level[k];
  end

  assign data_out = level[6];

endmodule
