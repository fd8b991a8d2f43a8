// Grant check and dequeue engine: four bank reads per granted cell.
module beira_voq_dequeue
  import beira_voq_pkg::*;
#(
  parameter int NUM_VOQ = 64
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // GRANT PORT
  input  logic                              gnt_valid,
  input  logic [VOQ_BITS-1:0]               gnt_voq,
  output logic                              event_grant_drop,

  // HEAD TABLE
  input  logic [NUM_VOQ-1:0]                requested,
  input  logic [NUM_VOQ-1:0][CELL_BITS-1:0] head,
  output logic                              grant_valid,      // grant accepted
  output logic [VOQ_BITS-1:0]               grant_voq,
  output logic                              advance_valid,    // head moves to the link
  output logic [VOQ_BITS-1:0]               advance_voq,
  output logic [CELL_BITS-1:0]              advance_cell,

  // CELL READ
  output logic                              read_valid,
  output logic [1:0]                        read_beat,
  output logic [3:0]                        read_bank,        // one-hot copy of read_beat
  output logic [CELL_BITS-1:0]              read_cell,
  output logic [VOQ_BITS-1:0]               read_voq,
  input  logic [CELL_BITS-1:0]              link_next,        // link macro output

  // FREE LIST
  output logic                              free_valid,
  output logic [CELL_BITS-1:0]              free_cell
);

  // GRANT REGISTER
  logic                gnt_valid_q;
  logic [VOQ_BITS-1:0] gnt_voq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid_q <= 1'b0;
    end else begin
      gnt_valid_q <= gnt_valid;
    end
    gnt_voq_q <= gnt_voq;
  end

  // GRANT CHECK
  logic accept;

  assign accept = gnt_valid_q && (32'(gnt_voq_q) < NUM_VOQ ? requested[gnt_voq_q] : 1'b0);
  assign grant_valid = accept;
  assign grant_voq = gnt_voq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_grant_drop <= 1'b0;
    end else begin
      event_grant_drop <= gnt_valid_q && !accept;
    end
  end

  // GRANT FIFO
  // A grant skips the FIFO when nothing waits ahead of it and the engine can
  // start, which gives five cycles from grant to first beat.
  logic                fifo_empty;
  logic [VOQ_BITS-1:0] fifo_voq;
  logic                engine_free;
  logic                start;
  logic [VOQ_BITS-1:0] start_voq;

  assign engine_free = !read_valid || read_beat == 2'd3;
  assign start = engine_free && (!fifo_empty || accept);
  assign start_voq = fifo_empty ? gnt_voq_q : fifo_voq;

  beira_voq_grant_fifo u_grant_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (accept && !(fifo_empty && engine_free)),
    .push_voq (gnt_voq_q),
    .pop      (engine_free && !fifo_empty),
    .empty    (fifo_empty),
    .head_voq (fifo_voq)
  );

  // ENGINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_beat <= 2'd0;
      read_bank <= 4'd0;
    end else if (start) begin
      read_valid <= 1'b1;
      read_beat <= 2'd0;
      read_bank <= 4'b0001;
    end else if (read_valid && read_beat != 2'd3) begin
      read_beat <= read_beat + 2'd1;
      read_bank <= {read_bank[2:0], 1'b0};
    end else begin
      read_valid <= 1'b0;
      read_bank <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_cell <= 32'(start_voq) < NUM_VOQ ? head[start_voq] : '0;
      read_voq <= start_voq;
    end
  end

  // HEAD ADVANCE
  // The link macro answers in the cycle after beat 0 is read, and the head
  // moves one cycle later. That is still ahead of the next lookup of the
  // same queue, which comes with beat 3.
  logic                link_pending;
  logic [VOQ_BITS-1:0] link_voq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_pending <= 1'b0;
      advance_valid <= 1'b0;
    end else begin
      link_pending <= read_valid && read_beat == 2'd0;
      advance_valid <= link_pending;
    end
    link_voq <= read_voq;
    advance_voq <= link_voq;
    advance_cell <= link_next;
  end

  // RELEASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= read_valid && read_beat == 2'd3;
    end
    free_cell <= read_cell;
  end

endmodule
