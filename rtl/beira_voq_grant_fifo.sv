// Accepted grants waiting for the dequeue engine, as deep as the credit window.
module beira_voq_grant_fifo
  import beira_voq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                push,
  input  logic [VOQ_BITS-1:0] push_voq,
  input  logic                pop,
  output logic                empty,
  output logic [VOQ_BITS-1:0] head_voq
);

  localparam int POINTER_BITS = $clog2(CREDIT_WINDOW);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [VOQ_BITS-1:0]     entry [CREDIT_WINDOW];

  // POINTERS
  // The window bounds the accepted grants, so a push never meets a full FIFO.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_voq;
    end
  end

  assign empty = count == '0;
  assign head_voq = entry[read_pointer];

endmodule
