// Cell store, credit requests and dequeue of the VOQ packer.
module beira_voq_store
  import beira_voq_pkg::*;
#(
  parameter int NUM_VOQ = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // INGRESS
  output logic                   alloc_valid,
  output logic [CELL_BITS-1:0]   alloc_cell,
  input  logic                   alloc_take,
  input  logic                   beat_valid,
  input  logic [CELL_BITS-1:0]   beat_cell,
  input  logic [1:0]             beat_index,
  input  logic [BEAT_BITS-1:0]   beat_data,
  input  logic                   end_valid,
  input  logic [VOQ_BITS-1:0]    end_voq,
  input  logic [CELL_BITS-1:0]   end_cell,
  input  logic [CELL_BITS-1:0]   end_next,
  input  logic [DESC_BITS-1:0]   end_desc,
  input  logic                   open_valid,
  input  logic [VOQ_BITS-1:0]    open_voq,
  input  logic [CELL_BITS-1:0]   open_cell,
  output logic                   store_ready,

  // CONFIGURATION AND STATUS
  input  logic [WINDOW_BITS-1:0] req_threshold,
  input  logic [AGE_BITS-1:0]    req_age,
  output logic                   event_grant_drop,
  output logic [CELL_BITS:0]     free_cells,

  // CREDIT REQUEST AND GRANT
  output logic                   req_valid,
  input  logic                   req_ready,
  output logic [REQ_BITS-1:0]    req_data,
  input  logic                   gnt_valid,
  input  logic [VOQ_BITS-1:0]    gnt_voq,

  // EGRESS
  output logic                   eg_valid,
  output logic                   eg_first,
  output logic                   eg_last,
  output logic [VOQ_BITS-1:0]    eg_voq,
  output logic [DESC_BITS-1:0]   eg_desc,
  output logic [BEAT_BITS-1:0]   eg_data
);

  localparam int BANKS = BEATS_PER_CELL;
  localparam int DESC_QUEUE = BANKS;
  localparam int LINK_QUEUE = BANKS + 1;

  // DEQUEUE READ
  logic                 read_valid;
  logic [1:0]           read_beat;
  logic [BANKS-1:0]     read_bank;
  logic [CELL_BITS-1:0] read_cell;
  logic [VOQ_BITS-1:0]  read_voq;

  // WRITE QUEUE STATE
  logic [BANKS+1:0]      write_push;
  logic [BANKS+1:0]      write_done;
  logic [BANKS+1:0][1:0] write_count;
  logic [BANKS+1:0][1:0] write_next;

  // FREE LIST
  logic                 free_valid;
  logic [CELL_BITS-1:0] free_cell;

  beira_voq_free_list u_free_list (
    .clk         (clk),
    .rst_n       (rst_n),
    .alloc_valid (alloc_valid),
    .alloc_cell  (alloc_cell),
    .alloc_take  (alloc_take),
    .free_valid  (free_valid),
    .free_cell   (free_cell),
    .free_cells  (free_cells)
  );

  // BANKS
  // Bank 0 merges into bank 1 and bank 2 into bank 3, one 512-bit row each.
  logic [BANKS-1:0][BEAT_BITS-1:0] merge;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign write_push[b] = beat_valid && beat_index == 2'(b);
  end

  beira_voq_bank_slice u_bank0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (write_push[0]),
    .write_cell  (beat_cell),
    .write_data  (beat_data),
    .write_count (write_count[0]),
    .write_done  (write_done[0]),
    .read_valid  (read_bank[0]),
    .read_cell   (read_cell),
    .merge_in    ('0),
    .merge_out   (merge[0])
  );

  beira_voq_bank_slice u_bank1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (write_push[1]),
    .write_cell  (beat_cell),
    .write_data  (beat_data),
    .write_count (write_count[1]),
    .write_done  (write_done[1]),
    .read_valid  (read_bank[1]),
    .read_cell   (read_cell),
    .merge_in    (merge[0]),
    .merge_out   (merge[1])
  );

  beira_voq_bank_slice u_bank2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (write_push[2]),
    .write_cell  (beat_cell),
    .write_data  (beat_data),
    .write_count (write_count[2]),
    .write_done  (write_done[2]),
    .read_valid  (read_bank[2]),
    .read_cell   (read_cell),
    .merge_in    ('0),
    .merge_out   (merge[2])
  );

  beira_voq_bank_slice u_bank3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (write_push[3]),
    .write_cell  (beat_cell),
    .write_data  (beat_data),
    .write_count (write_count[3]),
    .write_done  (write_done[3]),
    .read_valid  (read_bank[3]),
    .read_cell   (read_cell),
    .merge_in    (merge[2]),
    .merge_out   (merge[3])
  );

  // DESCRIPTOR AND LINK STORES
  logic                 table_read;
  logic [DESC_BITS-1:0] read_desc;
  logic [CELL_BITS-1:0] link_next;

  assign table_read = read_bank[0];
  assign write_push[DESC_QUEUE] = end_valid;
  assign write_push[LINK_QUEUE] = end_valid;

  beira_voq_desc_store u_desc (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (end_valid),
    .write_cell  (end_cell),
    .write_desc  (end_desc),
    .write_count (write_count[DESC_QUEUE]),
    .write_done  (write_done[DESC_QUEUE]),
    .read_valid  (table_read),
    .read_cell   (read_cell),
    .read_desc   (read_desc)
  );

  beira_voq_link_store u_link (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (end_valid),
    .write_cell  (end_cell),
    .write_next  (end_next),
    .write_count (write_count[LINK_QUEUE]),
    .write_done  (write_done[LINK_QUEUE]),
    .read_valid  (table_read),
    .read_cell   (read_cell),
    .read_next   (link_next)
  );

  // STORE READY
  // Registered one cycle ahead, so it counts the writes of this cycle. A bank
  // FIFO keeps one of its three entries for a beat that arrives while the
  // ready flop is still high, and the two-entry buffers likewise keep one.
  logic commit_room;
  logic queues_room;

  always_comb begin
    queues_room = 1'b1;
    for (int w = 0; w < BANKS + 2; w++) begin
      write_next[w] = write_count[w] + 2'(write_push[w]) - 2'(write_done[w]);
      if (write_next[w] > ((w < BANKS) ? 2'd2 : 2'd1)) begin
        queues_room = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_ready <= 1'b0;
    end else begin
      store_ready <= queues_room && commit_room;
    end
  end

  // COMMIT
  logic                commit_valid;
  logic [VOQ_BITS-1:0] commit_voq;

  beira_voq_commit_tracker u_commit (
    .clk          (clk),
    .rst_n        (rst_n),
    .end_valid    (end_valid),
    .end_voq      (end_voq),
    .write_done   (write_done),
    .write_next   (write_next),
    .room         (commit_room),
    .commit_valid (commit_valid),
    .commit_voq   (commit_voq)
  );

  // HEAD TABLE
  logic [NUM_VOQ-1:0][CELL_BITS-1:0] head;
  logic [NUM_VOQ-1:0][CELL_BITS-1:0] unrequested;
  logic [NUM_VOQ-1:0]                aged;
  logic [NUM_VOQ-1:0]                requested;
  logic                              advance_valid;
  logic [VOQ_BITS-1:0]               advance_voq;
  logic [CELL_BITS-1:0]              advance_cell;
  logic                              take_valid;
  logic [VOQ_BITS-1:0]               take_voq;
  logic [WINDOW_BITS-1:0]            take_count;
  logic                              raise_valid;
  logic [VOQ_BITS-1:0]               raise_voq;
  logic [WINDOW_BITS-1:0]            raise_count;
  logic                              grant_valid;
  logic [VOQ_BITS-1:0]               grant_voq;
  logic                              age_tick;

  beira_voq_head_table #(
    .NUM_VOQ       (NUM_VOQ)
  ) u_head_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .open_valid    (open_valid),
    .open_voq      (open_voq),
    .open_cell     (open_cell),
    .advance_valid (advance_valid),
    .advance_voq   (advance_voq),
    .advance_cell  (advance_cell),
    .commit_valid  (commit_valid),
    .commit_voq    (commit_voq),
    .take_valid    (take_valid),
    .take_voq      (take_voq),
    .take_count    (take_count),
    .raise_valid   (raise_valid),
    .raise_voq     (raise_voq),
    .raise_count   (raise_count),
    .grant_valid   (grant_valid),
    .grant_voq     (grant_voq),
    .age_tick      (age_tick),
    .head          (head),
    .unrequested   (unrequested),
    .aged          (aged),
    .requested     (requested)
  );

  // REQUESTS
  // A cell's window slot is freed at the edge that issues its last bank read, so
  // that the next request is sampled two edges after that read and never before it.
  // Beat 2 always moves on to beat 3.

  beira_voq_request_generator #(
    .NUM_VOQ       (NUM_VOQ)
  ) u_request (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_threshold (req_threshold),
    .req_age       (req_age),
    .unrequested   (unrequested),
    .aged          (aged),
    .take_valid    (take_valid),
    .take_voq      (take_voq),
    .take_count    (take_count),
    .raise_valid   (raise_valid),
    .raise_voq     (raise_voq),
    .raise_count   (raise_count),
    .age_tick      (age_tick),
    .last_issue    (read_bank[2]),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data)
  );

  // GRANTS AND DEQUEUE
  beira_voq_dequeue #(
    .NUM_VOQ          (NUM_VOQ)
  ) u_dequeue (
    .clk              (clk),
    .rst_n            (rst_n),
    .gnt_valid        (gnt_valid),
    .gnt_voq          (gnt_voq),
    .event_grant_drop (event_grant_drop),
    .requested        (requested),
    .head             (head),
    .grant_valid      (grant_valid),
    .grant_voq        (grant_voq),
    .advance_valid    (advance_valid),
    .advance_voq      (advance_voq),
    .advance_cell     (advance_cell),
    .read_valid       (read_valid),
    .read_beat        (read_beat),
    .read_bank        (read_bank),
    .read_cell        (read_cell),
    .read_voq         (read_voq),
    .link_next        (link_next),
    .free_valid       (free_valid),
    .free_cell        (free_cell)
  );

  // EGRESS
  beira_voq_egress u_egress (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_valid (read_valid),
    .read_beat  (read_beat),
    .read_voq   (read_voq),
    .read_desc  (read_desc),
    .row_north  (merge[1]),
    .row_south  (merge[3]),
    .eg_valid   (eg_valid),
    .eg_first   (eg_first),
    .eg_last    (eg_last),
    .eg_voq     (eg_voq),
    .eg_desc    (eg_desc),
    .eg_data    (eg_data)
  );

endmodule
