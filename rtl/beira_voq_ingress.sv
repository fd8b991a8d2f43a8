// Ingress packer: packs each queue's packets into 256-byte cells.
module beira_voq_ingress
  import beira_voq_pkg::*;
#(
  parameter int NUM_VOQ = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // INGRESS STREAM
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic                 in_sop,
  input  logic                 in_eop,
  input  logic [5:0]           in_empty,
  input  logic [VOQ_BITS-1:0]  in_voq,

  // CONFIGURATION AND EVENTS
  input  logic [AGE_BITS-1:0]  close_age,
  output logic                 event_bad_voq,
  output logic                 event_short,
  output logic                 event_truncated,
  output logic                 event_stray,

  // CELL STORE
  input  logic                 alloc_valid,
  input  logic [CELL_BITS-1:0] alloc_cell,
  output logic                 alloc_take,
  output logic                 beat_valid,
  output logic [CELL_BITS-1:0] beat_cell,
  output logic [1:0]           beat_index,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic                 end_valid,
  output logic [VOQ_BITS-1:0]  end_voq,
  output logic [CELL_BITS-1:0] end_cell,
  output logic [CELL_BITS-1:0] end_next,
  output logic [DESC_BITS-1:0] end_desc,
  output logic                 open_valid,
  output logic [VOQ_BITS-1:0]  open_voq,
  output logic [CELL_BITS-1:0] open_cell,
  input  logic                 store_ready
);

  localparam int STATE_BITS = 49;

  // LOGIC RESET
  // in_ready is cleared one edge before the rest of the ingress and released
  // one edge before it, so no beat is taken at the edge that clears the pipeline.
  logic rst_logic_n;

  always_ff @(posedge clk) begin
    rst_logic_n <= rst_n;
  end

  // SKID BUFFER
  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_data;
  logic                 head_sop;
  logic                 head_eop;
  logic [5:0]           head_empty;
  logic [VOQ_BITS-1:0]  head_voq;
  logic                 head_pop;
  logic [1:0]           start_waiting;
  logic [VOQ_BITS-1:0]  start_voq [2];

  beira_voq_ingress_skid u_skid (
    .clk           (clk),
    .rst_n         (rst_logic_n),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_empty      (in_empty),
    .in_voq        (in_voq),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_sop      (head_sop),
    .head_eop      (head_eop),
    .head_empty    (head_empty),
    .head_voq      (head_voq),
    .head_pop      (head_pop),
    .start_waiting (start_waiting),
    .start_voq     (start_voq)
  );

  // FRAMING AND INPUT REGISTER
  logic                 close_valid;
  logic [VOQ_BITS-1:0]  close_voq;
  logic                 advance;
  logic                 op_valid;
  logic                 op_start;
  logic                 op_end;
  logic                 op_close;
  logic                 op_truncated;
  logic [VOQ_BITS-1:0]  op_voq;
  logic [NUM_VOQ-1:0]   op_select;
  logic [5:0]           op_last;
  logic [BEAT_BITS-1:0] op_data;
  logic                 held_valid;
  logic [VOQ_BITS-1:0]  held_voq;
  logic                 activity_valid;
  logic [VOQ_BITS-1:0]  activity_voq;

  beira_voq_ingress_framing #(
    .NUM_VOQ         (NUM_VOQ)
  ) u_framing (
    .clk             (clk),
    .rst_n           (rst_logic_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_sop        (head_sop),
    .head_eop        (head_eop),
    .head_empty      (head_empty),
    .head_voq        (head_voq),
    .head_pop        (head_pop),
    .start_waiting   (start_waiting),
    .start_voq       (start_voq),
    .close_valid     (close_valid),
    .close_voq       (close_voq),
    .advance         (advance),
    .op_valid        (op_valid),
    .op_start        (op_start),
    .op_end          (op_end),
    .op_close        (op_close),
    .op_truncated    (op_truncated),
    .op_voq          (op_voq),
    .op_select       (op_select),
    .op_last         (op_last),
    .op_data         (op_data),
    .held_valid      (held_valid),
    .held_voq        (held_voq),
    .activity_valid  (activity_valid),
    .activity_voq    (activity_voq),
    .event_bad_voq   (event_bad_voq),
    .event_short     (event_short),
    .event_truncated (event_truncated),
    .event_stray     (event_stray)
  );

  // TAIL TABLE
  logic [STATE_BITS-1:0] state_read;
  logic                  state_write;
  logic [VOQ_BITS-1:0]   state_write_voq;
  logic [STATE_BITS-1:0] state_write_data;
  logic [VOQ_BITS-1:0]   cell_read_voq;
  logic [CELL_BITS-1:0]  cell_read;
  logic                  cell_write;
  logic [VOQ_BITS-1:0]   cell_write_voq;
  logic [CELL_BITS-1:0]  cell_write_data;
  logic [NUM_VOQ-1:0]    has_data;

  beira_voq_ingress_tail_table #(
    .NUM_VOQ           (NUM_VOQ),
    .STATE_BITS        (STATE_BITS)
  ) u_tail_table (
    .clk               (clk),
    .rst_n             (rst_logic_n),
    .scan_en           (scan_en),
    .state_read_select (op_select),
    .state_read        (state_read),
    .state_write       (state_write),
    .state_write_voq   (state_write_voq),
    .state_write_data  (state_write_data),
    .cell_read_voq     (cell_read_voq),
    .cell_read         (cell_read),
    .cell_write        (cell_write),
    .cell_write_voq    (cell_write_voq),
    .cell_write_data   (cell_write_data),
    .has_data          (has_data)
  );

  // PACKER CONTROL
  logic                 residue_read;
  logic                 residue_write;
  logic [VOQ_BITS-1:0]  residue_write_voq;
  logic                 slot_valid;
  logic [VOQ_BITS-1:0]  slot_voq;
  logic                 load_stage2;
  logic [5:0]           rotate_amount;
  logic                 capture_running;
  logic                 load_stage2_base;
  logic                 stage2_base_from_slot;
  logic                 load_stage3_base;
  logic                 stage3_base_direct;
  logic                 load_stage3;
  logic                 base_running;
  logic                 keep_rotated;
  logic                 load_running;
  logic                 load_output;
  logic                 stage2_valid;
  logic [VOQ_BITS-1:0]  stage2_voq;
  logic                 stage3_valid;
  logic [VOQ_BITS-1:0]  stage3_voq;

  beira_voq_ingress_packer u_packer (
    .clk                   (clk),
    .rst_n                 (rst_logic_n),
    .scan_en               (scan_en),
    .op_valid              (op_valid),
    .op_start              (op_start),
    .op_end                (op_end),
    .op_close              (op_close),
    .op_truncated          (op_truncated),
    .op_voq                (op_voq),
    .op_last               (op_last),
    .advance               (advance),
    .state_read            (state_read),
    .state_write           (state_write),
    .state_write_voq       (state_write_voq),
    .state_write_data      (state_write_data),
    .cell_read_voq         (cell_read_voq),
    .cell_read             (cell_read),
    .cell_write            (cell_write),
    .cell_write_voq        (cell_write_voq),
    .cell_write_data       (cell_write_data),
    .residue_read          (residue_read),
    .residue_write         (residue_write),
    .residue_write_voq     (residue_write_voq),
    .slot_valid            (slot_valid),
    .slot_voq              (slot_voq),
    .load_stage2           (load_stage2),
    .rotate_amount         (rotate_amount),
    .capture_running       (capture_running),
    .load_stage2_base      (load_stage2_base),
    .stage2_base_from_slot (stage2_base_from_slot),
    .load_stage3_base      (load_stage3_base),
    .stage3_base_direct    (stage3_base_direct),
    .load_stage3           (load_stage3),
    .base_running          (base_running),
    .keep_rotated          (keep_rotated),
    .load_running          (load_running),
    .load_output           (load_output),
    .stage2_valid          (stage2_valid),
    .stage2_voq            (stage2_voq),
    .stage3_valid          (stage3_valid),
    .stage3_voq            (stage3_voq),
    .alloc_valid           (alloc_valid),
    .alloc_cell            (alloc_cell),
    .alloc_take            (alloc_take),
    .beat_valid            (beat_valid),
    .beat_cell             (beat_cell),
    .beat_index            (beat_index),
    .end_valid             (end_valid),
    .end_voq               (end_voq),
    .end_cell              (end_cell),
    .end_next              (end_next),
    .end_desc              (end_desc),
    .open_valid            (open_valid),
    .open_voq              (open_voq),
    .open_cell             (open_cell),
    .store_ready           (store_ready)
  );

  // ALIGNER
  logic [BEAT_BITS-1:0] read_data;
  logic [BEAT_BITS-1:0] slot_data;
  logic [BEAT_BITS-1:0] running_next;

  beira_voq_ingress_aligner u_aligner (
    .clk                   (clk),
    .scan_en               (scan_en),
    .load_stage2           (load_stage2),
    .beat_in               (op_data),
    .rotate_amount         (rotate_amount),
    .capture_running       (capture_running),
    .read_data             (read_data),
    .slot_data             (slot_data),
    .load_stage2_base      (load_stage2_base),
    .stage2_base_from_slot (stage2_base_from_slot),
    .load_stage3_base      (load_stage3_base),
    .stage3_base_direct    (stage3_base_direct),
    .load_stage3           (load_stage3),
    .base_running          (base_running),
    .keep_rotated          (keep_rotated),
    .load_running          (load_running),
    .load_output           (load_output),
    .running_next          (running_next),
    .beat_data             (beat_data)
  );

  // RESIDUE STORE
  beira_voq_ingress_residue u_residue (
    .clk         (clk),
    .rst_n       (rst_logic_n),
    .scan_en     (scan_en),
    .read_valid  (residue_read),
    .read_voq    (op_voq),
    .read_data   (read_data),
    .write_valid (residue_write),
    .write_voq   (residue_write_voq),
    .write_data  (running_next),
    .slot_valid  (slot_valid),
    .slot_voq    (slot_voq),
    .slot_data   (slot_data)
  );

  // CLOSE TIMER
  // A queue with a beat anywhere from the skid buffer to I3 is not closed.
  // The activity register is included because a dropped one-beat packet
  // reaches the queue's age two cycles after it leaves the skid buffer.
  logic [NUM_VOQ-1:0] busy;

  for (genvar q = 0; q < NUM_VOQ; q++) begin : g_busy
    assign busy[q] = (start_waiting[0] && start_voq[0] == VOQ_BITS'(q))
                  || (start_waiting[1] && start_voq[1] == VOQ_BITS'(q))
                  || (held_valid && held_voq == VOQ_BITS'(q))
                  || (stage2_valid && stage2_voq == VOQ_BITS'(q))
                  || (stage3_valid && stage3_voq == VOQ_BITS'(q))
                  || (activity_valid && activity_voq == VOQ_BITS'(q));
  end

  beira_voq_ingress_close_timer #(
    .NUM_VOQ         (NUM_VOQ)
  ) u_close_timer (
    .clk             (clk),
    .rst_n           (rst_logic_n),
    .close_age       (close_age),
    .activity_valid  (activity_valid),
    .activity_voq    (activity_voq),
    .has_data        (has_data),
    .busy            (busy),
    .candidate_valid (close_valid),
    .candidate_voq   (close_voq)
  );

endmodule
