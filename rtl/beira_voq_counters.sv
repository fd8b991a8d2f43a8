// Saturating event counters for the error and grant-drop registers.
module beira_voq_counters
  import beira_voq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  event_bad_voq,
  input  logic                  event_short,
  input  logic                  event_truncated,
  input  logic                  event_stray,
  input  logic                  event_grant_drop,
  output logic [COUNT_BITS-1:0] count_bad_voq,
  output logic [COUNT_BITS-1:0] count_short,
  output logic [COUNT_BITS-1:0] count_truncated,
  output logic [COUNT_BITS-1:0] count_stray,
  output logic [COUNT_BITS-1:0] count_grant_drop
);

  localparam int NUM_COUNTERS = 5;

  logic [NUM_COUNTERS-1:0] event_pulse;
  logic [COUNT_BITS-1:0]   count [NUM_COUNTERS];

  assign event_pulse = {event_grant_drop, event_stray, event_truncated, event_short, event_bad_voq};

  // COUNTERS
  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else if (event_pulse[i] && count[i] != '1) begin
        count[i] <= count[i] + 1'b1;
      end
    end
  end

  assign count_bad_voq    = count[0];
  assign count_short      = count[1];
  assign count_truncated  = count[2];
  assign count_stray      = count[3];
  assign count_grant_drop = count[4];

endmodule
