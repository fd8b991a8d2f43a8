// Beat aligner: rotation to the fill offset and merge with the residue.
module beira_voq_ingress_aligner
  import beira_voq_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  // I2 BEAT
  input  logic                 load_stage2,
  input  logic [BEAT_BITS-1:0] beat_in,
  input  logic [5:0]           rotate_amount,  // fill offset of the operation in I2

  // RESIDUE OF A FIRST BEAT OR CLOSE
  input  logic                 capture_running, // running register, else the macro output
  input  logic [BEAT_BITS-1:0] read_data,
  input  logic [BEAT_BITS-1:0] slot_data,
  input  logic                 load_stage2_base,
  input  logic                 stage2_base_from_slot,
  input  logic                 load_stage3_base,
  input  logic                 stage3_base_direct,

  // I3 MERGE
  input  logic                 load_stage3,
  input  logic                 base_running,   // residue from the running register
  input  logic                 keep_rotated,   // the beat overflowed: its top bytes stay
  input  logic                 load_running,
  input  logic                 load_output,

  // RESULTS
  output logic [BEAT_BITS-1:0] running_next,   // residue after the operation in I3
  output logic [BEAT_BITS-1:0] beat_data
);

  logic [BEAT_BITS-1:0] running_residue;

  // I2 REGISTERS
  logic                 stage2_clock;
  logic [BEAT_BITS-1:0] stage2_data;

  beira_voq_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (load_stage2),
    .test_enable (scan_en),
    .clk_gated   (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_data <= beat_in;
  end

  // RESIDUE CAPTURE
  // The macro output is valid for one cycle only. It goes straight to the I3
  // register when the operation moves on at once, and else waits in the I2
  // register. Slot data is taken as the operation enters I2, because the slot
  // may drain at that edge.
  logic [BEAT_BITS-1:0] capture_data;
  logic                 stage2_base_clock;
  logic [BEAT_BITS-1:0] stage2_base;

  assign capture_data = capture_running ? running_residue : read_data;

  beira_voq_clock_gate u_stage2_base_gate (
    .clk         (clk),
    .enable      (load_stage2_base),
    .test_enable (scan_en),
    .clk_gated   (stage2_base_clock)
  );

  always_ff @(posedge stage2_base_clock) begin
    stage2_base <= stage2_base_from_slot ? slot_data : capture_data;
  end

  // ROTATION, WORDS
  // The rotation is split over two stages: by multiples of four bytes in I2
  // and by the remaining zero to three bytes in I3, ahead of the merge. Each
  // part has its own flop-driven selects.
  logic [BEAT_BITS-1:0] rotated_words;

  beira_voq_ingress_rotator u_rotator_words (
    .data_in  (stage2_data),
    .amount   ({rotate_amount[5:2], 2'b00}),
    .data_out (rotated_words)
  );

  // MERGE MASK
  // Bytes below the fill offset come from the residue. The mask is decoded in
  // I2 and registered, so the 512 merge selects start from flops.
  logic [BEAT_BYTES-1:0] from_base_next;

  for (genvar j = 0; j < BEAT_BYTES; j++) begin : g_mask
    assign from_base_next[j] = 7'(j) < {1'b0, rotate_amount};
  end

  // I3 REGISTERS
  logic                  stage3_clock;
  logic [BEAT_BITS-1:0]  stage3_data;
  logic [1:0]            stage3_shift;
  logic [BEAT_BYTES-1:0] from_base;
  logic                  stage3_base_clock;
  logic [BEAT_BITS-1:0]  stage3_base;

  beira_voq_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (load_stage3),
    .test_enable (scan_en),
    .clk_gated   (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_data <= rotated_words;
    stage3_shift <= rotate_amount[1:0];
    from_base <= from_base_next;
  end

  beira_voq_clock_gate u_stage3_base_gate (
    .clk         (clk),
    .enable      (load_stage3_base),
    .test_enable (scan_en),
    .clk_gated   (stage3_base_clock)
  );

  always_ff @(posedge stage3_base_clock) begin
    stage3_base <= stage3_base_direct ? capture_data : stage2_base;
  end

  // ROTATION, BYTES
  logic [BEAT_BITS-1:0] rotated;

  beira_voq_ingress_rotator u_rotator_bytes (
    .data_in  (stage3_data),
    .amount   ({4'b0000, stage3_shift}),
    .data_out (rotated)
  );

  // MERGE
  logic [BEAT_BITS-1:0] base;
  logic [BEAT_BITS-1:0] merged;

  assign base = base_running ? running_residue : stage3_base;

  for (genvar j = 0; j < BEAT_BYTES; j++) begin : g_merge
    assign merged[8*j +: 8] = from_base[j] ? base[8*j +: 8] : rotated[8*j +: 8];
  end

  // RUNNING RESIDUE
  logic running_clock;

  assign running_next = keep_rotated ? rotated : merged;

  beira_voq_clock_gate u_running_gate (
    .clk         (clk),
    .enable      (load_running),
    .test_enable (scan_en),
    .clk_gated   (running_clock)
  );

  always_ff @(posedge running_clock) begin
    running_residue <= running_next;
  end

  // OUTPUT BEAT
  logic output_clock;

  beira_voq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .clk_gated   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    beat_data <= merged;
  end

endmodule
