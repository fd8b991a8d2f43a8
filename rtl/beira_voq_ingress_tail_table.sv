// Tail table: packing state and open cell of each queue.
module beira_voq_ingress_tail_table
  import beira_voq_pkg::*;
#(
  parameter int NUM_VOQ = 64,
  parameter int STATE_BITS = 49,
  parameter int RESET_BITS = 13              // low state bits that reset to zero
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // STATE, READ IN I1 AND WRITTEN AS AN OPERATION LEAVES I2
  input  logic [NUM_VOQ-1:0]    state_read_select, // one bit per queue
  output logic [STATE_BITS-1:0] state_read,
  input  logic                  state_write,
  input  logic [VOQ_BITS-1:0]   state_write_voq,
  input  logic [STATE_BITS-1:0] state_write_data,

  // OPEN CELL, READ IN I2 AND WRITTEN AS AN ALLOCATION LEAVES I3
  input  logic [VOQ_BITS-1:0]   cell_read_voq,
  output logic [CELL_BITS-1:0]  cell_read,
  input  logic                  cell_write,
  input  logic [VOQ_BITS-1:0]   cell_write_voq,
  input  logic [CELL_BITS-1:0]  cell_write_data,

  // QUEUES WITH BYTES IN THE OPEN CELL OR RESIDUE
  output logic [NUM_VOQ-1:0]    has_data
);

  // The fill offset and beat index sit in state bits 7 to 0.
  localparam int FILL_BITS = 8;

  logic [STATE_BITS-1:0] state [NUM_VOQ];
  logic [CELL_BITS-1:0]  open_cell [NUM_VOQ];
  logic [STATE_BITS-1:0] state_next;

  // RESET
  // The reset opens every entry's clock gate and clears the control bits. The
  // end-slot bytes keep their values, since their valid bits are cleared.
  assign state_next = rst_n ? state_write_data : {state_write_data[STATE_BITS-1:RESET_BITS], RESET_BITS'(0)};

  // ENTRIES
  for (genvar q = 0; q < NUM_VOQ; q++) begin : g_entry
    logic                  state_clock;
    logic [STATE_BITS-1:0] state_register;
    logic                  cell_clock;
    logic [CELL_BITS-1:0]  cell_register;

    beira_voq_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (!rst_n || (state_write && state_write_voq == VOQ_BITS'(q))),
      .test_enable (scan_en),
      .clk_gated   (state_clock)
    );

    always_ff @(posedge state_clock) begin
      state_register <= state_next;
    end

    beira_voq_clock_gate u_cell_gate (
      .clk         (clk),
      .enable      (cell_write && cell_write_voq == VOQ_BITS'(q)),
      .test_enable (scan_en),
      .clk_gated   (cell_clock)
    );

    always_ff @(posedge cell_clock) begin
      cell_register <= cell_write_data;
    end

    assign state[q] = state_register;
    assign open_cell[q] = cell_register;
    assign has_data[q] = |state_register[FILL_BITS-1:0];
  end

  // READ PORTS
  // The state port is an AND-OR with a one-hot select, which keeps the select
  // fan-out to one entry's width.
  always_comb begin
    state_read = '0;
    for (int q = 0; q < NUM_VOQ; q++) begin
      state_read = state_read | ({STATE_BITS{state_read_select[q]}} & state[q]);
    end
  end

  // A queue number past the last queue reads zero, never an unknown.
  assign cell_read = 32'(cell_read_voq) < NUM_VOQ ? open_cell[cell_read_voq] : '0;

endmodule
