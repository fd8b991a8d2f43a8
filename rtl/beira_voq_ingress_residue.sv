// Residue store with its deferred write slot.
module beira_voq_ingress_residue
  import beira_voq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // READ, AS A FIRST BEAT OR CLOSE LEAVES I1
  input  logic                 read_valid,
  input  logic [VOQ_BITS-1:0]  read_voq,
  output logic [BEAT_BITS-1:0] read_data,     // valid in the cycle after read_valid

  // WRITE, AS A LAST BEAT LEAVES I3
  input  logic                 write_valid,
  input  logic [VOQ_BITS-1:0]  write_voq,
  input  logic [BEAT_BITS-1:0] write_data,

  // DEFERRED WRITE SLOT
  output logic                 slot_valid,
  output logic [VOQ_BITS-1:0]  slot_voq,
  output logic [BEAT_BITS-1:0] slot_data
);

  localparam int HALF_BITS = BEAT_BITS / 2;

  // PORT SCHEDULE
  // A read wins the port and a write that meets it waits in the slot. Reads
  // come only from first beats and closes and writes only from last beats, so
  // the slot drains before the next last beat reaches I3.
  logic                 ram_enable;
  logic                 ram_write;
  logic [VOQ_BITS-1:0]  ram_address;
  logic [BEAT_BITS-1:0] ram_write_data;
  logic                 slot_load;

  assign ram_enable = read_valid || slot_valid || write_valid;
  assign ram_write = !read_valid;
  assign ram_address = read_valid ? read_voq : (slot_valid ? slot_voq : write_voq);
  assign ram_write_data = slot_valid ? slot_data : write_data;
  assign slot_load = write_valid && (read_valid || slot_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (slot_load) begin
      slot_valid <= 1'b1;
    end else if (!read_valid) begin
      slot_valid <= 1'b0;
    end
  end

  // SLOT DATA
  logic slot_clock;

  beira_voq_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .clk_gated   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_voq <= write_voq;
    slot_data <= write_data;
  end

  // MACROS
  beira_voq_sram_64x256 u_sram_low (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[HALF_BITS-1:0]),
    .read_data  (read_data[HALF_BITS-1:0])
  );

  beira_voq_sram_64x256 u_sram_high (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[BEAT_BITS-1:HALF_BITS]),
    .read_data  (read_data[BEAT_BITS-1:HALF_BITS])
  );

endmodule
