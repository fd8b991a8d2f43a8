// Link memory with a two-entry write buffer behind the dequeue read.
module beira_voq_link_store
  import beira_voq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // WRITE SIDE
  input  logic                 write_valid,
  input  logic [CELL_BITS-1:0] write_cell,
  input  logic [CELL_BITS-1:0] write_next,
  output logic [1:0]           write_count,   // links waiting in the buffer
  output logic                 write_done,    // head link goes to the macro

  // READ SIDE
  input  logic                 read_valid,
  input  logic [CELL_BITS-1:0] read_cell,
  output logic [CELL_BITS-1:0] read_next      // valid in the cycle after read_valid
);

  localparam int WORD_BITS = 32;

  // WRITE BUFFER
  logic [CELL_BITS-1:0] head_cell;
  logic [CELL_BITS-1:0] head_next;

  beira_voq_write_fifo #(
    .DATA_BITS (2 * CELL_BITS),
    .DEPTH     (2)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (write_valid),
    .push_data ({write_cell, write_next}),
    .pop       (write_done),
    .head_data ({head_cell, head_next}),
    .count     (write_count)
  );

  // ARBITER
  assign write_done = write_count != 2'd0 && !read_valid;

  // MACRO
  // The next cell sits in the low byte and the upper bits are written as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  beira_voq_sram_256x32 u_ram (
    .clk        (clk),
    .enable     (read_valid || write_count != 2'd0),
    .write      (!read_valid),
    .address    (read_valid ? read_cell : head_cell),
    .write_data ({{(WORD_BITS - CELL_BITS){1'b0}}, head_next}),
    .read_data  (read_word)
  );

  assign read_next = read_word[CELL_BITS-1:0];

endmodule
