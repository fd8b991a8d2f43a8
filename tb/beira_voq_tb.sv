`timescale 1ns/1ps

module beira_voq_tb;
  import beira_voq_tb_pkg::*;
  import beira_voq_ref_pkg::*;

  // CORE INPUTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         rst_n_drive;      // the sequencer's request, applied by the engine
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic         in_valid;
  logic [511:0] in_data;
  logic         in_sop;
  logic         in_eop;
  logic [5:0]   in_empty;
  logic [5:0]   in_voq;
  logic         req_ready;
  logic         gnt_valid;
  logic [5:0]   gnt_voq;

  // AXI INPUTS
  wire          s_axi_aresetn;
  wire          s_axi_awvalid;
  wire  [11:0]  s_axi_awaddr;
  wire  [2:0]   s_axi_awprot;
  wire          s_axi_wvalid;
  wire  [31:0]  s_axi_wdata;
  wire  [3:0]   s_axi_wstrb;
  wire          s_axi_bready;
  wire          s_axi_arvalid;
  wire  [11:0]  s_axi_araddr;
  wire  [2:0]   s_axi_arprot;
  wire          s_axi_rready;

  `include "beira_voq_dut.svh"

  beira_voq_axi_master axi (
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // MODES
  localparam int GRANT_HOLD      = 0;
  localparam int GRANT_FAST      = 1;
  localparam int GRANT_RANDOM    = 2;
  localparam int GRANT_SAME_EDGE = 3;
  localparam int GRANT_DELAYED   = 4;

  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_HOLD   = 3;
  localparam int READY_PAIRED = 4;

  // Edges allowed for the last byte to leave, on top of 2 x CLOSE_AGE + 16,
  // 2 x REQ_AGE + 16 and four edges a cell. It covers the commit pipeline,
  // one request a cycle over every queue and the grant latency.
  localparam int DRAIN_SLACK = 200;

  // RUN SETTINGS
  string            test_name;
  int               seed;
  real              period_ns;
  real              high_ns;
  real              low_ns;
  longint           watchdog_edges;
  beira_voq_random  rng;
  beira_voq_ref_model model;
  int               errors;
  int               num_voq;          // the DUT's NUM_VOQ, read from CONFIG
  longint           trace_from;
  longint           trace_to;

  // ENGINE STATE
  bit               engine_on;
  longint           edge_now;
  bit               core_judging;
  int               core_low;
  int               core_high;
  bit               core_reached;
  longint           core_release_edge;
  logic             aclk_last;
  bit               aclk_check_on;

  // source
  beat_t            beats[$];
  beat_t            src_cur;
  beat_t            src_next;
  bit               src_offering;
  bit               src_have_next;
  int               src_wait;
  bit               src_taken_last;
  bit               src_flush;
  bit               src_junk;
  bit               src_auto;
  int               auto_voq_low;
  int               auto_voq_high;
  int               auto_min_beats;
  int               auto_max_beats;
  int               auto_idle_percent;
  int               auto_gap_max;
  int               auto_pause_percent;
  int               auto_pause_max;
  longint           last_take_edge;
  longint           first_take_edge;
  int               beats_taken;

  // scheduler
  int               grant_mode;
  int               grant_percent;
  int               req_ready_mode;
  int               credits[VOQ_TAGS];
  int               grant_pointer;
  int               forced_grants[$];
  grant_t           grant_fifo[$];
  int               grant_delay;                // GRANT_DELAYED: edges from a request to its first grant
  longint           delayed_edges[$];           // GRANT_DELAYED: one entry a requested cell
  int               delayed_voqs[$];
  int               requested_total;
  int               started_at_request[$];
  int               started_total;
  int               granted_total;
  int               completed_total;
  int               expected_drops;
  int               requests_seen;
  int               same_edge_grants;
  int               idle_grants;
  longint           grant_edges[$];
  longint           last_request_edge[VOQ_TAGS];
  int               last_request_count[VOQ_TAGS];
  bit               last_request_aged[VOQ_TAGS];
  longint           left_behind_edge;   // last request that may have left committed cells unrequested
  bit               req_hold;
  logic [15:0]      req_hold_data;
  int               fair_queues[$];            // queues held ready for the round-robin check
  int               fair_requests[VOQ_TAGS];
  int               fair_waiting[VOQ_TAGS];    // committed cells not yet requested

  // egress
  bit               cell_active;
  int               cell_beat;
  int               cell_voq;
  logic [63:0]      cell_desc;
  logic [2047:0]    cell_bits;
  longint           prev_last_edge;
  int               cells_seen;
  int               stall_run;
  int               stall_run_max;
  int               egress_run;
  int               egress_run_max;

  // figures
  bit               fig_on;
  longint           fig_edges;
  longint           fig_valid_cycles;
  longint           fig_stall_cycles;
  longint           fig_taken;
  longint           fig_pending_cycles;
  longint           fig_egress_cycles;
  int               fig_latency_max;
  int               latency_max;

  // register model
  logic [31:0]      reg_close_age;
  logic [31:0]      reg_req_threshold;
  logic [31:0]      reg_req_age;

  // CLOCK
  initial begin
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The forwarded clock arrives a few deltas after clk rises, so clk is
  // already high when s_axi_aclk changes.
  always @(s_axi_aclk) begin
    if (aclk_check_on && clk !== 1'b1) report("s_axi_aclk changed while clk was low, not after a rising edge of clk");
  end

  // REPORTING
  function automatic void report(string text);
    errors++;
    if (errors <= 40) $display("ERROR edge %0d: %s", edge_now, text);
  endfunction

  function automatic int total_errors();
    return errors + model.errors + axi.errors;
  endfunction

  // RESET PHASES OF THE CORE
  // Edges are counted as in the specification: E0 is the first edge that
  // samples rst_n low, R0 the first that samples it high again.
  function automatic bit core_ports_cleared();
    if (rst_n !== 1'b1) return core_low >= 4;
    return core_reached && core_high <= 3;
  endfunction

  function automatic bit core_logic_cleared();
    if (rst_n !== 1'b1) return core_low >= 5;
    return core_reached && core_high <= 4;
  endfunction

  function automatic void core_clear();
    model.core_reset();
    foreach (credits[i]) credits[i] = 0;
    grant_fifo.delete();
    cell_active = 0;
    req_hold = 0;
    requested_total = 0;
    started_at_request.delete();
    started_total = 0;
    granted_total = 0;
    completed_total = 0;
    expected_drops = 0;
    prev_last_edge = 0;
  endfunction

  // SOURCE
  function automatic void add_beat(bit sop, bit eop, int empty, int voq, int gap);
    beat_t beat;
    beat.data = rng.beat();
    beat.gap = gap;
    beat.sop = sop;
    beat.eop = eop;
    beat.empty = empty;
    beat.voq = voq;
    beats.push_back(beat);
  endfunction

  // A packet of bytes (at least 65) with gaps[b] idle cycles before beat b.
  function automatic void add_packet_gaps(int voq, int bytes, int gaps[$]);
    int count;
    int empty;
    count = (bytes + BEAT_BYTES - 1) / BEAT_BYTES;
    empty = count * BEAT_BYTES - bytes;
    for (int b = 0; b < count; b++) begin
      add_beat(b == 0, b == count - 1, empty, voq, (b < gaps.size()) ? gaps[b] : 0);
    end
  endfunction

  function automatic void add_packet(int voq, int bytes, int gap);
    int gaps[$];
    gaps.push_back(gap);
    add_packet_gaps(voq, bytes, gaps);
  endfunction

  // Random sizes and gaps are drawn one statement at a time, so that the
  // stimulus does not depend on the order in which a simulator evaluates
  // arguments.
  function automatic void random_packet(int voq, int bytes_low, int bytes_high, int gap_low, int gap_high);
    int bytes;
    int gap;
    bytes = rng.range(bytes_low, bytes_high);
    gap = rng.range(gap_low, gap_high);
    add_packet(voq, bytes, gap);
  endfunction

  function automatic void random_beat(bit sop, bit eop, int voq, int gap_low, int gap_high);
    int empty;
    int gap;
    empty = rng.range(0, BEAT_BYTES - 1);
    gap = rng.range(gap_low, gap_high);
    add_beat(sop, eop, empty, voq, gap);
  endfunction

  function automatic void add_random_packet();
    int voq;
    int count;
    int gaps[$];
    voq = rng.range(auto_voq_low, auto_voq_high);
    count = rng.range(auto_min_beats, auto_max_beats);
    gaps.push_back(rng.chance(auto_idle_percent) ? rng.range(1, auto_gap_max) : 0);
    for (int b = 1; b < count; b++) gaps.push_back(rng.chance(auto_pause_percent) ? rng.range(1, auto_pause_max) : 0);
    add_packet_gaps(voq, count * BEAT_BYTES - rng.range(0, BEAT_BYTES - 1), gaps);
  endfunction

  function automatic bit source_empty();
    return beats.size() == 0 && !src_offering && !src_have_next;
  endfunction

  // ENGINE
  // Runs at time zero and at every falling edge of clk. It reads the
  // outputs that the next rising edge (edge_now) samples, drives the inputs
  // for that edge and feeds the transfers of that edge to the checks.
  always @(negedge clk) begin
    if (engine_on) engine_step();
  end

  function automatic void engine_step();
    bit     ready_seen;
    bit     eg_valid_seen;
    int     pending_before;
    bit     request_taken;
    int     request_voq;
    bit     clear_now;

    edge_now++;
    model.current_edge = edge_now;
    rst_n = rst_n_drive;
    ready_seen = (in_ready === 1'b1);
    eg_valid_seen = (eg_valid === 1'b1);
    pending_before = granted_total - completed_total;
    clear_now = 0;

    // core reset phase
    if (rst_n !== 1'b1) begin
      core_low++;
      core_high = 0;
      if (core_low == 4) begin
        core_reached = 1;
        clear_now = 1;
      end
    end else begin
      core_low = 0;
      core_high++;
      if (core_high > 4) core_reached = 0;
    end

    // clock check
    if (aclk_check_on && s_axi_aclk === aclk_last) report("s_axi_aclk did not toggle in this clk cycle");
    if (edge_now == 200 && axi.resets_done == 0) report("the AXI reset never reached E3: s_axi_aclk does not run");
    aclk_last = s_axi_aclk;

    // output checks
    if (core_judging) begin
      if ($isunknown({in_ready, eg_valid, req_valid, eg_first, eg_last})) report("a core valid or ready output is unknown");
      if (core_ports_cleared() && ready_seen) report("in_ready high during the core reset (E3 to R2)");
      if (core_logic_cleared() && eg_valid_seen) report("eg_valid high during the core reset (E4 to R3)");
      if (core_logic_cleared() && req_valid === 1'b1) report("req_valid high during the core reset (E4 to R3)");
      if (!eg_valid_seen && (eg_first !== 1'b0 || eg_last !== 1'b0 || eg_voq !== 0 || eg_desc !== 0 || eg_data !== 0)) begin
        report("egress outputs not zero while eg_valid is low");
      end
      if (req_valid !== 1'b1 && req_data !== 0) report($sformatf("req_data %04h while req_valid is low", req_data));
      if (req_hold && !core_logic_cleared() && (req_valid !== 1'b1 || req_data !== req_hold_data)) begin
        if (rst_n !== 1'b1) begin
          report($sformatf("request %04h withdrawn at E%0d of the core reset; the credit logic is cleared at E3", req_hold_data, core_low - 1));
        end else begin
          report($sformatf("request %04h withdrawn or changed before req_ready", req_hold_data));
        end
      end
    end

    // egress
    // Nothing is judged before the first core reset has acted.
    if (!core_judging) begin
      eg_valid_seen = 0;
    end
    if (eg_valid_seen && !core_logic_cleared()) begin
      egress_beat();
    end else if (cell_active) begin
      if (rst_n !== 1'b1 && core_low <= 4) begin
        report($sformatf("cell of queue %0d cut after beat %0d, eg_valid low at E%0d of the core reset; the egress is cleared at E3",
                         cell_voq, cell_beat, core_low - 1));
      end else begin
        report($sformatf("cell of queue %0d stopped after beat %0d", cell_voq, cell_beat));
      end
      cell_active = 0;
    end

    // credit request
    case (req_ready_mode)
      READY_TOGGLE: req_ready = !req_ready;
      READY_RANDOM: req_ready = rng.chance(50);
      default:      req_ready = 1'b1;
    endcase
    request_taken = (req_valid === 1'b1) && req_ready && !core_logic_cleared() && core_judging;
    request_voq = -1;
    if (request_taken) request_voq = take_request();
    req_hold = (req_valid === 1'b1) && !req_ready && core_judging;
    req_hold_data = req_data;

    // grant
    drive_grant(request_voq);

    // ingress
    drive_source(ready_seen);

    model.note_edge(edge_now, ready_seen);

    // runs of stalls and of egress beats
    stall_run = (in_valid && !ready_seen) ? stall_run + 1 : 0;
    if (stall_run > stall_run_max) stall_run_max = stall_run;
    egress_run = eg_valid_seen ? egress_run + 1 : 0;
    if (egress_run > egress_run_max) egress_run_max = egress_run;

    // E3 clears the core, after the transfers of that edge. The outputs
    // that E3 samples still come from before the reset, so a first reset
    // from a random start is judged from E4 on.
    if (clear_now) begin
      core_clear();
      core_judging = 1;
    end

    // figures
    if (fig_on) begin
      fig_edges++;
      if (in_valid) begin
        fig_valid_cycles++;
        if (ready_seen) fig_taken++;
        else fig_stall_cycles++;
      end
      if (pending_before > 0) fig_pending_cycles++;
      if (eg_valid_seen) fig_egress_cycles++;
    end

    if (edge_now >= trace_from && edge_now <= trace_to) begin
      $display("trace %0d: rst_n %b aclk %b in_valid %b sop %b eop %b voq %0d in_ready %b | eg %b%b%b voq %0d | req %b/%b %04h | gnt %b %0d | beats %0d | axi %b aw %b%b w %b%b b %b%b ar %b%b r %b%b %08h rng %016h",
               edge_now, rst_n, s_axi_aclk, in_valid, in_sop, in_eop, in_voq, in_ready, eg_valid, eg_first, eg_last, eg_voq,
               req_valid, req_ready, req_data, gnt_valid, gnt_voq, beats.size(), s_axi_aresetn, s_axi_awvalid, s_axi_awready,
               s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready, s_axi_rdata, rng.state);
    end

    if (edge_now > watchdog_edges) begin
      $display("ERROR edge %0d: watchdog, the run did not end", edge_now);
      model.describe_pending();
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // EGRESS BEAT
  function automatic void egress_beat();
    if (eg_first === 1'b1) begin
      if (cell_active) report($sformatf("eg_first after beat %0d of a cell", cell_beat));
      cell_active = 1;
      cell_beat = 0;
      cell_voq = eg_voq;
      cell_desc = eg_desc;
      started_total++;
      start_cell();
    end else if (!cell_active) begin
      report("egress beat without eg_first");
      return;
    end else begin
      cell_beat++;
      if (eg_voq !== cell_voq[5:0]) report($sformatf("eg_voq changed from %0d to %0d inside a cell", cell_voq, eg_voq));
      if (eg_desc !== cell_desc) report($sformatf("eg_desc changed inside a cell: %016h then %016h", cell_desc, eg_desc));
    end
    cell_bits[512*cell_beat +: 512] = eg_data;
    if ((eg_last === 1'b1) != (cell_beat == 3)) report($sformatf("eg_last is %0b at beat %0d", eg_last, cell_beat));
    if (cell_beat == 3) begin
      completed_total++;
      cells_seen++;
      model.check_cell(edge_now, cell_voq, cell_desc, cell_bits);
      cell_active = 0;
      prev_last_edge = edge_now;
    end
  endfunction

  // Cells follow the grants in order. A grant that finds nothing waiting
  // gives eg_first five edges later, and under continuous grants a cell
  // follows the last beat of the one before.
  function automatic void start_cell();
    grant_t grant;
    longint due;
    if (grant_fifo.size() == 0) begin
      report($sformatf("cell of queue %0d sent without a grant", cell_voq));
      return;
    end
    if (cell_voq >= num_voq) report($sformatf("cell sent for queue %0d, NUM_VOQ is %0d", cell_voq, num_voq));
    grant = grant_fifo.pop_front();
    if (grant.voq != cell_voq) report($sformatf("cell of queue %0d sent for the grant of queue %0d from edge %0d", cell_voq, grant.voq, grant.edge_index));
    due = grant.edge_index + GRANT_LATENCY;
    if (prev_last_edge + 1 > due) due = prev_last_edge + 1;
    if (grant.idle) begin
      int latency;
      latency = int'(edge_now - grant.edge_index);
      idle_grants++;
      if (latency > latency_max) latency_max = latency;
      if (fig_on && latency > fig_latency_max) fig_latency_max = latency;
      if (latency != GRANT_LATENCY) begin
        report($sformatf("grant at edge %0d with nothing waiting gave eg_first %0d edges later", grant.edge_index, latency));
      end
    end else if (edge_now > due) begin
      report($sformatf("cell for the grant at edge %0d started at edge %0d, later than edge %0d (previous cell ended at edge %0d)",
                       grant.edge_index, edge_now, due, prev_last_edge));
    end
  endfunction

  // REQUEST
  function automatic int take_request();
    int voq;
    int count;
    bit aged;
    int outstanding;
    int threshold_low;
    int threshold_high;
    int read_when_made;
    bit window_full;
    voq = req_data[5:0];
    count = req_data[10:6];
    aged = req_data[11];
    requests_seen++;
    if (req_data[15:12] != 0) report($sformatf("request %04h has bits 15:12 set", req_data));
    if (voq >= num_voq) report($sformatf("request %04h for queue %0d, NUM_VOQ is %0d", req_data, voq, num_voq));
    if (count < 1 || count > CREDIT_WINDOW) report($sformatf("request %04h asks for %0d cells", req_data, count));
    // A cell holds its window place up to its last bank read, which is the
    // edge that samples its eg_first, so started cells no longer count.
    outstanding = requested_total - started_total;
    if (outstanding + count > CREDIT_WINDOW) begin
      report($sformatf("credit window: request for %0d cells of queue %0d with %0d cells requested and not yet read out of the banks",
                       count, voq, outstanding));
    end
    threshold_low = model.req_threshold.min_over(edge_now - 8, edge_now);
    threshold_high = model.req_threshold.max_over(edge_now - 8, edge_now);
    if (aged && count >= threshold_high) begin
      report($sformatf("aged request for %0d cells of queue %0d, REQ_THRESHOLD is %0d", count, voq, threshold_high));
    end
    // A request below the threshold that is not aged must fill the window.
    // The block sizes a request when it makes it, which can be while the
    // request before it still waits for req_ready, so the cells counted as
    // read out are those started when the request two before was taken.
    read_when_made = (started_at_request.size() >= 2) ? started_at_request[started_at_request.size() - 2] : 0;
    if (!aged && count < threshold_low && count + (requested_total - read_when_made) < CREDIT_WINDOW) begin
      report($sformatf("request for %0d cells of queue %0d below REQ_THRESHOLD %0d, neither aged nor limited by the window (%0d cells not yet read out)",
                       count, voq, threshold_low, requested_total - read_when_made));
    end
    started_at_request.push_back(started_total);
    if (started_at_request.size() > 2) void'(started_at_request.pop_front());
    window_full = count + (requested_total - read_when_made) >= CREDIT_WINDOW;
    credits[voq] += count;
    requested_total += count;
    last_request_edge[voq] = edge_now;
    last_request_count[voq] = count;
    last_request_aged[voq] = aged;
    model.note_request(edge_now, voq, count, aged);
    if (fair_queues.size() > 0) note_fair_request(voq, count);

    // A request that the window cut short restarts the age of the cells it
    // left behind. The bench sees no commit, so it takes every request that
    // may have filled the window while the queue still holds unrequested
    // bytes.
    if (window_full && model.queue[voq].data.size() > model.queue[voq].request_edge.size()) left_behind_edge = edge_now;
    return voq;
  endfunction

  // While every queue of the set stays ready, a queue gets its next request
  // only after each of the others has had as many.
  function automatic void note_fair_request(int voq, int count);
    bit member;
    bit all_ready;
    int fewest;
    member = 0;
    all_ready = 1;
    fewest = 1 << 30;
    foreach (fair_queues[i]) begin
      int queue;
      queue = fair_queues[i];
      if (queue == voq) member = 1;
      if (fair_waiting[queue] < threshold_effective(reg_req_threshold)) all_ready = 0;
      if (queue != voq && fair_requests[queue] < fewest) fewest = fair_requests[queue];
    end
    if (!member) return;
    if (all_ready && fair_requests[voq] > fewest) begin
      report($sformatf("round robin: request %0d for queue %0d while another ready queue of the set has had only %0d",
                       fair_requests[voq] + 1, voq, fewest));
    end
    fair_requests[voq]++;
    fair_waiting[voq] = max_int(fair_waiting[voq] - count, 0);
  endfunction

  // GRANT
  function automatic void drive_grant(int request_voq);
    int voq;
    voq = -1;
    if (grant_mode == GRANT_DELAYED && request_voq >= 0) delay_grants(request_voq, last_request_count[request_voq]);
    if (forced_grants.size() > 0) begin
      voq = forced_grants.pop_front();
    end else begin
      case (grant_mode)
        GRANT_FAST:      voq = next_credit();
        GRANT_RANDOM:    if (rng.chance(grant_percent)) voq = next_credit();
        GRANT_SAME_EDGE: voq = request_voq;
        GRANT_DELAYED:   voq = next_delayed();
        default:         voq = -1;
      endcase
    end
    gnt_valid = (voq >= 0);
    gnt_voq = (voq >= 0) ? 6'(voq) : 6'(rng.next());
    if (voq < 0 || core_ports_cleared()) return;
    grant_edges.push_back(edge_now);
    if (credits[voq] > 0) begin
      grant_t grant;
      if (voq == request_voq && credits[voq] == last_request_count[voq]) same_edge_grants++;
      credits[voq]--;
      grant.edge_index = edge_now;
      grant.voq = voq;
      grant.idle = (granted_total == completed_total);
      grant_fifo.push_back(grant);
      granted_total++;
    end else begin
      expected_drops++;
    end
  endfunction

  function automatic int next_credit();
    for (int i = 0; i < VOQ_TAGS; i++) begin
      int voq;
      voq = (grant_pointer + i) % VOQ_TAGS;
      if (credits[voq] > 0) begin
        grant_pointer = (voq + 1) % VOQ_TAGS;
        return voq;
      end
    end
    return -1;
  endfunction

  // INGRESS SOURCE
  // An offered beat stays on the port until it is taken. Inputs that the
  // port does not read at this beat carry random values.
  function automatic void drive_source(bit ready_seen);
    if (src_offering && src_taken_last) src_offering = 0;
    if (src_flush) begin
      beats.delete();
      src_offering = 0;
      src_have_next = 0;
      src_wait = 0;
      src_flush = 0;
    end
    if (!src_offering) begin
      if (!src_have_next) begin
        if (beats.size() == 0 && src_auto) add_random_packet();
        if (beats.size() > 0) begin
          src_next = beats.pop_front();
          src_have_next = 1;
          src_wait = src_next.gap;
        end
      end
      if (src_have_next) begin
        if (src_wait > 0) begin
          src_wait--;
        end else begin
          src_cur = src_next;
          src_have_next = 0;
          src_offering = 1;
        end
      end
    end

    if (src_offering) begin
      in_valid = 1'b1;
      in_data = src_cur.data;
      in_sop = src_cur.sop;
      in_eop = src_cur.eop;
      in_empty = src_cur.eop ? src_cur.empty : (src_junk ? 6'(rng.next()) : 6'd0);
      in_voq = src_cur.sop ? src_cur.voq : (src_junk ? 6'(rng.next()) : 6'd0);
    end else begin
      in_valid = 1'b0;
      in_data = src_junk ? rng.beat() : '0;
      in_sop = src_junk ? rng.chance(50) : 1'b0;
      in_eop = src_junk ? rng.chance(50) : 1'b0;
      in_empty = src_junk ? 6'(rng.next()) : 6'd0;
      in_voq = src_junk ? 6'(rng.next()) : 6'd0;
    end

    src_taken_last = src_offering && ready_seen;
    if (src_taken_last) begin
      if (core_ports_cleared()) begin
        report("beat taken while the core is in reset");
      end else begin
        model.take_beat(edge_now, src_cur.sop, src_cur.eop, src_cur.empty, src_cur.voq, src_cur.data);
      end
      last_take_edge = edge_now;
      if (first_take_edge < 0) first_take_edge = edge_now;
      beats_taken++;
    end
  endfunction

  // SEQUENCER HELPERS
  task automatic tick(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_source_empty(input int limit);
    longint stop;
    stop = edge_now + limit;
    while (!source_empty()) begin
      @(posedge clk);
      if (edge_now > stop) begin
        report("source did not get rid of its beats");
        return;
      end
    end
  endtask

  function automatic bit all_drained();
    if (!source_empty()) return 0;
    if (!model.drained()) return 0;
    if (grant_fifo.size() != 0 || cell_active) return 0;
    foreach (credits[i]) if (credits[i] != 0) return 0;
    return 1;
  endfunction

  // Every byte must leave within the close bound, the request age bound and
  // the grant time after the last taken beat, with the scheduler granting
  // every request. A cell left behind by a request that the window cut short
  // may wait the request age bound again from that request.
  task automatic drain(input string what);
    longint limit;
    longint since;
    longint extended;
    int cells;
    int age;
    int request_bound;
    src_auto = 0;
    wait_source_empty(20000);
    grant_mode = GRANT_FAST;
    since = (last_take_edge > edge_now) ? last_take_edge : edge_now;
    cells = model.pending_bytes() / CELL_BYTES + model.pending_queues() + (requested_total - completed_total);
    age = model.close_age.max_over(last_take_edge, edge_now);
    request_bound = 2 * model.req_age.max_over(last_take_edge, edge_now) + 16;
    limit = since + 2 * age + 16 + request_bound + 4 * cells + DRAIN_SLACK;
    while (!all_drained()) begin
      @(posedge clk);
      if (left_behind_edge >= since) begin
        request_bound = 2 * model.req_age.max_over(last_take_edge, edge_now) + 16;
        extended = left_behind_edge + request_bound + 4 * cells + DRAIN_SLACK;
        if (extended > limit) limit = extended;
      end
      if (edge_now > limit) begin
        report($sformatf("%s: bytes still in the block at edge %0d, last beat taken at edge %0d, last window-limited request at edge %0d (CLOSE_AGE %0d, %0d cells)",
                         what, edge_now, last_take_edge, left_behind_edge, age, cells));
        model.describe_pending();
        $display("  %0d grants waiting, %0d cells requested and not granted", grant_fifo.size(), credit_sum());
        return;
      end
    end
  endtask

  function automatic int credit_sum();
    int total;
    total = 0;
    foreach (credits[i]) total += credits[i];
    return total;
  endfunction

  // REGISTER ACCESS
  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb, logic [31:0] mask);
    logic [31:0] value;
    value = old;
    for (int b = 0; b < 4; b++) if (strb[b]) value[8*b +: 8] = data[8*b +: 8];
    return value & mask;
  endfunction

  function automatic logic [31:0] expected_register(logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      ADDR_ID:            return ID_VALUE;
      ADDR_CONFIG:        return CONFIG_CELLS | num_voq;
      ADDR_CLOSE_AGE:     return reg_close_age;
      ADDR_REQ_THRESHOLD: return reg_req_threshold;
      ADDR_REQ_AGE:       return reg_req_age;
      ADDR_ERR_BAD_VOQ:   return saturate(model.count_bad_voq);
      ADDR_ERR_SHORT:     return saturate(model.count_short);
      ADDR_ERR_TRUNCATED: return saturate(model.count_truncated);
      ADDR_ERR_STRAY:     return saturate(model.count_stray);
      ADDR_GRANT_DROPS:   return saturate(expected_drops);
      default:            return 0;
    endcase
  endfunction

  function automatic logic [31:0] saturate(int count);
    return (count > 16'hFFFF) ? 32'h0000_FFFF : 32'(count);
  endfunction

  function automatic void note_register(logic [11:0] addr, int old_value, int new_value, longint from_edge, bit settled);
    int low;
    int high;
    case ({addr[11:2], 2'b00})
      ADDR_CLOSE_AGE: begin
        low = settled ? age_effective(new_value) : min_int(age_effective(old_value), age_effective(new_value));
        high = settled ? age_effective(new_value) : max_int(age_effective(old_value), age_effective(new_value));
        model.close_age.set(from_edge, low, high);
      end
      ADDR_REQ_AGE: begin
        low = settled ? age_effective(new_value) : min_int(age_effective(old_value), age_effective(new_value));
        high = settled ? age_effective(new_value) : max_int(age_effective(old_value), age_effective(new_value));
        model.req_age.set(from_edge, low, high);
      end
      ADDR_REQ_THRESHOLD: begin
        low = settled ? threshold_effective(new_value) : min_int(threshold_effective(old_value), threshold_effective(new_value));
        high = settled ? threshold_effective(new_value) : max_int(threshold_effective(old_value), threshold_effective(new_value));
        model.req_threshold.set(from_edge, low, high);
      end
      default: ;
    endcase
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // The core may see a written value from the write's first edge on, and
  // sees it for certain a few edges after the response.
  task automatic reg_write_delayed(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                   input int aw_delay, input int w_delay);
    bit done;
    logic [31:0] old_value;
    logic [31:0] new_value;
    old_value = expected_register(addr);
    new_value = old_value;
    case ({addr[11:2], 2'b00})
      ADDR_CLOSE_AGE:     new_value = merge(reg_close_age, data, strb, 32'h0000_FFFF);
      ADDR_REQ_THRESHOLD: new_value = merge(reg_req_threshold, data, strb, 32'h0000_001F);
      ADDR_REQ_AGE:       new_value = merge(reg_req_age, data, strb, 32'h0000_FFFF);
      default: ;
    endcase
    note_register(addr, old_value, new_value, edge_now, 0);
    axi.write(addr, data, strb, aw_delay, w_delay, done);
    if (!done) report($sformatf("write of %08h to %03h did not complete", data, addr));
    case ({addr[11:2], 2'b00})
      ADDR_CLOSE_AGE:     reg_close_age = new_value;
      ADDR_REQ_THRESHOLD: reg_req_threshold = new_value;
      ADDR_REQ_AGE:       reg_req_age = new_value;
      default: ;
    endcase
    note_register(addr, old_value, new_value, edge_now + 6, 1);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int aw_delay;
    int w_delay;
    aw_delay = rng.range(0, 2);
    w_delay = rng.range(0, 2);
    reg_write_delayed(addr, data, 4'hF, aw_delay, w_delay);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    bit done;
    axi.read(addr, rng.range(0, 2), value, done);
    if (!done) report($sformatf("read of %03h did not complete", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input string what);
    logic [31:0] value;
    logic [31:0] expected;
    reg_read(addr, value);
    expected = expected_register(addr);
    if (value !== expected) report($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, value, expected));
  endtask

  task automatic program_registers(input int close_age, input int threshold, input int req_age);
    reg_write(ADDR_CLOSE_AGE, close_age);
    reg_write(ADDR_REQ_THRESHOLD, threshold);
    reg_write(ADDR_REQ_AGE, req_age);
  endtask

  // The counters are read once the ingress pipeline has settled.
  task automatic check_counters(input string what);
    tick(40);
    reg_expect(ADDR_ERR_BAD_VOQ, what);
    reg_expect(ADDR_ERR_SHORT, what);
    reg_expect(ADDR_ERR_TRUNCATED, what);
    reg_expect(ADDR_ERR_STRAY, what);
    reg_expect(ADDR_GRANT_DROPS, what);
  endtask

  // Every queue that has taken traffic keeps one open cell.
  task automatic check_free_cells(input string what);
    logic [31:0] value;
    int low;
    int high;
    tick(16);
    reg_read(ADDR_FREE_CELLS, value);
    low = NUM_CELLS - model.queues_touched();
    high = NUM_CELLS - model.queues_used();
    if (value < low || value > high) begin
      report($sformatf("%s: FREE_CELLS reads %0d, expected %0d to %0d", what, value, low, high));
    end
  endtask

  // RESETS
  task automatic axi_reset_pulse(input int low_edges);
    note_axi_reset_start();
    axi.start_reset(low_edges, 0, 0, 0, 0);
    axi.wait_reset();
    note_axi_reset_end();
  endtask

  // The core takes the reset values of the registers from the AXI E3 on.
  function automatic void note_axi_reset_start();
    note_register(ADDR_CLOSE_AGE, reg_close_age, CLOSE_AGE_RESET, edge_now, 0);
    note_register(ADDR_REQ_THRESHOLD, reg_req_threshold, REQ_THRESHOLD_RESET, edge_now, 0);
    note_register(ADDR_REQ_AGE, reg_req_age, REQ_AGE_RESET, edge_now, 0);
  endfunction

  function automatic void note_axi_reset_end();
    reg_close_age = CLOSE_AGE_RESET;
    reg_req_threshold = REQ_THRESHOLD_RESET;
    reg_req_age = REQ_AGE_RESET;
    note_register(ADDR_CLOSE_AGE, CLOSE_AGE_RESET, CLOSE_AGE_RESET, edge_now + 12, 1);
    note_register(ADDR_REQ_THRESHOLD, REQ_THRESHOLD_RESET, REQ_THRESHOLD_RESET, edge_now + 12, 1);
    note_register(ADDR_REQ_AGE, REQ_AGE_RESET, REQ_AGE_RESET, edge_now + 12, 1);
  endfunction

  // A first beat offered from R0 on must be taken at R3.
  task automatic core_access_at_r3(input int voq, input bit stray);
    if (!source_empty()) report("bench: source busy at a core release");
    first_take_edge = -1;
    if (stray) add_beat(0, 0, 0, voq, 0);
    else add_packet(voq, rng.range(65, 300), 0);
    while (first_take_edge < 0 && edge_now < core_release_edge + 40) @(posedge clk);
    if (first_take_edge != core_release_edge + 4) begin
      report($sformatf("first beat after the core reset taken at edge %0d, R3 is edge %0d", first_take_edge, core_release_edge + 4));
    end
  endtask

  // A read and a write offered from R0 on must be taken at R3.
  task automatic axi_access_at_r3(input logic [11:0] read_addr, input logic [11:0] write_addr, input logic [31:0] write_data);
    logic [31:0] expected;
    expected = expected_register(read_addr);
    note_register(write_addr, expected_register(write_addr), write_data, edge_now, 0);
    axi.start_read(read_addr, 0);
    axi.start_write(write_addr, write_data, 4'hF, 0, 0);
    axi_access_check(read_addr, write_addr, write_data, expected);
  endtask

  task automatic axi_access_check(input logic [11:0] read_addr, input logic [11:0] write_addr, input logic [31:0] write_data,
                                  input logic [31:0] expected);
    logic [31:0] value;
    bit read_done;
    bit write_done;
    longint r3;
    r3 = axi.release_edge + 4;
    axi.wait_read(value, read_done);
    axi.wait_write(write_done);
    if (!read_done || !write_done) report("access after the AXI reset did not complete");
    if (axi.ar_edge != r3) report($sformatf("read address after the AXI reset taken at AXI edge %0d, R3 is %0d", axi.ar_edge, r3));
    if (axi.aw_edge != r3 || axi.w_edge != r3) begin
      report($sformatf("write after the AXI reset taken at AXI edges %0d and %0d, R3 is %0d", axi.aw_edge, axi.w_edge, r3));
    end
    if (value !== expected) report($sformatf("read of %03h at R3 gives %08h, expected %08h", read_addr, value, expected));
    case ({write_addr[11:2], 2'b00})
      ADDR_CLOSE_AGE:     reg_close_age = write_data & 32'h0000_FFFF;
      ADDR_REQ_THRESHOLD: reg_req_threshold = write_data & 32'h0000_001F;
      ADDR_REQ_AGE:       reg_req_age = write_data & 32'h0000_FFFF;
      default: ;
    endcase
    note_register(write_addr, expected_register(write_addr), expected_register(write_addr), edge_now + 6, 1);
  endtask

  // AXI reset at its minimum length, then a read and a write of CLOSE_AGE
  // offered from R0 on. The start and the check are apart, so that a core
  // reset can run in between.
  task automatic axi_reset_start(input logic [11:0] read_addr, input logic [31:0] close_age);
    note_axi_reset_start();
    axi.start_reset(AXI_RESET_EDGES, 1, read_addr, ADDR_CLOSE_AGE, close_age);
  endtask

  task automatic axi_reset_finish(input logic [11:0] read_addr, input logic [31:0] close_age);
    axi.wait_reset();
    note_axi_reset_end();
    note_register(ADDR_CLOSE_AGE, CLOSE_AGE_RESET, close_age, edge_now, 0);
    axi_access_check(read_addr, ADDR_CLOSE_AGE, close_age, expected_register(read_addr));
  endtask

  task automatic axi_reset_minimum(input logic [11:0] read_addr, input logic [31:0] close_age);
    axi_reset_start(read_addr, close_age);
    axi_reset_finish(read_addr, close_age);
  endtask

  // START OF EVERY RUN
  // Both resets are low from the start state and held for their minimum length.
  task automatic start_run();
    repeat (CORE_RESET_EDGES) @(posedge clk);
    rst_n_drive = 1'b1;
    core_release_edge = edge_now;
    wait (axi.edge_index >= AXI_RESET_EDGES - 1);
    axi.reset_release();
    while (edge_now < core_release_edge + 5) @(posedge clk);
    repeat (5) @(posedge s_axi_aclk);
    aclk_check_on = 1;

    // the number of queues
    begin
      logic [31:0] value;
      reg_read(ADDR_CONFIG, value);
      if (value[31:8] != CONFIG_CELLS[31:8] || value[7:0] < 48 || value[7:0] > 64) begin
        report($sformatf("CONFIG reads %08h: NUM_VOQ must be 48 to 64 and bits 24:16 256", value));
      end else begin
        num_voq = value[7:0];
      end
      model.num_voq = num_voq;
      auto_voq_high = num_voq - 1;
    end
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", edge_now);
    $display("run %s: %0d beats taken, %0d cells sent (%0d closed), %0d requests, %0d idle grants, %0d same-edge grants",
             test_name, beats_taken, cells_seen, model.closed_cells, requests_seen, idle_grants, same_edge_grants);
    $display("checks: %0d early and %0d late close bounds, %0d aged requests, %0d truncated ends",
             model.early_close_checks, model.late_close_checks, model.aged_checks, model.truncated_ends);
    $display("responses: %0d OKAY and %0d SLVERR on B, %0d OKAY and %0d SLVERR on R",
             axi.b_okay, axi.b_slverr, axi.r_okay, axi.r_slverr);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
    end
    $finish;
  endtask

  // INITIAL STATE
  initial begin
    engine_on = 0;
    errors = 0;
    num_voq = VOQ_TAGS;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    rng = new(longint'(seed) * 7919 + 17);
    model = new();
    axi.seed(longint'(seed) + 3);
    watchdog_edges = 60000;
    trace_from = 0;
    trace_to = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));

    rst_n = 1'b0;
    rst_n_drive = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = '0;
    in_sop = 1'b0;
    in_eop = 1'b0;
    in_empty = '0;
    in_voq = '0;
    req_ready = 1'b0;
    gnt_valid = 1'b0;
    gnt_voq = '0;

    edge_now = 0;
    core_judging = 0;
    core_low = 0;
    core_high = 0;
    core_reached = 0;
    core_release_edge = 0;
    aclk_last = 1'b0;
    aclk_check_on = 0;
    src_offering = 0;
    src_have_next = 0;
    src_wait = 0;
    src_taken_last = 0;
    src_flush = 0;
    src_junk = 1;
    src_auto = 0;
    auto_voq_low = 0;
    auto_voq_high = VOQ_TAGS - 1;
    auto_min_beats = 2;
    auto_max_beats = 10;
    auto_idle_percent = 0;
    auto_gap_max = 1;
    auto_pause_percent = 0;
    auto_pause_max = 1;
    last_take_edge = 0;
    first_take_edge = -1;
    beats_taken = 0;
    grant_mode = GRANT_FAST;
    grant_percent = 50;
    grant_delay = 0;
    req_ready_mode = READY_ALWAYS;
    foreach (credits[i]) credits[i] = 0;
    foreach (last_request_edge[i]) begin
      last_request_edge[i] = -1;
      last_request_count[i] = 0;
      last_request_aged[i] = 0;
    end
    grant_pointer = 0;
    left_behind_edge = -1;
    requested_total = 0;
    started_total = 0;
    granted_total = 0;
    completed_total = 0;
    expected_drops = 0;
    requests_seen = 0;
    same_edge_grants = 0;
    idle_grants = 0;
    req_hold = 0;
    req_hold_data = 0;
    cell_active = 0;
    cell_beat = 0;
    cell_voq = 0;
    cell_desc = 0;
    cell_bits = '0;
    prev_last_edge = 0;
    cells_seen = 0;
    stall_run = 0;
    stall_run_max = 0;
    egress_run = 0;
    egress_run_max = 0;
    fig_on = 0;
    fig_edges = 0;
    fig_valid_cycles = 0;
    fig_stall_cycles = 0;
    fig_taken = 0;
    fig_pending_cycles = 0;
    fig_egress_cycles = 0;
    fig_latency_max = 0;
    latency_max = 0;
    reg_close_age = CLOSE_AGE_RESET;
    reg_req_threshold = REQ_THRESHOLD_RESET;
    reg_req_age = REQ_AGE_RESET;
    engine_on = 1;
    engine_step();

    start_run();
    case (test_name)
      "workload":           test_workload();
      "same_queue":         test_same_queue();
      "cell_boundary":      test_cell_boundary();
      "close_age":          test_close_age();
      "pause_and_full":     test_pause_and_full();
      "reset_release":      test_reset_release();
      "ready_toggle":       test_ready_toggle();
      "reset_traffic":      test_reset_traffic();
      "reset_axi_transfer": test_reset_axi_transfer();
      "reset_lengths":      test_reset_lengths();
      "axi_registers":      test_axi_registers();
      "axi_responses":      test_axi_responses();
      "framing":            test_framing();
      "grants":             test_grants();
      "bad_tags":           test_bad_tags();
      "close_race":         test_close_race();
      "credit_window":      test_credit_window();
      default:              report($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // TESTS
  `include "beira_voq_test_reset_lengths.svh"
  `include "beira_voq_test_close_race.svh"
  `include "beira_voq_test_bad_tags.svh"
  `include "beira_voq_test_axi_responses.svh"
  `include "beira_voq_test_credit_window.svh"

  // SUSTAINED WORKLOAD
  // Light traffic first gives grants that find nothing waiting. The queues
  // are then filled with the scheduler paused, and the figures are taken
  // while it grants every requested cell as fast as one a cycle. CLOSE_AGE
  // is above any queue's idle time in that window, so that its stalls come
  // from the pipeline alone.
  task automatic test_workload();
    real stall_pct;
    real ingress_pct;
    real egress_pct;
    watchdog_edges = 30000;
    program_registers(4096, 4, 256);
    grant_mode = GRANT_FAST;
    src_auto = 1;
    auto_idle_percent = 60;
    auto_gap_max = 24;
    tick(1200);

    // fill
    auto_idle_percent = 0;
    grant_mode = GRANT_HOLD;
    tick(600);

    // measure
    grant_mode = GRANT_FAST;
    fig_on = 1;
    tick(5000);
    fig_on = 0;
    stall_pct = (fig_valid_cycles == 0) ? 100.0 : 100.0 * real'(fig_stall_cycles) / real'(fig_valid_cycles);
    ingress_pct = (fig_valid_cycles == 0) ? 0.0 : 100.0 * real'(fig_taken) / real'(fig_valid_cycles);
    egress_pct = (fig_pending_cycles == 0) ? 0.0 : 100.0 * real'(fig_egress_cycles) / real'(fig_pending_cycles);
    $display("window of %0d edges: %0d with in_valid, %0d stalled, %0d with a granted cell unsent, %0d with eg_valid",
             fig_edges, fig_valid_cycles, fig_stall_cycles, fig_pending_cycles, fig_egress_cycles);
    $display("FIGURE conflict_stall_pct %0.3f", stall_pct);
    $display("FIGURE ingress_rate_pct %0.3f", ingress_pct);
    $display("FIGURE egress_rate_pct %0.3f", egress_pct);
    $display("FIGURE grant_latency_max_cycles %0d", latency_max);
    $display("largest grant latency inside the window: %0d edges", fig_latency_max);
    if (idle_grants == 0) report("no grant arrived with nothing waiting, so the latency was not measured");

    // drain
    src_auto = 0;
    wait_source_empty(2000);
    reg_write(ADDR_CLOSE_AGE, 48);
    drain("workload");
    check_counters("workload");
    check_free_cells("workload");
  endtask

  // R1: BACK-TO-BACK PACKETS ON ONE QUEUE
  task automatic test_same_queue();
    int age;
    int gaps[$];
    int voq;
    age = 32;
    watchdog_edges = 40000;
    program_registers(age, 4, 24);
    grant_mode = GRANT_FAST;

    // two odd packets back to back on a queue unused since the reset
    for (int i = 0; i < 4; i++) begin
      voq = num_voq - 1 - 5 * i;
      add_packet(voq, 65, 0);
      add_packet(voq, (i < 2) ? 65 : rng.range(66, 127), 0);
      wait_source_empty(200);
      tick(8);
    end
    drain("odd packets on unused queues");

    for (int round = 0; round < 4; round++) begin
      voq = rng.range(0, num_voq - 1);
      repeat (16) add_packet(voq, rng.range(65, 200), 0);
      repeat (8) add_packet(voq, 65, 0);
      gaps = '{0, 1, 2, 3, age - 3, age - 2, age - 1, age, age + 1, age + 2,
               2 * age + 10, 2 * age + 15, 2 * age + 16, 2 * age + 17, 2 * age + 18, 3 * age, 4 * age};
      foreach (gaps[i]) add_packet(voq, rng.range(65, 200), gaps[i]);
      repeat (12) random_packet(voq, 65, 200, age - 4, 2 * age + 20);
      repeat (6) add_packet(voq, rng.range(65, 200), 0);
      wait_source_empty(20000);
    end
    drain("same queue");
    check_counters("same queue");
    check_free_cells("same queue");
    if (model.early_close_checks == 0 || model.late_close_checks == 0) report("close timing not exercised");
  endtask

  // R2: CELLS ENDING ON CELL BOUNDARIES
  // Every run of packets fills whole cells, so no open cell ever holds a
  // byte when its queue goes idle and nothing may be closed.
  task automatic test_cell_boundary();
    int age;
    int voq;
    int last_voq;
    int sizes[$];
    watchdog_edges = 40000;
    age = 32;
    reuse_as_first_cell();
    program_registers(age, rng.range(1, 4), 16);
    grant_mode = GRANT_FAST;
    last_voq = -1;
    for (int round = 0; round < 150; round++) begin
      int first_gap;
      do voq = rng.range(0, num_voq - 1); while (voq == last_voq);
      last_voq = voq;
      first_gap = rng.chance(30) ? rng.range(2 * age + 17, 3 * age) : rng.range(0, 3);
      for (int c = rng.range(1, 6); c > 0; c--) begin
        case (rng.range(0, 6))
          0: sizes = '{256};
          1: sizes = '{128, 128};
          2: sizes = '{65, 191};
          3: sizes = '{100, 156};
          4: sizes = '{191, 65};
          5: sizes = '{85, 85, 86};
          default: sizes = '{120, 136};
        endcase
        foreach (sizes[i]) begin
          add_packet(voq, sizes[i], first_gap);
          first_gap = rng.range(0, 3);
        end
      end
      if (round % 30 == 10) grant_mode = GRANT_HOLD;
      if (round % 30 == 16) grant_mode = GRANT_FAST;
      while (beats.size() > 40) @(posedge clk);
    end
    drain("cell boundary");
    check_counters("cell boundary");
    check_free_cells("cell boundary");
    if (stall_run_max < age && model.closed_cells != 0) begin
      report($sformatf("%0d cells closed although every packet run ends on a cell boundary", model.closed_cells));
    end
    if (cells_seen <= NUM_CELLS) report($sformatf("only %0d cells sent, so no cell was reused", cells_seen));
  endtask

  // A cell freed and taken again at once as the first cell of a queue
  // gets its second descriptor and link with no other cell ended in
  // between, and is read before any other cell ends. Cells are allocated
  // lowest first from two prefetched ones, so from the reset on cell 0 goes
  // to the first queue, cell 1 to its successor, cells 2 and 3 to the next
  // two queues and cell 0, once sent, to the fourth. Each packet run ends on
  // a cell boundary, so nothing is closed.
  task automatic reuse_as_first_cell();
    int voq[4];
    int sent;
    longint stop;
    program_registers(CLOSE_AGE_RESET, 1, 16);
    grant_mode = GRANT_FAST;
    for (int i = 0; i < 4; i++) voq[i] = (i == 0) ? rng.range(0, num_voq - 1) : (voq[i - 1] + rng.range(1, 9)) % num_voq;
    sent = cells_seen;
    add_packet(voq[0], CELL_BYTES, 0);
    stop = edge_now + 400;
    while (cells_seen == sent && edge_now < stop) @(posedge clk);
    if (cells_seen == sent) report("the first cell after the reset did not leave");
    add_packet(voq[1], 128, 0);
    add_packet(voq[2], 128, 0);
    add_packet(voq[3], 128, 0);
    add_packet(voq[3], 128, 0);
    sent = cells_seen;
    stop = edge_now + 400;
    while (cells_seen == sent && edge_now < stop) @(posedge clk);
    if (cells_seen == sent) report("the reused cell did not leave");

    // The next cell of the fourth queue is read through the link of the
    // reused cell.
    add_packet(voq[3], CELL_BYTES, 0);
    add_packet(voq[1], 128, 0);
    add_packet(voq[2], 128, 0);
    drain("a sent cell reused as a first cell");
  endtask

  // R3 AND THE CLOSE AGE
  task automatic test_close_age();
    int age;
    int voq;
    int other;
    int sizes[$];
    int offsets[$];
    watchdog_edges = 40000;
    age = 40;
    program_registers(age, 4, 16);
    grant_mode = GRANT_FAST;
    voq = 0;

    // one packet, then idle
    sizes = '{257, 255, 256, 258, 320, 321, 511, 512, 513, 769};
    foreach (sizes[i]) begin
      voq = (voq + 7) % num_voq;
      add_packet(voq, sizes[i], 0);
      drain($sformatf("%0d-byte packet then idle", sizes[i]));
    end

    // next packet just inside the close age: the cell stays open
    offsets = '{1, 2, 3, 5, 9, 17, age - 1};
    foreach (offsets[i]) begin
      voq = (voq + 7) % num_voq;
      add_packet(voq, rng.range(65, 300), 0);
      add_packet(voq, rng.range(65, 300), age - offsets[i] - 1);
      wait_source_empty(2000);
    end

    // next packet past 2 x CLOSE_AGE + 16: the cell is closed
    offsets = '{0, 1, 2, 7, 40};
    foreach (offsets[i]) begin
      voq = (voq + 7) % num_voq;
      add_packet(voq, rng.range(65, 300), 0);
      add_packet(voq, rng.range(65, 300), 2 * age + 16 + offsets[i]);
      wait_source_empty(2000);
    end

    // the race between a close and a first beat of the same queue
    for (int gap = age - 2; gap <= 2 * age + 18; gap += 3) begin
      voq = (voq + 7) % num_voq;
      add_packet(voq, rng.range(65, 300), 0);
      add_packet(voq, rng.range(65, 300), gap);
      add_packet(voq, rng.range(65, 300), 0);
      wait_source_empty(2000);
    end
    drain("close age");

    // CLOSE_AGE of 0 acts as 1
    reg_write(ADDR_CLOSE_AGE, 0);
    for (int i = 0; i < 4; i++) begin
      voq = (voq + 7) % num_voq;
      add_packet(voq, rng.range(65, 300), 0);
      add_packet(voq, rng.range(65, 300), 2 * 1 + 16 + i);
      add_packet(voq, rng.range(65, 300), 0);
      wait_source_empty(2000);
    end
    drain("CLOSE_AGE 0");

    // With CLOSE_AGE 1 a close comes 1 to 18 edges after the last beat. The
    // gap is swept one cycle at a time past that bound, so that one trial
    // offers the next first beat two cycles after the close of its queue.
    reg_write(ADDR_CLOSE_AGE, 1);
    for (int gap = 0; gap <= 2 * 1 + 16 + 4; gap++) begin
      voq = (voq + 7) % num_voq;
      add_packet(voq, 65, 0);
      add_packet(voq, 65, gap);
      wait_source_empty(200);
      tick(2 * 1 + 16 + 8);
    end
    drain("first beat after a close");

    // A close of one queue meeting the residue write of another queue's
    // last beat, followed by that queue's next first beat. Both distances
    // are swept, since the ports do not show when the close enters.
    for (int lead = 0; lead <= 8; lead++) begin
      for (int gap = 0; gap <= 6; gap++) begin
        voq = (voq + 7) % num_voq;
        other = (voq + 3) % num_voq;
        add_packet(voq, 65, 0);
        add_packet(other, 65, lead);
        add_packet(other, 65, gap);
        wait_source_empty(200);
        tick(2 * 1 + 16 + 8);
      end
    end
    drain("close meeting a residue write");

    // Two-beat packets taking turns on three queues with 0 to 3 idle cycles
    // between them, so that a close falls due a few cycles after its own
    // queue's last beat while that beat is still in the pipeline.
    for (int round = 0; round < 6; round++) begin
      int turn[3];
      voq = (voq + 7) % num_voq;
      turn = '{voq, (voq + 11) % num_voq, (voq + 29) % num_voq};
      for (int i = 0; i < 60; i++) begin
        random_packet(turn[(round % 2) ? rng.range(0, 2) : i % 3], 65, 128, 0, 3);
      end
      wait_source_empty(2000);
    end
    drain("closes behind the last beat");
    check_counters("close age");
    check_free_cells("close age");
    if (model.early_close_checks == 0 || model.late_close_checks == 0) report("close timing not exercised");

    // The sign-off takes at most twelve runs, so the close race rides here.
    test_close_race();
  endtask

  // R5: PAUSES INSIDE PACKETS AND AN EMPTY FREE LIST
  task automatic test_pause_and_full();
    int age;
    int voq;
    int other;
    int gaps[$];
    logic [31:0] value;
    longint stop;
    watchdog_edges = 40000;
    age = 24;
    program_registers(age, 4, 16);
    grant_mode = GRANT_FAST;

    // a source pausing past the close age
    for (int i = 0; i < 8; i++) begin
      voq = rng.range(0, num_voq - 1);
      gaps = '{0, 3 * age, rng.range(0, 2 * age + 20), 0, age + 3, 0, 0, 2 * age + 17, 0, 0};
      add_packet(voq, (i < 4) ? 200 : rng.range(129, 640), 0);
      add_packet_gaps(voq, (i < 4) ? 200 : rng.range(129, 640), gaps);
      wait_source_empty(4000);
    end

    // a close due while another queue's packet is paused
    for (int i = 0; i < 6; i++) begin
      voq = rng.range(0, num_voq - 1);
      do other = rng.range(0, num_voq - 1); while (other == voq);
      add_packet(other, rng.range(65, 200), 0);
      gaps = '{2, 4 * age, 0, 3 * age + 5, 0};
      add_packet_gaps(voq, rng.range(257, 320), gaps);
      random_packet(other, 65, 200, 0, 3);
      wait_source_empty(4000);
    end
    drain("pauses");

    // a close falling due in the gap of another queue's two-beat packet
    for (int i = 0; i < 6; i++) begin
      voq = rng.range(0, num_voq - 1);
      do other = rng.range(0, num_voq - 1); while (other == voq);
      add_packet(voq, 65, 0);
      gaps = '{2, 2 * age + 16 + 1 + 7 * i};
      add_packet_gaps(other, (i % 2) ? rng.range(66, 127) : 65, gaps);
      wait_source_empty(4000);
      tick(2 * age + 20);
    end
    drain("close in a packet gap");

    // run the free list dry with the scheduler paused
    grant_mode = GRANT_HOLD;
    src_auto = 1;
    auto_pause_percent = 2;
    auto_pause_max = 3 * age;
    stall_run = 0;
    stall_run_max = 0;
    stop = edge_now + 6000;
    while (stall_run < 64 && edge_now < stop) @(posedge clk);
    if (stall_run < 64) report("the ingress never stalled with the scheduler paused");
    reg_read(ADDR_FREE_CELLS, value);
    $display("FREE_CELLS reads %0d with the ingress stalled", value);
    tick(300);
    grant_mode = GRANT_FAST;
    tick(800);
    drain("empty free list");
    check_counters("pauses");
    check_free_cells("pauses");
  endtask

  // R6 AND THE RESETS AT THEIR MINIMUM LENGTH
  task automatic traffic_burst(input int edges);
    src_auto = 1;
    auto_idle_percent = 20;
    auto_gap_max = 8;
    tick(edges);
    src_auto = 0;
    wait_source_empty(4000);
  endtask

  task automatic core_reset_assert();
    src_auto = 0;
    src_flush = 1;
    @(posedge clk);
    rst_n_drive = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    rst_n_drive = 1'b1;
    core_release_edge = edge_now;
  endtask

  // Both resets at their minimum length, each followed by an access at R3.
  task automatic core_reset_minimum(input bit stray);
    core_reset_assert();
    repeat (CORE_RESET_EDGES - 1) @(posedge clk);
    core_reset_release();
    core_access_at_r3(rng.range(0, num_voq - 1), stray);
  endtask


  task automatic test_reset_release();
    logic [31:0] value;
    watchdog_edges = 30000;
    program_registers(48, 4, 16);
    grant_mode = GRANT_FAST;
    traffic_burst(400);
    drain("before the resets");

    // both low, then the AXI reset released alone
    core_reset_assert();
    note_axi_reset_start();
    axi.reset_assert();
    tick(12);
    axi.reset_release();
    note_axi_reset_end();
    axi_access_at_r3(ADDR_ID, ADDR_CLOSE_AGE, 56);
    reg_expect(ADDR_CLOSE_AGE, "AXI reset released alone");
    reg_expect(ADDR_ERR_STRAY, "AXI reset released alone");
    reg_read(ADDR_FREE_CELLS, value);
    if (value != NUM_CELLS) report($sformatf("FREE_CELLS reads %0d in the core reset", value));
    tick(30);
    core_reset_release();
    core_access_at_r3(rng.range(0, num_voq - 1), 0);
    traffic_burst(400);
    drain("after R6");

    // both low, then the core released alone
    core_reset_assert();
    note_axi_reset_start();
    axi.reset_assert();
    tick(10);
    core_reset_release();
    core_access_at_r3(rng.range(0, num_voq - 1), 0);
    tick(20);
    axi.reset_release();
    note_axi_reset_end();
    axi_access_at_r3(ADDR_CLOSE_AGE, ADDR_CLOSE_AGE, 52);
    traffic_burst(300);
    drain("core released first");

    // the core reset alone at its minimum length
    core_reset_minimum(1);
    reg_expect(ADDR_CLOSE_AGE, "core reset alone");
    traffic_burst(300);
    drain("core reset alone");
    check_counters("core reset alone");

    // the AXI reset alone at its minimum length
    axi_reset_minimum(ADDR_REQ_THRESHOLD, 44);
    reg_expect(ADDR_REQ_AGE, "AXI reset alone");
    check_counters("AXI reset alone");
    traffic_burst(300);
    drain("AXI reset alone");

    // both at their minimum length together
    axi_reset_start(ADDR_CLOSE_AGE, 40);
    core_reset_minimum(0);
    axi_reset_finish(ADDR_CLOSE_AGE, 40);
    traffic_burst(300);
    drain("both resets");
    check_counters("both resets");
    check_free_cells("both resets");
  endtask

  // R8: READY INPUTS TOGGLING EVERY CYCLE
  task automatic test_ready_toggle();
    watchdog_edges = 30000;
    program_registers(32, 4, 16);
    req_ready_mode = READY_TOGGLE;
    axi.b_ready_mode = READY_TOGGLE;
    axi.r_ready_mode = READY_TOGGLE;
    grant_mode = GRANT_FAST;
    src_auto = 1;
    auto_idle_percent = 30;
    auto_gap_max = 6;
    for (int i = 0; i < 80; i++) begin
      logic [31:0] value;
      case (rng.range(0, 4))
        0: reg_write(ADDR_CLOSE_AGE, rng.range(16, 64));
        1: reg_write(ADDR_REQ_THRESHOLD, rng.range(1, 16));
        2: reg_write(ADDR_REQ_AGE, rng.range(8, 40));
        3: reg_expect(ADDR_ID, "ready toggle");
        default: reg_read(ADDR_FREE_CELLS, value);
      endcase
      reg_expect(ADDR_CLOSE_AGE, "ready toggle");
      reg_expect(ADDR_REQ_THRESHOLD, "ready toggle");
      reg_expect(ADDR_REQ_AGE, "ready toggle");
    end
    drain("ready toggle");
    check_counters("ready toggle");
    check_free_cells("ready toggle");
  endtask

  // EACH RESET ALONE IN MID-TRAFFIC
  task automatic test_reset_traffic();
    longint dead_start;
    watchdog_edges = 40000;
    program_registers(32, 4, 16);
    grant_mode = GRANT_FAST;
    req_ready_mode = READY_RANDOM;
    src_auto = 1;
    tick(700);

    // core reset alone, with grants in it that must be dropped uncounted
    core_reset_assert();
    repeat (3) @(posedge clk);
    for (int i = 3; i < CORE_RESET_EDGES; i++) forced_grants.push_back(rng.range(0, num_voq - 1));
    repeat (CORE_RESET_EDGES - 4) @(posedge clk);
    core_reset_release();

    // grants at R0 to R2 are dropped uncounted, the one at R3 is counted
    repeat (4) forced_grants.push_back(rng.range(0, num_voq - 1));
    core_access_at_r3(rng.range(0, num_voq - 1), 1);
    check_counters("after the core reset");
    check_free_cells("after the core reset");

    // AXI reset alone; the counters keep their values
    src_auto = 1;
    tick(300);
    for (int i = 0; i < 6; i++) forced_grants.push_back(rng.range(0, num_voq - 1));
    tick(300);
    axi_reset_minimum(ADDR_CLOSE_AGE, 32);
    reg_expect(ADDR_REQ_THRESHOLD, "after the AXI reset");
    reg_expect(ADDR_REQ_AGE, "after the AXI reset");
    reg_expect(ADDR_GRANT_DROPS, "after the AXI reset");
    reg_expect(ADDR_ERR_STRAY, "after the AXI reset");
    reg_write(ADDR_REQ_AGE, 16);
    tick(600);

    // both together at their minimum length
    axi_reset_start(ADDR_REQ_AGE, 32);
    core_reset_minimum(0);
    axi_reset_finish(ADDR_REQ_AGE, 32);
    reg_write(ADDR_REQ_AGE, 16);
    src_auto = 1;
    tick(600);
    drain("reset traffic");
    check_counters("reset traffic");
    check_free_cells("reset traffic");
  endtask

  // RESETS IN EACH CYCLE OF AN AXI TRANSFER
  task automatic test_reset_axi_transfer();
    logic [31:0] value;
    bit done;
    watchdog_edges = 40000;
    program_registers(32, 4, 16);
    grant_mode = GRANT_FAST;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 9; offset++) begin
        for (int op = 0; op < 2; op++) begin
          logic [31:0] data;
          data = rng.range(16, 2000);
          if (op == 0) note_register(ADDR_CLOSE_AGE, reg_close_age, data, edge_now, 0);
          if (kind != 0) begin
            random_packet(rng.range(0, num_voq - 1), 65, 400, 0, 0);
          end
          if (op == 0) axi.start_write(ADDR_CLOSE_AGE, data, 4'hF, offset % 3, (offset + 1) % 3);
          else axi.start_read((offset % 2) ? ADDR_FREE_CELLS : ADDR_ERR_STRAY, offset % 2);
          repeat (offset) @(posedge s_axi_aclk);
          case (kind)
            0: axi_reset_minimum(ADDR_CLOSE_AGE, 32);
            1: core_reset_minimum(0);
            default: begin
              axi_reset_start(ADDR_CLOSE_AGE, 32);
              core_reset_minimum(0);
              axi_reset_finish(ADDR_CLOSE_AGE, 32);
            end
          endcase
          if (kind == 1) begin
            if (op == 0) axi.wait_write(done);
            else axi.wait_read(value, done);
            if (!done) report($sformatf("AXI transfer cut by a core reset at offset %0d", offset));
            if (op == 0) reg_close_age = data & 32'h0000_FFFF;
            note_register(ADDR_CLOSE_AGE, reg_close_age, reg_close_age, edge_now + 6, 1);
            reg_expect(ADDR_CLOSE_AGE, $sformatf("core reset at offset %0d", offset));
          end else begin
            reg_expect(ADDR_REQ_AGE, $sformatf("AXI reset at offset %0d", offset));
            reg_write(ADDR_REQ_AGE, 16);
          end
          wait_source_empty(4000);
        end
      end
    end
    drain("reset in an AXI transfer");
    check_counters("reset in an AXI transfer");
    check_free_cells("reset in an AXI transfer");

    // The sign-off bench has no run to spare, so the lengths sweep runs here.
    test_reset_lengths();
  endtask

  // REGISTERS
  task automatic test_axi_registers();
    logic [31:0] value;
    logic [11:0] unmapped[$];
    logic [11:0] read_only[$];
    logic [11:0] writable[$];
    int voq;
    longint since;
    bit done;
    watchdog_edges = 40000;

    // reset values
    read_only = '{ADDR_ID, ADDR_CONFIG, ADDR_ERR_BAD_VOQ, ADDR_ERR_SHORT, ADDR_ERR_TRUNCATED, ADDR_ERR_STRAY, ADDR_GRANT_DROPS};
    writable = '{ADDR_CLOSE_AGE, ADDR_REQ_THRESHOLD, ADDR_REQ_AGE};
    foreach (read_only[i]) reg_expect(read_only[i], "reset value");
    foreach (writable[i]) reg_expect(writable[i], "reset value");
    reg_read(ADDR_FREE_CELLS, value);
    if (value != NUM_CELLS) report($sformatf("FREE_CELLS reads %0d after reset", value));

    // unmapped addresses
    unmapped = '{12'h008, 12'h00C, 12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h404, 12'h410, 12'h814, 12'hFF0, 12'hFFC};
    foreach (unmapped[i]) reg_expect(unmapped[i], "unmapped read");

    // strobes and masks
    for (int strb = 0; strb < 16; strb++) begin
      foreach (writable[i]) begin
        logic [31:0] data;
        int aw_delay;
        int w_delay;
        data = 32'(rng.next());
        aw_delay = rng.range(0, 3);
        w_delay = rng.range(0, 3);
        reg_write_delayed(writable[i], data, 4'(strb), aw_delay, w_delay);
        reg_expect(writable[i], $sformatf("strobe %0h", strb));
      end
    end
    reg_write(ADDR_CLOSE_AGE, 32'hFFFF_FFFF);
    reg_expect(ADDR_CLOSE_AGE, "all ones");
    reg_write(ADDR_REQ_THRESHOLD, 32'hFFFF_FFFF);
    reg_expect(ADDR_REQ_THRESHOLD, "all ones");

    // address bits 1:0 are ignored
    for (int low = 1; low < 4; low++) begin
      reg_write(ADDR_REQ_AGE | 12'(low), 32'(rng.range(1, 65535)));
      reg_expect(ADDR_REQ_AGE | 12'((low + 1) % 4), "address bits 1:0");
      reg_expect(ADDR_ID | 12'(low), "address bits 1:0");
    end

    // writes to read-only and unmapped addresses are ignored
    foreach (read_only[i]) begin
      axi.write(read_only[i], 32'(rng.next()), 4'hF, 0, 0, done);
      if (!done) report("write to a read-only register not answered");
      reg_expect(read_only[i], "read-only write");
    end
    axi.write(ADDR_FREE_CELLS, 32'h0, 4'hF, 0, 0, done);
    reg_read(ADDR_FREE_CELLS, value);
    if (value != NUM_CELLS) report($sformatf("FREE_CELLS reads %0d after a write to it", value));
    foreach (unmapped[i]) begin
      logic [31:0] data;
      int delay;
      data = 32'(rng.next());
      delay = rng.range(0, 2);
      axi.write(unmapped[i], data, 4'hF, delay, 2 - delay, done);
      if (!done) report("write to an unmapped address not answered");
      reg_expect(unmapped[i], "unmapped write");
    end
    foreach (writable[i]) reg_expect(writable[i], "after ignored writes");

    // write channels in either order
    for (int aw = 0; aw < 4; aw++) begin
      for (int w = 0; w < 4; w++) begin
        reg_write_delayed(ADDR_CLOSE_AGE, 32'(rng.range(1, 65535)), 4'hF, aw, w);
        reg_expect(ADDR_CLOSE_AGE, $sformatf("address after %0d, data after %0d", aw, w));
      end
    end

    // a second write or read offered while the first is in hand
    for (int lead = 0; lead < 2; lead++) begin
      for (int lag = 1; lag <= 5; lag += 2) begin
        logic [31:0] first;
        logic [31:0] second;
        first = 32'(rng.range(1, 65535));
        second = 32'(rng.range(1, 65535));
        note_register(ADDR_CLOSE_AGE, reg_close_age, first, edge_now, 0);
        note_register(ADDR_REQ_AGE, reg_req_age, second, edge_now, 0);
        axi.run_write_pair(ADDR_CLOSE_AGE, first, ADDR_REQ_AGE, second, lead, lag, done);
        if (!done) report("two writes offered back to back did not complete");
        reg_close_age = first;
        reg_req_age = second;
        note_register(ADDR_CLOSE_AGE, first, first, edge_now + 6, 1);
        note_register(ADDR_REQ_AGE, second, second, edge_now + 6, 1);
        reg_expect(ADDR_CLOSE_AGE, $sformatf("first of two writes, %s leading by %0d", lead ? "data" : "address", lag));
        reg_expect(ADDR_REQ_AGE, $sformatf("second of two writes, %s leading by %0d", lead ? "data" : "address", lag));
      end
    end
    begin
      logic [31:0] first;
      logic [31:0] second;
      axi.run_read_pair(ADDR_CLOSE_AGE, ADDR_ID, first, second, done);
      if (!done) report("two reads offered back to back did not complete");
      if (first !== reg_close_age || second !== ID_VALUE) begin
        report($sformatf("two reads back to back give %08h and %08h, expected %08h and %08h", first, second, reg_close_age, ID_VALUE));
      end
    end

    collide();

    // threshold 0 acts as 1, above 16 as 16, REQ_AGE 0 as 1
    program_registers(8, 0, 65535);
    grant_mode = GRANT_FAST;
    voq = 5;
    since = edge_now;
    add_packet(voq, 300, 0);
    wait_source_empty(200);
    tick(100);
    if (last_request_edge[voq] <= since || last_request_aged[voq]) report("REQ_THRESHOLD 0 does not act as 1");
    drain("REQ_THRESHOLD 0");
    reg_write(ADDR_REQ_THRESHOLD, 20);
    voq = 9;
    since = edge_now;
    add_packet(voq, 16 * CELL_BYTES, 0);
    wait_source_empty(400);
    tick(100);
    if (last_request_edge[voq] <= since || last_request_count[voq] != 16 || last_request_aged[voq]) begin
      report("REQ_THRESHOLD 20 does not act as 16");
    end
    drain("REQ_THRESHOLD 20");
    reg_write(ADDR_REQ_THRESHOLD, 16);
    reg_write(ADDR_REQ_AGE, 0);
    voq = 13;
    since = edge_now;
    add_packet(voq, 100, 0);
    wait_source_empty(200);
    tick((2 * 8 + 16) + (2 * 1 + 16) + 64);
    if (last_request_edge[voq] <= since || !last_request_aged[voq]) report("REQ_AGE 0 does not act as 1");
    reg_write(ADDR_REQ_AGE, 16);
    drain("registers");
    check_counters("registers");
    check_free_cells("registers");

    // The sign-off bench has no run to spare, so the response cases run here.
    test_axi_responses();
  endtask

  // A read taken at the same edge as the later of the two write channels
  // returns the value from before the write.
  task automatic collide();
    int hits;
    hits = 0;
    for (int trial = 0; trial < 40 && hits < 8; trial++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] value;
      bit write_done;
      bit read_done;
      longint later;
      old_value = reg_req_age;
      do new_value = 32'(rng.range(1, 65535)); while (new_value == old_value);
      note_register(ADDR_REQ_AGE, old_value, new_value, edge_now, 0);
      axi.start_write(ADDR_REQ_AGE, new_value, 4'hF, (trial % 5 == 4) ? 1 : 0, (trial % 5 == 3) ? 1 : 0);
      axi.start_read(ADDR_REQ_AGE, trial % 3);
      axi.wait_write(write_done);
      axi.wait_read(value, read_done);
      reg_req_age = new_value;
      note_register(ADDR_REQ_AGE, new_value, new_value, edge_now + 6, 1);
      later = (axi.aw_edge > axi.w_edge) ? axi.aw_edge : axi.w_edge;
      if (!write_done || !read_done) report("collision transfer not completed");
      if (axi.ar_edge == later) begin
        hits++;
        if (value !== old_value) report($sformatf("read taken with the write at AXI edge %0d returned %08h, value before the write %08h", later, value, old_value));
      end else if (axi.ar_edge > axi.b_edge && value !== new_value) begin
        report($sformatf("read taken after the write response returned %08h, expected %08h", value, new_value));
      end
    end
    $display("%0d reads met a write at one edge", hits);
    if (hits == 0) report("no read met a write at the same edge");
  endtask

  // FRAMING ERRORS
  task automatic test_framing();
    int voq;
    int fresh;
    int other;
    watchdog_edges = 40000;
    program_registers(32, 4, 16);
    grant_mode = GRANT_FAST;
    fresh = 40;

    // one-beat packets
    for (int i = 0; i < 4; i++) begin
      voq = rng.range(0, 39);
      random_beat(1, 1, voq, 0, 3);
      random_packet(voq, 65, 300, 0, 3);
    end
    wait_source_empty(2000);
    check_counters("one-beat packets");

    // a first beat followed by another first beat
    for (int i = 0; i < 4; i++) begin
      voq = rng.range(0, 39);
      other = (i % 2) ? voq : rng.range(0, 39);
      add_beat(1, 0, 0, voq, rng.range(0, 3));
      add_packet(other, rng.range(65, 300), (i == 2) ? 20 : 0);
    end
    wait_source_empty(2000);
    check_counters("first beat after first beat");

    // truncated packets; fresh queues keep the packet end off a cell boundary
    for (int i = 0; i < 6; i++) begin
      int length;
      length = (i % 3 == 0) ? 2 : (i % 3 == 1) ? 3 : 5;
      voq = fresh++;
      other = (i < 3) ? voq : rng.range(0, 39);
      add_beat(1, 0, 0, voq, 0);
      for (int b = 1; b < length; b++) add_beat(0, 0, 0, voq, (b == 1 && i == 1) ? 40 : 0);
      random_packet(other, 65, 300, 0, 2);
      if (other != voq) add_packet(voq, rng.range(65, 300), 0);
    end
    wait_source_empty(2000);
    check_counters("truncated packets");

    // beats outside a packet
    for (int i = 0; i < 4; i++) begin
      random_beat(0, i % 2, rng.range(0, 63), 0, 3);
      if (i == 2) add_beat(0, 0, 0, rng.range(0, 63), 0);
    end
    add_beat(1, 1, 10, rng.range(0, 39), 0);
    add_beat(0, 0, 0, rng.range(0, 39), 0);
    add_beat(0, 1, 5, rng.range(0, 39), 0);
    random_packet(rng.range(0, 39), 65, 300, 0, 0);
    wait_source_empty(2000);
    check_counters("stray beats");

    // a one-beat packet ends an open packet
    for (int i = 0; i < 2; i++) begin
      voq = fresh++;
      add_beat(1, 0, 0, voq, 0);
      add_beat(0, 0, 0, voq, 0);
      random_beat(1, 1, rng.range(0, 39), 0, 0);
      add_packet(voq, rng.range(65, 300), 0);
    end
    wait_source_empty(2000);
    check_counters("one-beat packet after an open packet");

    // tags at or above NUM_VOQ: the packet is dropped up to its last beat or
    // the next first beat, and a beat after its last beat is stray
    if (num_voq < VOQ_TAGS) begin
      int bad;
      for (int i = 0; i < 4; i++) begin
        bad = rng.range(num_voq, VOQ_TAGS - 1);
        random_packet(bad, 65, 400, 0, 2);
        random_packet(rng.range(0, 39), 65, 300, 0, 0);
      end
      bad = rng.range(num_voq, VOQ_TAGS - 1);
      add_beat(1, 0, 0, bad, 0);
      add_beat(0, 0, 0, bad, 0);
      random_packet(rng.range(0, 39), 65, 300, 0, 0);
      random_packet(bad, 130, 200, 0, 0);
      add_beat(0, 0, 0, bad, 0);
      random_packet(rng.range(0, 39), 65, 300, 0, 0);
      wait_source_empty(2000);
      check_counters("tags at or above NUM_VOQ");
      if (model.count_bad_voq == 0) report("no packet with a bad tag was checked");
    end else begin
      $display("NUM_VOQ is %0d, so every tag is valid", num_voq);
    end

    // the same cases mixed into ordinary traffic
    for (int i = 0; i < 60; i++) begin
      voq = rng.range(0, 39);
      case (rng.range(0, 5))
        0: random_beat(1, 1, voq, 0, 2);
        1: add_beat(1, 0, 0, voq, rng.range(0, 2));
        2: random_beat(0, rng.chance(50), voq, 0, 2);
        default: ;
      endcase
      random_packet(voq, 65, 640, 0, 2);
    end
    drain("framing");
    check_counters("framing");
    cut_while_stopped();
    check_free_cells("framing");
    if (model.truncated_ends == 0) report("no truncated packet end was checked");

    // The sign-off bench has no run to spare, so the bad tags run here.
    test_bad_tags();
  endtask

  // A first beat that cuts a packet while the pipeline is stopped must still
  // count once. With the scheduler paused, one packet takes every free cell
  // and its last beat takes the last one. The stall then starts while the
  // second middle beat of the next packet waits in I1 for the cutting first
  // beat behind it. Every queue is empty after a drain, so the fill of each
  // open cell is zero.
  task automatic cut_while_stopped();
    logic [31:0] value;
    int filler;
    int victim;
    int cutter;
    longint stop;
    grant_mode = GRANT_HOLD;
    tick(16);
    reg_read(ADDR_FREE_CELLS, value);
    filler = rng.range(0, 39);
    victim = (filler + 1 + rng.range(0, 37)) % 40;
    cutter = rng.range(0, 39);
    add_packet(filler, value * CELL_BYTES, 0);
    add_beat(1, 0, 0, victim, 0);
    add_beat(0, 0, 0, victim, 0);
    add_beat(0, 0, 0, victim, 0);
    add_packet(cutter, rng.range(257, 400), 0);
    stall_run = 0;
    stop = edge_now + value * 4 + 400;
    while (stall_run < 40 && edge_now < stop) @(posedge clk);
    if (stall_run < 40) report($sformatf("the ingress did not stop after %0d cells were taken", value));
    check_counters("a packet cut while the pipeline is stopped");
    grant_mode = GRANT_FAST;
    drain("a packet cut while the pipeline is stopped");
    check_counters("after a packet cut while the pipeline is stopped");
  endtask

  // GRANTS
  task automatic test_grants();
    int drops_before;
    int requests_before;
    int voq;
    int first;
    longint stop;
    watchdog_edges = 120000;
    program_registers(32, 4, 16);

    // grants for queues that asked for nothing, and for tags at or above NUM_VOQ
    for (int i = 0; i < 12; i++) forced_grants.push_back(rng.range(0, num_voq - 1));
    for (int i = num_voq; i < VOQ_TAGS; i++) forced_grants.push_back(i);
    tick(20);
    check_counters("unrequested grants");

    // a burst of grants for a full credit window
    grant_mode = GRANT_HOLD;
    for (int i = 0; i < 30; i++) add_packet(rng.range(0, 5), CELL_BYTES, 0);
    stop = edge_now + 3000;
    while (requested_total - started_total < CREDIT_WINDOW && edge_now < stop) @(posedge clk);
    if (requested_total - started_total < CREDIT_WINDOW) report("the credit window never filled");
    tick(50);
    drops_before = expected_drops;
    first = grant_edges.size();
    egress_run_max = 0;
    grant_mode = GRANT_FAST;
    tick(CREDIT_WINDOW + 4);
    for (int i = first + 1; i < first + CREDIT_WINDOW && i < grant_edges.size(); i++) begin
      if (grant_edges[i] != grant_edges[i - 1] + 1) report("the burst of grants was not on consecutive edges");
    end
    tick(4 * CREDIT_WINDOW + 10);
    if (egress_run_max < 4 * CREDIT_WINDOW) report($sformatf("a burst of %0d grants gave at most %0d egress beats in a row", CREDIT_WINDOW, egress_run_max));
    if (expected_drops != drops_before) report("bench: a requested grant was counted as dropped");
    drain("grant burst");
    check_counters("grant burst");

    // one queue, one request of 16 cells and 16 grants on consecutive edges
    reg_write(ADDR_REQ_THRESHOLD, CREDIT_WINDOW);
    reg_write(ADDR_REQ_AGE, 4000);
    grant_mode = GRANT_HOLD;
    voq = rng.range(0, num_voq - 1);
    requests_before = requests_seen;
    add_packet(voq, CREDIT_WINDOW * CELL_BYTES, 0);
    stop = edge_now + 2000;
    while (requested_total - started_total < CREDIT_WINDOW && edge_now < stop) @(posedge clk);
    if (requests_seen != requests_before + 1 || last_request_count[voq] != CREDIT_WINDOW) begin
      report($sformatf("16 cells of queue %0d gave %0d requests, the last for %0d cells", voq, requests_seen - requests_before, last_request_count[voq]));
    end
    tick(50);
    drops_before = expected_drops;
    first = grant_edges.size();
    egress_run_max = 0;
    grant_mode = GRANT_FAST;
    tick(CREDIT_WINDOW + 4);
    if (grant_edges.size() - first != CREDIT_WINDOW) report($sformatf("%0d grants in the burst for queue %0d", grant_edges.size() - first, voq));
    for (int i = first + 1; i < first + CREDIT_WINDOW && i < grant_edges.size(); i++) begin
      if (grant_edges[i] != grant_edges[i - 1] + 1) report("the burst of grants for one queue was not on consecutive edges");
    end
    tick(4 * CREDIT_WINDOW + 10);
    if (egress_run_max < 4 * CREDIT_WINDOW) report($sformatf("16 grants for queue %0d gave at most %0d egress beats in a row", voq, egress_run_max));
    if (expected_drops != drops_before) report("bench: a requested grant was counted as dropped");
    drain("grant burst for one queue");
    check_counters("grant burst for one queue");

    // round robin over every queue
    // The window is filled from queue 0 first, so that all queues become
    // ready with no room and are then released one cell at a time.
    reg_write(ADDR_REQ_THRESHOLD, 1);
    grant_mode = GRANT_HOLD;
    add_packet(0, CREDIT_WINDOW * CELL_BYTES, 0);
    stop = edge_now + 2000;
    while (requested_total - started_total < CREDIT_WINDOW && edge_now < stop) @(posedge clk);
    if (requested_total - started_total < CREDIT_WINDOW) report("the credit window never filled for the round-robin check");
    for (int queue = 0; queue < num_voq; queue++) fair_queues.push_back(queue);
    foreach (fair_queues[i]) add_packet(fair_queues[i], 3 * CELL_BYTES, 0);
    wait_source_empty(1000);
    tick(300);
    foreach (fair_queues[i]) begin
      fair_requests[fair_queues[i]] = 0;
      fair_waiting[fair_queues[i]] = 3;
    end
    stop = edge_now + 16 * (CREDIT_WINDOW + 3 * fair_queues.size()) + 2000;
    for (int granted = 0; granted < CREDIT_WINDOW + 3 * fair_queues.size() && edge_now < stop; ) begin
      int credit;
      credit = next_credit();
      if (credit >= 0) begin
        forced_grants.push_back(credit);
        granted++;
      end
      tick(16);
    end
    foreach (fair_queues[i]) begin
      if (fair_requests[fair_queues[i]] < 2) report($sformatf("round robin: queue %0d had only %0d requests", fair_queues[i], fair_requests[fair_queues[i]]));
    end
    fair_queues.delete();
    drain("round robin");
    check_counters("round robin");
    reg_write(ADDR_REQ_THRESHOLD, 4);

    // stray grants before and after the request of one committed cell
    grant_mode = GRANT_HOLD;
    voq = rng.range(0, num_voq - 1);
    add_packet(voq, CELL_BYTES, 0);
    wait_source_empty(200);
    tick(40);
    forced_grants.push_back(voq);
    tick(4);
    requests_before = requests_seen;
    reg_write(ADDR_REQ_AGE, 16);
    stop = edge_now + 500;
    while (requests_seen == requests_before && edge_now < stop) @(posedge clk);
    if (requests_seen == requests_before) report($sformatf("no request for the committed cell of queue %0d", voq));
    forced_grants.push_back(voq);
    forced_grants.push_back(voq);
    tick(20);
    check_counters("stray grants");
    drain("stray grants");

    // grants taken at the edge of their request
    grant_mode = GRANT_SAME_EDGE;
    src_auto = 1;
    auto_idle_percent = 40;
    auto_gap_max = 10;
    tick(1500);
    drain("same-edge grants");
    check_counters("same-edge grants");
    if (same_edge_grants < 5) report($sformatf("only %0d grants met their own request", same_edge_grants));

    // grants beyond what a queue asked for
    for (int i = 0; i < 6; i++) forced_grants.push_back(rng.range(0, 5));
    tick(20);
    check_counters("grants beyond the requests");

    // sparse traffic, each grant finding nothing waiting
    grant_mode = GRANT_RANDOM;
    grant_percent = 30;
    src_auto = 1;
    auto_idle_percent = 90;
    auto_gap_max = 60;
    tick(2000);
    drain("sparse grants");
    check_counters("grants");
    check_free_cells("grants");
    if (idle_grants < 10) report($sformatf("only %0d grants found nothing waiting", idle_grants));

    // the counters saturate at 0xFFFF
    grant_mode = GRANT_HOLD;
    begin
      int grants_pushed;
      int beats_pushed;
      grants_pushed = 0;
      beats_pushed = 0;
      while (grants_pushed < 65600 || beats_pushed < 65600) begin
        if (forced_grants.size() < 32 && grants_pushed < 65600) begin
          repeat (32) forced_grants.push_back(rng.range(0, num_voq - 1));
          grants_pushed += 32;
        end
        if (beats.size() < 32 && beats_pushed < 65600) begin
          repeat (32) add_beat(0, rng.chance(50), 0, 0, 0);
          beats_pushed += 32;
        end
        @(posedge clk);
      end
    end
    wait_source_empty(200);
    while (forced_grants.size() > 0) @(posedge clk);
    check_counters("saturated counters");

    // The sign-off bench has no run to spare, so the credit window cases run here.
    test_credit_window();
  endtask

endmodule
