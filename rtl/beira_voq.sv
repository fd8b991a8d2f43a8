// VOQ ingress packer: packs packets into 256-byte cells per queue and sends granted cells.
module beira_voq
  import beira_voq_pkg::*;
#(
  parameter int NUM_VOQ = 48
) (
  // CLOCK, RESET AND TEST
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out,

  // INGRESS
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [BEAT_BITS-1:0]  in_data,
  input  logic                  in_sop,
  input  logic                  in_eop,
  input  logic [5:0]            in_empty,
  input  logic [VOQ_BITS-1:0]   in_voq,

  // EGRESS
  output logic                  eg_valid,
  output logic                  eg_first,
  output logic                  eg_last,
  output logic [VOQ_BITS-1:0]   eg_voq,
  output logic [DESC_BITS-1:0]  eg_desc,
  output logic [BEAT_BITS-1:0]  eg_data,

  // CREDIT REQUEST AND GRANT
  output logic                  req_valid,
  input  logic                  req_ready,
  output logic [REQ_BITS-1:0]   req_data,
  input  logic                  gnt_valid,
  input  logic [VOQ_BITS-1:0]   gnt_voq,

  // AXI4-LITE
  output logic                  s_axi_aclk,
  input  logic                  s_axi_aresetn,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [11:0]           s_axi_awaddr,
  input  logic [2:0]            s_axi_awprot,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  input  logic [11:0]           s_axi_araddr,
  input  logic [2:0]            s_axi_arprot,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp
);

  // CLOCKS AND RESETS
  logic clk_axi;
  logic core_rst_n;
  logic axi_rst_n;

  beira_voq_clock_div u_clock_div (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .clk_axi     (clk_axi),
    .clk_forward (s_axi_aclk)
  );

  beira_voq_reset_sync u_reset_core (
    .clk         (clk),
    .rst_pin_n   (rst_n),
    .rst_sync_n  (core_rst_n)
  );

  beira_voq_reset_sync u_reset_axi (
    .clk         (clk_axi),
    .rst_pin_n   (s_axi_aresetn),
    .rst_sync_n  (axi_rst_n)
  );

  // The store and the counters leave and enter reset one edge after the
  // synchronizer, with the ingress logic, so that in_ready alone is cleared at
  // the synchronizer's own edge.
  logic core_logic_rst_n;

  always_ff @(posedge clk) begin
    core_logic_rst_n <= core_rst_n;
  end

  // Scan chains are stitched in the layout; the RTL ties the outputs low.
  assign scan_out = '0;

  // CONFIGURATION AND STATUS
  logic [AGE_BITS-1:0]    close_age;
  logic [WINDOW_BITS-1:0] req_threshold;
  logic [AGE_BITS-1:0]    req_age;
  logic                   event_bad_voq;
  logic                   event_short;
  logic                   event_truncated;
  logic                   event_stray;
  logic                   event_grant_drop;
  logic [CELL_BITS:0]     free_cells;
  logic [COUNT_BITS-1:0]  count_bad_voq;
  logic [COUNT_BITS-1:0]  count_short;
  logic [COUNT_BITS-1:0]  count_truncated;
  logic [COUNT_BITS-1:0]  count_stray;
  logic [COUNT_BITS-1:0]  count_grant_drop;

  beira_voq_axi_regs #(
    .NUM_VOQ          (NUM_VOQ)
  ) u_axi_regs (
    .clk_axi          (clk_axi),
    .rst_n            (axi_rst_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .close_age        (close_age),
    .req_threshold    (req_threshold),
    .req_age          (req_age),
    .count_bad_voq    (count_bad_voq),
    .count_short      (count_short),
    .count_truncated  (count_truncated),
    .count_stray      (count_stray),
    .count_grant_drop (count_grant_drop),
    .free_cells       (free_cells)
  );

  beira_voq_counters u_counters (
    .clk              (clk),
    .rst_n            (core_logic_rst_n),
    .event_bad_voq    (event_bad_voq),
    .event_short      (event_short),
    .event_truncated  (event_truncated),
    .event_stray      (event_stray),
    .event_grant_drop (event_grant_drop),
    .count_bad_voq    (count_bad_voq),
    .count_short      (count_short),
    .count_truncated  (count_truncated),
    .count_stray      (count_stray),
    .count_grant_drop (count_grant_drop)
  );

  // INGRESS TO STORE
  logic                  alloc_valid;
  logic [CELL_BITS-1:0]  alloc_cell;
  logic                  alloc_take;
  logic                  beat_valid;
  logic [CELL_BITS-1:0]  beat_cell;
  logic [1:0]            beat_index;
  logic [BEAT_BITS-1:0]  beat_data;
  logic                  end_valid;
  logic [VOQ_BITS-1:0]   end_voq;
  logic [CELL_BITS-1:0]  end_cell;
  logic [CELL_BITS-1:0]  end_next;
  logic [DESC_BITS-1:0]  end_desc;
  logic                  open_valid;
  logic [VOQ_BITS-1:0]   open_voq;
  logic [CELL_BITS-1:0]  open_cell;
  logic                  store_ready;

  beira_voq_ingress #(
    .NUM_VOQ         (NUM_VOQ)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_sop          (in_sop),
    .in_eop          (in_eop),
    .in_empty        (in_empty),
    .in_voq          (in_voq),
    .close_age       (close_age),
    .event_bad_voq   (event_bad_voq),
    .event_short     (event_short),
    .event_truncated (event_truncated),
    .event_stray     (event_stray),
    .alloc_valid     (alloc_valid),
    .alloc_cell      (alloc_cell),
    .alloc_take      (alloc_take),
    .beat_valid      (beat_valid),
    .beat_cell       (beat_cell),
    .beat_index      (beat_index),
    .beat_data       (beat_data),
    .end_valid       (end_valid),
    .end_voq         (end_voq),
    .end_cell        (end_cell),
    .end_next        (end_next),
    .end_desc        (end_desc),
    .open_valid      (open_valid),
    .open_voq        (open_voq),
    .open_cell       (open_cell),
    .store_ready     (store_ready)
  );

  // CELL STORE, CREDIT AND DEQUEUE
  beira_voq_store #(
    .NUM_VOQ          (NUM_VOQ)
  ) u_store (
    .clk              (clk),
    .rst_n            (core_logic_rst_n),
    .scan_en          (scan_en),
    .alloc_valid      (alloc_valid),
    .alloc_cell       (alloc_cell),
    .alloc_take       (alloc_take),
    .beat_valid       (beat_valid),
    .beat_cell        (beat_cell),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .end_valid        (end_valid),
    .end_voq          (end_voq),
    .end_cell         (end_cell),
    .end_next         (end_next),
    .end_desc         (end_desc),
    .open_valid       (open_valid),
    .open_voq         (open_voq),
    .open_cell        (open_cell),
    .store_ready      (store_ready),
    .req_threshold    (req_threshold),
    .req_age          (req_age),
    .event_grant_drop (event_grant_drop),
    .free_cells       (free_cells),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
    .gnt_valid        (gnt_valid),
    .gnt_voq          (gnt_voq),
    .eg_valid         (eg_valid),
    .eg_first         (eg_first),
    .eg_last          (eg_last),
    .eg_voq           (eg_voq),
    .eg_desc          (eg_desc),
    .eg_data          (eg_data)
  );

endmodule
