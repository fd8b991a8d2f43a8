`timescale 1ns/1ps

module beira_voq_scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  // INPUTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic         in_valid = 1'b0;
  logic [511:0] in_data = '0;
  logic         in_sop = 1'b0;
  logic         in_eop = 1'b0;
  logic [5:0]   in_empty = '0;
  logic [5:0]   in_voq = '0;
  logic         req_ready = 1'b0;
  logic         gnt_valid = 1'b0;
  logic [5:0]   gnt_voq = '0;
  logic         s_axi_aresetn = 1'b1;
  logic         s_axi_awvalid = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic         s_axi_wvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bready = 1'b0;
  logic         s_axi_arvalid = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic         s_axi_rready = 1'b0;

  `include "beira_voq_dut.svh"

  // CLOCK
  initial begin
    forever begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end
  end

  // STREAM
  // The flush of zeros comes first, then the flush of ones, then the random bits.
  // Entry k is the value at scan_in that rising edge k samples.
  typedef enum int {ZEROS, ONES, RANDOM} phase_t;

  int           longest;
  int           shortest;
  int           phase_edges [3];
  int           total_edges;
  logic [15:0]  stream [];
  phase_t       stream_phase [];
  logic [31:0]  state [SCAN_CHAINS];
  int           seed;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // CHECK
  int           compares [SCAN_CHAINS][3];
  int           mismatches [SCAN_CHAINS];
  int           unknowns [SCAN_CHAINS];
  int           reports;

  task automatic check_outputs(input int edge_index);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int   source;
      logic expected;
      source = edge_index - SCAN_LENGTH[chain] + 1;
      if (source < 0) begin
        continue;
      end
      expected = stream[source][chain] ^ (SCAN_INVERT[chain] != 0);
      compares[chain][stream_phase[source]]++;
      if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
        unknowns[chain]++;
      end else if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
      end else begin
        continue;
      end
      if (reports < 20) begin
        reports++;
        $display("scan_out[%0d] is %b after edge %0d, expected %b (bit %0d of the %s stream)",
                 chain, scan_out[chain], edge_index, expected, source, stream_phase[source].name());
      end
    end
  endtask

  // RUN
  initial begin
    int failed_chains;
    int total_mismatches;
    int total_unknowns;
    int total_compares;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    shortest = SCAN_LENGTH[0];
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      longest = SCAN_LENGTH[chain] > longest ? SCAN_LENGTH[chain] : longest;
      shortest = SCAN_LENGTH[chain] < shortest ? SCAN_LENGTH[chain] : shortest;
      state[chain] = 32'h9e37_79b9 * (chain + 1) + seed;
    end
    phase_edges[ZEROS] = longest + 16;
    phase_edges[ONES] = longest + 16;
    phase_edges[RANDOM] = 2 * longest + 64;
    total_edges = phase_edges[ZEROS] + phase_edges[ONES] + phase_edges[RANDOM];

    stream = new[total_edges];
    stream_phase = new[total_edges];
    for (int index = 0; index < total_edges; index++) begin
      if (index < phase_edges[ZEROS]) begin
        stream_phase[index] = ZEROS;
        stream[index] = '0;
      end else if (index < phase_edges[ZEROS] + phase_edges[ONES]) begin
        stream_phase[index] = ONES;
        stream[index] = '1;
      end else begin
        stream_phase[index] = RANDOM;
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
          state[chain] = xorshift(state[chain]);
          stream[index][chain] = state[chain][16];
        end
      end
    end

    // SHIFT
    // Inputs change and outputs are read on the falling edge, half a period away
    // from the rising edge at which every flop shifts.
    scan_in = stream[0];
    for (int edge_index = 0; edge_index < total_edges; edge_index++) begin
      @(posedge clk);
      @(negedge clk);
      check_outputs(edge_index);
      scan_in = edge_index + 1 < total_edges ? stream[edge_index + 1] : '0;
    end

    // VERDICT
    failed_chains = 0;
    total_mismatches = 0;
    total_unknowns = 0;
    total_compares = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      bit covered;
      covered = compares[chain][ZEROS] > 0 && compares[chain][ONES] > 0 && compares[chain][RANDOM] > SCAN_LENGTH[chain];
      $display("chain %2d: %4d flops, %s, compared %0d zeros, %0d ones, %0d random, %0d mismatches, %0d unknown",
               chain, SCAN_LENGTH[chain], SCAN_INVERT[chain] ? "inverting" : "not inverting",
               compares[chain][ZEROS], compares[chain][ONES], compares[chain][RANDOM],
               mismatches[chain], unknowns[chain]);
      if (mismatches[chain] || unknowns[chain] || !covered) begin
        failed_chains++;
      end
      total_mismatches += mismatches[chain];
      total_unknowns += unknowns[chain];
      total_compares += compares[chain][ZEROS] + compares[chain][ONES] + compares[chain][RANDOM];
    end
    if (failed_chains) begin
      $display("scan shift FAIL: %0d of %0d chains failed, %0d mismatches, %0d unknown in %0d compares",
               failed_chains, SCAN_CHAINS, total_mismatches, total_unknowns, total_compares);
      $fatal(1, "scan shift failed");
    end
    $display("scan shift PASS: %0d chains of %0d to %0d flops, %0d edges at %0.1f ns, %0d compares, no mismatch or unknown",
             SCAN_CHAINS, shortest, longest, total_edges, PERIOD_NS, total_compares);
    $finish;
  end

endmodule
