  // CREDIT WINDOW
  // A window place is free again from the edge that samples its cell's
  // eg_first, which is the cell's last bank read.
  localparam int TURNOVER_EDGES = 2;               // from that edge to the next request
  localparam int ROUND_TRIP = 56;                  // the longest that the specification allows
  localparam real EGRESS_RATE_MIN = 98.0;

  // DELAYED GRANTS
  // Each requested cell gets a grant grant_delay edges after the edge that
  // took its request, one grant an edge, in request order.
  function automatic void delay_grants(int voq, int count);
    longint due;
    due = edge_now + grant_delay;
    repeat (count) begin
      delayed_edges.push_back(due);
      delayed_voqs.push_back(voq);
    end
  endfunction

  function automatic int next_delayed();
    if (delayed_edges.size() == 0 || delayed_edges[0] > edge_now) return -1;
    void'(delayed_edges.pop_front());
    return delayed_voqs.pop_front();
  endfunction

  // Cells requested before the switch have waited longer than the round
  // trip, so their grants are due at once.
  function automatic void start_delayed_grants(int delay);
    delayed_edges.delete();
    delayed_voqs.delete();
    grant_delay = delay;
    foreach (credits[voq]) begin
      repeat (credits[voq]) begin
        delayed_edges.push_back(edge_now);
        delayed_voqs.push_back(voq);
      end
    end
    grant_mode = GRANT_DELAYED;
  endfunction

  task automatic test_credit_window();
    if (watchdog_edges < edge_now + 20000) watchdog_edges = edge_now + 20000;
    req_ready_mode = READY_ALWAYS;
    credit_turnover();
    credit_rate();
  endtask

  // TURNOVER
  // With the window full and cells waiting, one grant at a time must bring
  // the next request no earlier than the eg_first of its cell and no later
  // than two edges after it.
  task automatic credit_turnover();
    int     voq;
    int     requests_before;
    int     started_before;
    longint grant_edge;
    longint first_edge;
    longint request_edge;
    longint stop;
    program_registers(60000, 1, 65535);
    grant_mode = GRANT_HOLD;
    for (int i = 0; i < 40; i++) add_packet(i % 8, CELL_BYTES, 0);
    wait_source_empty(400);
    stop = edge_now + 1000;
    while (requested_total - started_total < CREDIT_WINDOW && edge_now < stop) @(posedge clk);
    if (requested_total - started_total < CREDIT_WINDOW) report("turnover: the credit window never filled");

    // full window
    requests_before = requests_seen;
    tick(200);
    if (requests_seen != requests_before) report($sformatf("turnover: %0d requests while the window was full", requests_seen - requests_before));
    if (model.pending_bytes() < (requested_total - started_total + 1) * CELL_BYTES) report("turnover: no cell left waiting behind the full window");

    // one grant at a time
    for (int turn = 0; turn < 8; turn++) begin
      voq = next_credit();
      requests_before = requests_seen;
      started_before = started_total;
      first_edge = -1;
      request_edge = -1;
      forced_grants.push_back(voq);
      @(posedge clk);
      grant_edge = grant_edges[grant_edges.size() - 1];
      stop = grant_edge + GRANT_LATENCY + 40;
      while ((first_edge < 0 || request_edge < 0) && edge_now < stop) begin
        @(posedge clk);
        if (first_edge < 0 && started_total != started_before) first_edge = edge_now;
        if (request_edge < 0 && requests_seen != requests_before) request_edge = edge_now;
      end
      $display("turnover %0d: grant for queue %0d at edge %0d, eg_first at %0d, next request at %0d (eg_first + %0d)",
               turn, voq, grant_edge, first_edge, request_edge, request_edge - first_edge);
      if (first_edge < 0 || request_edge < 0) begin
        report($sformatf("turnover: grant at edge %0d gave no cell or no further request by edge %0d", grant_edge, stop));
      end else if (request_edge < first_edge) begin
        report($sformatf("turnover: request at edge %0d, before the last bank read of the granted cell at edge %0d", request_edge, first_edge));
      end else if (request_edge > first_edge + TURNOVER_EDGES) begin
        report($sformatf("turnover: request at edge %0d, %0d edges after the eg_first of the cell that freed its place, at most %0d",
                         request_edge, request_edge - first_edge, TURNOVER_EDGES));
      end
      tick(8);
    end

    reg_write(ADDR_CLOSE_AGE, 32);
    drain("credit window turnover");
    check_counters("credit window turnover");
  endtask

  // EGRESS RATE
  // Queues filled behind a full window, then a scheduler that grants each
  // requested cell a round trip after its request. The rate is the
  // workload's egress_rate_pct, taken over 4000 edges. +round_trip=N runs
  // the case at another round trip.
  task automatic credit_rate();
    real rate;
    int  round_trip;
    round_trip = ROUND_TRIP;
    void'($value$plusargs("round_trip=%d", round_trip));
    program_registers(1024, 1, 256);
    grant_mode = GRANT_HOLD;
    auto_voq_low = 0;
    auto_voq_high = num_voq - 1;
    auto_min_beats = 2;
    auto_max_beats = 8;
    auto_idle_percent = 0;
    auto_pause_percent = 0;
    src_auto = 1;
    tick(640);

    // measure
    start_delayed_grants(round_trip);
    fig_edges = 0;
    fig_valid_cycles = 0;
    fig_stall_cycles = 0;
    fig_taken = 0;
    fig_pending_cycles = 0;
    fig_egress_cycles = 0;
    fig_on = 1;
    tick(4000);
    fig_on = 0;
    rate = (fig_pending_cycles == 0) ? 0.0 : 100.0 * real'(fig_egress_cycles) / real'(fig_pending_cycles);
    $display("egress window of %0d edges: %0d with a granted cell unsent, %0d with eg_valid", fig_edges, fig_pending_cycles, fig_egress_cycles);
    $display("egress at a round trip of %0d cycles: %0.2f%%", round_trip, rate);
    if (rate < EGRESS_RATE_MIN) report($sformatf("egress rate %0.2f%% at a round trip of %0d cycles, below %0.1f%%", rate, round_trip, EGRESS_RATE_MIN));

    src_auto = 0;
    auto_max_beats = 10;
    drain("credit window rate");
    check_counters("credit window rate");
    check_free_cells("credit window rate");
  endtask
