// Two-stage reset synchronizer that asserts and releases on its own clock.
module beira_voq_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic stage1_q_n;

  // SYNCHRONIZER STAGES
  // Plain flops from the kit, with no asynchronous clear. Each stage inverts,
  // so two in a row give the pin polarity back.
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (rst_pin_n),
    .QN  (stage1_q_n)
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK (clk),
    .D   (stage1_q_n),
    .QN  (rst_sync_n)
  );

endmodule
