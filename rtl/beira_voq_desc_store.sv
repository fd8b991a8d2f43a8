// Descriptor memory with a two-entry write buffer behind the dequeue read.
module beira_voq_desc_store
  import beira_voq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // WRITE SIDE
  input  logic                 write_valid,
  input  logic [CELL_BITS-1:0] write_cell,
  input  logic [DESC_BITS-1:0] write_desc,
  output logic [1:0]           write_count,   // descriptors waiting in the buffer
  output logic                 write_done,    // head descriptor goes to the macro

  // READ SIDE
  input  logic                 read_valid,
  input  logic [CELL_BITS-1:0] read_cell,
  output logic [DESC_BITS-1:0] read_desc      // valid in the cycle after read_valid
);

  // WRITE BUFFER
  logic [CELL_BITS-1:0] head_cell;
  logic [DESC_BITS-1:0] head_desc;

  beira_voq_write_fifo #(
    .DATA_BITS (CELL_BITS + DESC_BITS),
    .DEPTH     (2)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (write_valid),
    .push_data ({write_cell, write_desc}),
    .pop       (write_done),
    .head_data ({head_cell, head_desc}),
    .count     (write_count)
  );

  // ARBITER
  assign write_done = write_count != 2'd0 && !read_valid;

  // MACRO
  beira_voq_sram_256x64 u_ram (
    .clk        (clk),
    .enable     (read_valid || write_count != 2'd0),
    .write      (!read_valid),
    .address    (read_valid ? read_cell : head_cell),
    .write_data (head_desc),
    .read_data  (read_desc)
  );

endmodule
