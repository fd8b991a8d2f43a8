// Divide-by-two clock for the AXI4-Lite port, with a bypass for scan shift.
module beira_voq_clock_div (
  input  logic clk,
  input  logic scan_mode,
  output logic clk_axi,
  output logic clk_forward
);

  logic divided;
  logic scan_mode_n;

  // TOGGLE FLOP
  // No reset, so the divided clock keeps running through every reset. Either
  // phase is correct because the clock itself is forwarded.
  DFFHQNx1_ASAP7_75t_R u_toggle (
    .CLK (clk),
    .D   (divided),
    .QN  (divided)
  );

  // TEST MULTIPLEXER
  // The kit has no multiplexer cell, so an AND-OR gate with an inverted
  // select passes clk while scan_mode is high. scan_mode is static in use.
  INVx1_ASAP7_75t_R u_test_select (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_test_mux (
    .A1 (clk),
    .A2 (scan_mode),
    .B1 (divided),
    .B2 (scan_mode_n),
    .Y  (clk_axi)
  );

  // FORWARDED CLOCK
  BUFx4_ASAP7_75t_R u_forward (
    .A (clk_axi),
    .Y (clk_forward)
  );

endmodule
