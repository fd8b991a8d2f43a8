// Commits ended cells in order once their beats, descriptor and link are written.
module beira_voq_commit_tracker
  import beira_voq_pkg::*;
#(
  localparam int WRITE_QUEUES = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // ENDED CELLS
  input  logic                         end_valid,
  input  logic [VOQ_BITS-1:0]          end_voq,

  // WRITE QUEUES
  // Index 0 to 3 are the bank FIFOs, 4 the descriptor and 5 the link buffer.
  input  logic [WRITE_QUEUES-1:0]      write_done,     // head entry written this cycle
  input  logic [WRITE_QUEUES-1:0][1:0] write_next,     // entries after this cycle

  // COMMIT
  output logic                         room,           // another end fits in the next cycle
  output logic                         commit_valid,
  output logic [VOQ_BITS-1:0]          commit_voq
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // An ended cell waits until every write that was queued ahead of it, or
  // with it, has landed. Banks drain independently, so each pending cell
  // keeps its own count per queue rather than waiting for empty FIFOs.
  logic [POINTER_BITS-1:0]                 write_pointer;
  logic [POINTER_BITS-1:0]                 read_pointer;
  logic [POINTER_BITS:0]                   pending;
  logic [DEPTH-1:0][VOQ_BITS-1:0]          pending_voq;
  logic [DEPTH-1:0][WRITE_QUEUES-1:0][1:0] ahead;
  logic                                    head_clear;
  logic [POINTER_BITS:0]                   pending_next;

  assign head_clear = pending != '0 && ahead[read_pointer] == '0;
  assign pending_next = pending + (POINTER_BITS + 1)'(end_valid) - (POINTER_BITS + 1)'(head_clear);
  assign room = pending_next < (POINTER_BITS + 1)'(DEPTH);

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      pending <= '0;
      commit_valid <= 1'b0;
    end else begin
      if (end_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (head_clear) begin
        read_pointer <= read_pointer + 1'b1;
      end
      pending <= pending_next;
      commit_valid <= head_clear;
    end
  end

  always_ff @(posedge clk) begin
    commit_voq <= pending_voq[read_pointer];
  end

  // WAIT COUNTS
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (end_valid && write_pointer == POINTER_BITS'(e)) begin
        pending_voq[e] <= end_voq;
        ahead[e] <= write_next;
      end else begin
        for (int w = 0; w < WRITE_QUEUES; w++) begin
          if (write_done[w] && ahead[e][w] != 2'd0) begin
            ahead[e][w] <= ahead[e][w] - 2'd1;
          end
        end
      end
    end
  end

endmodule
