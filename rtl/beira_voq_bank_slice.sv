// One cell bank with its write FIFO, read-wins arbiter and read register.
module beira_voq_bank_slice
  import beira_voq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // WRITE SIDE
  input  logic                 write_valid,
  input  logic [CELL_BITS-1:0] write_cell,
  input  logic [BEAT_BITS-1:0] write_data,
  output logic [1:0]           write_count,   // beats waiting in the FIFO
  output logic                 write_done,    // head beat goes to the macros

  // READ SIDE
  input  logic                 read_valid,
  input  logic [CELL_BITS-1:0] read_cell,
  input  logic [BEAT_BITS-1:0] merge_in,      // read register of the bank to the west
  output logic [BEAT_BITS-1:0] merge_out
);

  localparam int HALF_BITS = BEAT_BITS / 2;

  // WRITE FIFO
  logic [CELL_BITS-1:0] head_cell;
  logic [BEAT_BITS-1:0] head_data;

  beira_voq_write_fifo #(
    .DATA_BITS (CELL_BITS + BEAT_BITS),
    .DEPTH     (3)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (write_valid),
    .push_data ({write_cell, write_data}),
    .pop       (write_done),
    .head_data ({head_cell, head_data}),
    .count     (write_count)
  );

  // ARBITER
  logic                 ram_enable;
  logic                 ram_write;
  logic [CELL_BITS-1:0] ram_address;
  logic [BEAT_BITS-1:0] ram_read_data;

  assign write_done = write_count != 2'd0 && !read_valid;
  assign ram_enable = read_valid || write_count != 2'd0;
  assign ram_write = !read_valid;
  assign ram_address = read_valid ? read_cell : head_cell;

  // MACRO PAIR
  beira_voq_sram_256x256 u_ram0 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (head_data[HALF_BITS-1:0]),
    .read_data  (ram_read_data[HALF_BITS-1:0])
  );

  beira_voq_sram_256x256 u_ram1 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (head_data[BEAT_BITS-1:HALF_BITS]),
    .read_data  (ram_read_data[BEAT_BITS-1:HALF_BITS])
  );

  // READ REGISTER
  // The gate stays open for the cycle after the beat and loads zero then, so
  // the register is zero unless it carries a beat and the egress merge is an OR.
  logic                 read_data_cycle;   // macro output holds the beat
  logic                 read_hold_cycle;   // read register holds the beat
  logic                 read_clock;
  logic [BEAT_BITS-1:0] read_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_cycle <= 1'b0;
      read_hold_cycle <= 1'b0;
    end else begin
      read_data_cycle <= read_valid;
      read_hold_cycle <= read_data_cycle;
    end
  end

  beira_voq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_data_cycle || read_hold_cycle || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_register <= (rst_n && read_data_cycle) ? ram_read_data : '0;
  end

  // ROW MERGE
  assign merge_out = read_register | merge_in;

endmodule
