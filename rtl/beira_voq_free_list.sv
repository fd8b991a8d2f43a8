// Free-cell bitmap with a find-first allocator behind a two-entry prefetch.
module beira_voq_free_list
  import beira_voq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // ALLOCATION
  output logic                 alloc_valid,
  output logic [CELL_BITS-1:0] alloc_cell,
  input  logic                 alloc_take,

  // RELEASE
  input  logic                 free_valid,
  input  logic [CELL_BITS-1:0] free_cell,

  // STATUS
  output logic [CELL_BITS:0]   free_cells     // bitmap and prefetch together
);

  localparam int GROUPS = 16;
  localparam int GROUP_BITS = NUM_CELLS / GROUPS;

  logic [NUM_CELLS-1:0] free_map;             // free and not yet prefetched
  logic                 spare_valid;          // second prefetch entry
  logic [CELL_BITS-1:0] spare_cell;

  function automatic logic [3:0] first_set(input logic [15:0] bits);
    first_set = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        first_set = 4'(i);
      end
    end
  endfunction

  // FIND FIRST
  // Two levels of sixteen keep the search to about a dozen gates.
  logic [GROUPS-1:0]     group_any;
  logic [3:0]            found_group;
  logic [GROUP_BITS-1:0] group_bits;
  logic [3:0]            found_offset;
  logic                  found_valid;
  logic [CELL_BITS-1:0]  found_cell;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_any[g] = |free_map[g*GROUP_BITS +: GROUP_BITS];
  end

  assign found_group = first_set(group_any);
  assign group_bits = free_map[found_group*GROUP_BITS +: GROUP_BITS];
  assign found_offset = first_set(group_bits);
  assign found_valid = |group_any;
  assign found_cell = {found_group, found_offset};

  // PREFETCH
  // A found cell is moved out of the bitmap only while the spare entry is
  // empty, so alloc_take steers the entries but never reaches the bitmap.
  logic fill;
  logic fill_front;

  assign fill = found_valid && !spare_valid;
  assign fill_front = alloc_take || !alloc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (fill && fill_front) begin
        alloc_valid <= 1'b1;
      end else if (alloc_take) begin
        alloc_valid <= spare_valid;
      end
      spare_valid <= fill ? !fill_front : spare_valid && !alloc_take;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_take && spare_valid) begin
      alloc_cell <= spare_cell;
    end else if (fill && fill_front) begin
      alloc_cell <= found_cell;
    end
    if (fill) begin
      spare_cell <= found_cell;
    end
  end

  // BITMAP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      for (int i = 0; i < NUM_CELLS; i++) begin
        if (free_valid && free_cell == CELL_BITS'(i)) begin
          free_map[i] <= 1'b1;
        end else if (fill && found_cell == CELL_BITS'(i)) begin
          free_map[i] <= 1'b0;
        end
      end
    end
  end

  // FREE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells <= (CELL_BITS + 1)'(NUM_CELLS);
    end else begin
      free_cells <= free_cells + (CELL_BITS + 1)'(free_valid) - (CELL_BITS + 1)'(alloc_take);
    end
  end

endmodule
