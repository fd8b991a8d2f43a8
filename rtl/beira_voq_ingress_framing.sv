// Framing check, input register and close insertion of the ingress.
module beira_voq_ingress_framing
  import beira_voq_pkg::*;
#(
  parameter int NUM_VOQ = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // SKID HEAD
  input  logic                 head_valid,
  input  logic [BEAT_BITS-1:0] head_data,
  input  logic                 head_sop,
  input  logic                 head_eop,
  input  logic [5:0]           head_empty,
  input  logic [VOQ_BITS-1:0]  head_voq,
  output logic                 head_pop,
  input  logic [1:0]           start_waiting,
  input  logic [VOQ_BITS-1:0]  start_voq [2],

  // CLOSE REQUEST
  input  logic                 close_valid,
  input  logic [VOQ_BITS-1:0]  close_voq,

  // OPERATION TO I2
  input  logic                 advance,
  output logic                 op_valid,      // input register holds an operation that may leave
  output logic                 op_start,
  output logic                 op_end,
  output logic                 op_close,
  output logic                 op_truncated,
  output logic [VOQ_BITS-1:0]  op_voq,
  output logic [NUM_VOQ-1:0]   op_select,     // op_voq as one bit per queue
  output logic [5:0]           op_last,       // index of the last byte in the beat
  output logic [BEAT_BITS-1:0] op_data,
  output logic                 held_valid,    // any operation in the input register
  output logic [VOQ_BITS-1:0]  held_voq,

  // QUEUE ACTIVITY
  output logic                 activity_valid,
  output logic [VOQ_BITS-1:0]  activity_voq,

  // FRAMING EVENTS
  output logic                 event_bad_voq,
  output logic                 event_short,
  output logic                 event_truncated,
  output logic                 event_stray
);

  // INPUT REGISTER
  logic                 r1_valid;
  logic                 r1_start;
  logic                 r1_end;
  logic                 r1_close;
  logic                 r1_truncated;
  logic [VOQ_BITS-1:0]  r1_voq;
  logic [NUM_VOQ-1:0]   r1_select;
  logic [5:0]           r1_last;
  logic [BEAT_BITS-1:0] r1_data;

  logic                 dropping;             // inside a packet with a bad tag
  logic                 close_loaded;         // last load was a close
  logic                 short_pending;        // second one-beat drop of a cycle

  // HEAD CLASSES
  logic head_start;
  logic head_continue;
  logic head_bad;
  logic head_one_beat;
  logic head_first;

  assign head_start = head_valid && head_sop;
  assign head_continue = head_valid && !head_sop;
  assign head_bad = head_start && ({1'b0, head_voq} >= (VOQ_BITS + 1)'(NUM_VOQ));
  assign head_one_beat = head_start && !head_bad && head_eop;
  assign head_first = head_start && !head_bad && !head_eop;

  // LOOKAHEAD
  // A start or middle beat stays here until the next beat shows whether its
  // packet goes on, was only one beat long, or was cut by a new first beat.
  logic r1_open;
  logic r1_short;
  logic r1_cut;
  logic op_go;
  logic r1_free;

  assign r1_open = r1_valid && !r1_end && !r1_close;
  assign r1_short = r1_open && r1_start && head_start;
  assign r1_cut = r1_open && !r1_start && head_start;

  assign op_valid = r1_valid && !r1_short && (!r1_open || head_valid);
  assign op_go = op_valid && advance;
  assign r1_free = !r1_valid || op_go || r1_short;

  // CLOSE INSERTION
  // A close takes the input register only between packets and never while a
  // beat of its queue is waiting. After a close, a waiting first beat goes
  // ahead of the next close.
  logic boundary;
  logic close_clear;
  logic give_way;
  logic close_take;

  assign boundary = (!r1_open || head_start) && (!dropping || head_start);
  assign close_clear = !(r1_valid && r1_voq == close_voq)
                    && !(start_waiting[0] && start_voq[0] == close_voq)
                    && !(start_waiting[1] && start_voq[1] == close_voq);
  assign give_way = close_loaded && head_first;
  assign close_take = close_valid && r1_free && boundary && close_clear && !give_way;

  // HEAD ACTIONS
  logic load_first;
  logic load_continue;
  logic drop_beat;

  assign load_first = head_first && r1_free && !close_take;
  assign load_continue = head_continue && r1_open && op_go;
  assign drop_beat = head_bad || head_one_beat || (head_continue && !r1_open);
  assign head_pop = load_first || load_continue || drop_beat;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r1_start <= 1'b0;
      r1_end <= 1'b0;
      r1_close <= 1'b0;
      r1_truncated <= 1'b0;
      dropping <= 1'b0;
      close_loaded <= 1'b0;
    end else begin
      if (close_take) begin
        r1_valid <= 1'b1;
        r1_start <= 1'b0;
        r1_end <= 1'b0;
        r1_close <= 1'b1;
        r1_truncated <= 1'b0;
      end else if (load_first) begin
        r1_valid <= 1'b1;
        r1_start <= 1'b1;
        r1_end <= 1'b0;
        r1_close <= 1'b0;
        r1_truncated <= 1'b0;
      end else if (load_continue) begin
        r1_valid <= 1'b1;
        r1_start <= 1'b0;
        r1_end <= head_eop;
        r1_close <= 1'b0;
        r1_truncated <= 1'b0;
      end else if (r1_free) begin
        r1_valid <= 1'b0;
      end else if (r1_cut) begin
        r1_end <= 1'b1;
        r1_truncated <= 1'b1;
      end

      if (close_take || load_first || load_continue) begin
        close_loaded <= close_take;
      end

      if (head_pop && head_start) begin
        dropping <= head_bad && !head_eop;
      end else if (head_pop && head_eop) begin
        dropping <= 1'b0;
      end
    end
  end

  // QUEUE AND LAST BYTE
  // The queue is also kept as one bit per queue, so the tail table read is
  // an AND-OR of the entries and no select line drives all 64 of them.
  logic [VOQ_BITS-1:0] load_voq;
  logic [NUM_VOQ-1:0]  load_select;

  assign load_voq = close_take ? close_voq : head_voq;

  for (genvar q = 0; q < NUM_VOQ; q++) begin : g_select
    assign load_select[q] = load_voq == VOQ_BITS'(q);
  end

  always_ff @(posedge clk) begin
    if (close_take || load_first) begin
      r1_voq <= load_voq;
      r1_select <= load_select;
    end
    if (close_take) begin
      r1_last <= 6'd0;
    end else if (load_first) begin
      r1_last <= 6'd63;
    end else if (load_continue) begin
      r1_last <= head_eop ? ~head_empty : 6'd63;
    end
  end

  // BEAT DATA
  logic data_clock;

  beira_voq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load_first || load_continue),
    .test_enable (scan_en),
    .clk_gated   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    r1_data <= head_data;
  end

  // OPERATION
  assign op_start = r1_start;
  assign op_end = r1_end || r1_cut;
  assign op_close = r1_close;
  assign op_truncated = r1_truncated || r1_cut;
  assign op_voq = r1_voq;
  assign op_select = r1_select;
  assign op_last = r1_last;
  assign op_data = r1_data;
  assign held_valid = r1_valid;
  assign held_voq = r1_voq;

  // ACTIVITY AND EVENTS
  // A one-beat drop in the input register and another at the head can fall in
  // one cycle, so the second is held over to the next cycle's pulse.
  logic [1:0] short_count;

  assign short_count = 2'(r1_short) + 2'(head_one_beat) + 2'(short_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      activity_valid <= 1'b0;
      event_bad_voq <= 1'b0;
      event_short <= 1'b0;
      event_truncated <= 1'b0;
      event_stray <= 1'b0;
      short_pending <= 1'b0;
    end else begin
      activity_valid <= load_first || load_continue || head_one_beat;
      event_bad_voq <= head_bad;
      event_short <= short_count != 2'd0;
      event_truncated <= r1_cut;
      event_stray <= head_continue && !r1_open && !dropping;
      short_pending <= short_count[1];
    end
  end

  always_ff @(posedge clk) begin
    activity_voq <= head_start ? head_voq : r1_voq;
  end

endmodule
