// Simulation model of the fakeram_256x64 macro.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // As in the kit's own model, every enabled cycle reads the addressed word,
  // a write cycle included, which then returns the old word. Read data holds
  // while disabled. The design may use it only in the cycle after a read.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
