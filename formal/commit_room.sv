// Cell store under a free ingress, for the commit tracker's room proof.
module beira_voq_commit_room
  import beira_voq_pkg::*;
#(
  parameter int NUM_VOQ = 48
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // INGRESS
  input  logic                   alloc_take,
  input  logic                   beat_valid,
  input  logic [CELL_BITS-1:0]   beat_cell,
  input  logic [1:0]             beat_index,
  input  logic                   end_valid,
  input  logic [VOQ_BITS-1:0]    end_voq,
  input  logic [CELL_BITS-1:0]   end_cell,
  input  logic [CELL_BITS-1:0]   end_next,
  input  logic                   open_valid,
  input  logic [VOQ_BITS-1:0]    open_voq,
  input  logic [CELL_BITS-1:0]   open_cell,

  // SCHEDULER
  input  logic                   req_ready,
  input  logic                   gnt_valid,
  input  logic [VOQ_BITS-1:0]    gnt_voq
);

  logic store_ready;

  // The beat data and descriptor reach only the macros, which are cut.
  beira_voq_store #(
    .NUM_VOQ          (NUM_VOQ)
  ) u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .alloc_valid      (),
    .alloc_cell       (),
    .alloc_take       (alloc_take),
    .beat_valid       (beat_valid),
    .beat_cell        (beat_cell),
    .beat_index       (beat_index),
    .beat_data        ('0),
    .end_valid        (end_valid),
    .end_voq          (end_voq),
    .end_cell         (end_cell),
    .end_next         (end_next),
    .end_desc         ('0),
    .open_valid       (open_valid),
    .open_voq         (open_voq),
    .open_cell        (open_cell),
    .store_ready      (store_ready),
    .req_threshold    ('0),
    .req_age          ('0),
    .event_grant_drop (),
    .free_cells       (),
    .req_valid        (),
    .req_ready        (req_ready),
    .req_data         (),
    .gnt_valid        (gnt_valid),
    .gnt_voq          (gnt_voq),
    .eg_valid         (),
    .eg_first         (),
    .eg_last          (),
    .eg_voq           (),
    .eg_desc          (),
    .eg_data          ()
  );

  // INGRESS RULES
  // The ingress moves only when the store is ready, so a beat or an end is
  // offered only then. Everything else about the offers is left free.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (beat_valid || end_valid) assume (store_ready);
  end

endmodule

// Room and pending count of the tracker, judged once a reset has been seen.
// The wait counts of the pending cells are bounded by the write queues and
// grow from the oldest cell to the newest. Both hold from the reset on and
// keep the induction away from counts that no run can reach.
module beira_voq_commit_room_check #(
  parameter int DEPTH = 8,
  parameter int WRITE_QUEUES = 6,
  parameter int MAX_PENDING = 4
) (
  input logic                                    clk,
  input logic                                    rst_n,
  input logic                                    room,
  input logic [3:0]                              pending,
  input logic [2:0]                              read_pointer,
  input logic [2:0]                              write_pointer,
  input logic [DEPTH-1:0][WRITE_QUEUES-1:0][1:0] ahead,
  input logic [WRITE_QUEUES-1:0][1:0]            write_next
);

  logic                         reset_seen = 1'b0;
  logic                         counts_known = 1'b0;
  logic [WRITE_QUEUES-1:0][1:0] write_count;       // entries in each write queue

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
    counts_known <= reset_seen && rst_n;
    write_count <= write_next;
  end

  // ROOM
  always_comb begin
    if (reset_seen && rst_n) begin
      assert (room);
      assert (pending <= 4'(MAX_PENDING));
      assert (write_pointer == 3'(read_pointer + pending[2:0]));
    end
  end

  // WAIT COUNTS
  always_comb begin
    if (counts_known && rst_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        if (k < int'(pending)) begin
          for (int w = 0; w < WRITE_QUEUES; w++) begin
            assert (ahead[3'(read_pointer + k)][w] <= write_count[w]);
            if (k + 1 < int'(pending)) begin
              assert (ahead[3'(read_pointer + k)][w] <= ahead[3'(read_pointer + k + 1)][w]);
            end
          end
        end
      end
    end
  end

endmodule

bind beira_voq_commit_tracker beira_voq_commit_room_check u_room_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .room          (room),
  .pending       (4'(pending)),
  .read_pointer  (read_pointer),
  .write_pointer (write_pointer),
  .ahead         (ahead),
  .write_next    (write_next)
);
