// Shared sizes and field layouts of the VOQ ingress packer.
package beira_voq_pkg;

  // SIZES
  localparam int VOQ_BITS = 6;
  localparam int CELL_BITS = 8;
  localparam int NUM_CELLS = 256;
  localparam int BEAT_BYTES = 64;
  localparam int BEAT_BITS = 512;
  localparam int BEATS_PER_CELL = 4;
  localparam int DESC_BITS = 64;
  localparam int REQ_BITS = 16;

  // CREDIT WINDOW
  // Cells requested and not yet read out, over all queues. The grant FIFO has
  // this many entries, so a grant that was requested always finds room.
  localparam int CREDIT_WINDOW = 16;
  localparam int WINDOW_BITS = 5;

  // COUNTERS AND AGES
  localparam int COUNT_BITS = 16;
  localparam int AGE_BITS = 16;

endpackage
