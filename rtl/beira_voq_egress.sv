// Egress merge, byte-count mask and output register.
module beira_voq_egress
  import beira_voq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // DEQUEUE READ, AT THE MACRO INPUTS
  input  logic                 read_valid,
  input  logic [1:0]           read_beat,
  input  logic [VOQ_BITS-1:0]  read_voq,

  // READ DATA
  input  logic [DESC_BITS-1:0] read_desc,     // descriptor macro output
  input  logic [BEAT_BITS-1:0] row_north,     // banks 0 and 1 merged
  input  logic [BEAT_BITS-1:0] row_south,     // banks 2 and 3 merged

  // EGRESS PORT
  output logic                 eg_valid,
  output logic                 eg_first,
  output logic                 eg_last,
  output logic [VOQ_BITS-1:0]  eg_voq,
  output logic [DESC_BITS-1:0] eg_desc,
  output logic [BEAT_BITS-1:0] eg_data
);

  // BEAT PIPELINE
  // The data stage lines up with the macro outputs, the hold stage with the
  // bank read registers.
  logic                data_valid;
  logic [1:0]          data_beat;
  logic [VOQ_BITS-1:0] data_voq;
  logic                hold_valid;
  logic [1:0]          hold_beat;
  logic [VOQ_BITS-1:0] hold_voq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
      hold_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_beat <= read_beat;
    data_voq <= read_voq;
    hold_beat <= data_beat;
    hold_voq <= data_voq;
  end

  // DESCRIPTOR REGISTER
  // Loaded from the macro with beat 0 and held for the four beats.
  logic                 desc_clock;
  logic [DESC_BITS-1:0] desc_register;

  beira_voq_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (data_valid && data_beat == 2'd0),
    .test_enable (scan_en),
    .clk_gated   (desc_clock)
  );

  always_ff @(posedge desc_clock) begin
    desc_register <= read_desc;
  end

  // BYTE MASK
  // Beat b keeps byte j when 64*b + j is below the byte count.
  logic [8:0]            byte_count;
  logic                  beat_full;
  logic                  beat_partial;
  logic [BEAT_BYTES-1:0] keep_partial;
  logic [BEAT_BYTES-1:0] keep;
  logic [BEAT_BITS-1:0]  merged;
  logic [BEAT_BITS-1:0]  masked;

  assign byte_count = desc_register[8:0];
  assign beat_full = byte_count[8:6] > {1'b0, hold_beat};
  assign beat_partial = byte_count[8:6] == {1'b0, hold_beat};
  assign keep_partial = (BEAT_BYTES'(1) << byte_count[5:0]) - BEAT_BYTES'(1);
  assign keep = beat_full ? '1 : (beat_partial ? keep_partial : '0);
  assign merged = row_north | row_south;

  for (genvar j = 0; j < BEAT_BYTES; j++) begin : g_byte
    assign masked[8*j +: 8] = keep[j] ? merged[8*j +: 8] : 8'd0;
  end

  // EGRESS REGISTER
  // Reset opens the gate with a zero input, so every output is zero whenever
  // eg_valid is low.
  logic egress_clock;
  logic beat_out;

  assign beat_out = rst_n && hold_valid;

  beira_voq_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (hold_valid || eg_valid || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (egress_clock)
  );

  always_ff @(posedge egress_clock) begin
    eg_valid <= beat_out;
    eg_first <= beat_out && hold_beat == 2'd0;
    eg_last <= beat_out && hold_beat == 2'd3;
    eg_voq <= beat_out ? hold_voq : '0;
    eg_desc <= beat_out ? desc_register : '0;
    eg_data <= beat_out ? masked : '0;
  end

endmodule
