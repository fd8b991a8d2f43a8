// Two-entry skid buffer on the ingress pins.
module beira_voq_ingress_skid
  import beira_voq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,

  // INGRESS PINS
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic                 in_sop,
  input  logic                 in_eop,
  input  logic [5:0]           in_empty,
  input  logic [VOQ_BITS-1:0]  in_voq,

  // HEAD ENTRY
  output logic                 head_valid,
  output logic [BEAT_BITS-1:0] head_data,
  output logic                 head_sop,
  output logic                 head_eop,
  output logic [5:0]           head_empty,
  output logic [VOQ_BITS-1:0]  head_voq,
  input  logic                 head_pop,

  // FIRST BEATS WAITING
  output logic [1:0]           start_waiting,
  output logic [VOQ_BITS-1:0]  start_voq [2]
);

  localparam int ENTRY_BITS = BEAT_BITS + 2 + 6 + VOQ_BITS;

  logic [1:0]            entry_valid;
  logic [ENTRY_BITS-1:0] entry [2];
  logic                  head_pointer;
  logic                  tail_pointer;
  logic                  push;

  // A set in_ready promises a free entry at the tail, so the pins are written
  // there without looking at the head.
  assign push = in_valid && in_ready;

  // ENTRIES
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] entry_register;

    beira_voq_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail_pointer == 1'(i)),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_register <= {in_voq, in_empty, in_eop, in_sop, in_data};
    end

    assign entry[i] = entry_register;

    assign start_waiting[i] = entry_valid[i] && entry[i][BEAT_BITS];
    assign start_voq[i] = entry[i][ENTRY_BITS-1 -: VOQ_BITS];
  end

  // POINTERS AND READY
  logic [1:0] valid_next;

  always_comb begin
    valid_next = entry_valid;
    if (head_pop) begin
      valid_next[head_pointer] = 1'b0;
    end
    if (push) begin
      valid_next[tail_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      head_pointer <= 1'b0;
      tail_pointer <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      head_pointer <= head_pointer ^ head_pop;
      tail_pointer <= tail_pointer ^ push;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_ready <= 1'b0;
    end else if (!rst_n) begin
      in_ready <= 1'b1;
    end else begin
      in_ready <= !(valid_next[0] && valid_next[1]);
    end
  end

  // HEAD
  logic [ENTRY_BITS-1:0] head_entry;

  assign head_entry = entry[head_pointer];
  assign head_valid = entry_valid[head_pointer];
  assign head_data = head_entry[BEAT_BITS-1:0];
  assign head_sop = head_entry[BEAT_BITS];
  assign head_eop = head_entry[BEAT_BITS+1];
  assign head_empty = head_entry[BEAT_BITS+2 +: 6];
  assign head_voq = head_entry[BEAT_BITS+8 +: VOQ_BITS];

endmodule
