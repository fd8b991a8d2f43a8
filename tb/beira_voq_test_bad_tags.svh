  // BAD TAGS
  // Tags from NUM_VOQ to 63 on first beats and grants, first with no other
  // traffic and then among packets of good queues, with register accesses
  // around them.

  localparam int BAD_TAGS_SETTLE = 40;      // edges for an event to reach its counter

  bit           bad_tags_checking;
  bit           bad_tags_core_known;        // judged at the previous check
  bit           bad_tags_axi_known;
  string        bad_tags_plusarg;
  longint       bad_tags_known_edges;
  int           bad_tags_reads;
  int           bad_tags_writes;
  int           bad_tags_fresh;             // next unused queue for a truncated packet
  logic [11:0]  bad_tags_read_addr;
  logic [31:0]  bad_tags_read_low;
  bit           bad_tags_write_on;
  logic [11:0]  bad_tags_write_addr;
  logic [31:0]  bad_tags_write_value;

  initial begin
    bad_tags_checking = $value$plusargs("test=%s", bad_tags_plusarg) && bad_tags_plusarg == "bad_tags";
    bad_tags_known_edges = 0;
  end

  // The divider's start value is seen at the pin before the first edge of
  // clk. +aclk_start=N asks for the pin at N there.
  initial begin
    int start;
    #0.1;
    if (bad_tags_checking) $display("bad tags: s_axi_aclk starts at %b", s_axi_aclk);
    if ($value$plusargs("aclk_start=%d", start) && s_axi_aclk !== 1'(start)) begin
      report($sformatf("s_axi_aclk starts at %b, the run asks for %0d", s_axi_aclk, start));
    end
  end

  // UNKNOWN OUTPUTS
  // Every output but scan_out is checked at each falling edge of clk, where
  // it holds the value that the next rising edge samples. In a netlist
  // scan_out follows the last flop of its chain, which may be a data flop
  // that no reset clears, so it is left out. The judging flags of the bench
  // rise in the cycle before E3 of a domain's first reset, so a domain is
  // checked from the check after the one that first sees its flag.
  always @(negedge clk) begin
    if (bad_tags_checking) check_known_outputs();
  end

  function automatic string unknown_name(string name, bit unknown);
    return unknown ? {" ", name} : "";
  endfunction

  function automatic void check_known_outputs();
    string names;
    bit core_known;
    bit axi_known;
    core_known = bad_tags_core_known;
    axi_known = bad_tags_axi_known;
    bad_tags_core_known = core_judging;
    bad_tags_axi_known = axi.judging;
    names = unknown_name("s_axi_aclk", $isunknown(s_axi_aclk));
    if (core_known) begin
      names = {names,
               unknown_name("in_ready", $isunknown(in_ready)),
               unknown_name("eg_valid", $isunknown(eg_valid)),
               unknown_name("eg_first", $isunknown(eg_first)),
               unknown_name("eg_last", $isunknown(eg_last)),
               unknown_name("eg_voq", $isunknown(eg_voq)),
               unknown_name("eg_desc", $isunknown(eg_desc)),
               unknown_name("eg_data", $isunknown(eg_data)),
               unknown_name("req_valid", $isunknown(req_valid)),
               unknown_name("req_data", $isunknown(req_data))};
    end
    if (axi_known) begin
      names = {names,
               unknown_name("s_axi_awready", $isunknown(s_axi_awready)),
               unknown_name("s_axi_wready", $isunknown(s_axi_wready)),
               unknown_name("s_axi_bvalid", $isunknown(s_axi_bvalid)),
               unknown_name("s_axi_bresp", $isunknown(s_axi_bresp)),
               unknown_name("s_axi_arready", $isunknown(s_axi_arready)),
               unknown_name("s_axi_rvalid", $isunknown(s_axi_rvalid)),
               unknown_name("s_axi_rdata", $isunknown(s_axi_rdata)),
               unknown_name("s_axi_rresp", $isunknown(s_axi_rresp))};
    end
    if (core_known && axi_known) bad_tags_known_edges++;
    if (names != "") report($sformatf("unknown outputs:%s", names));
  endfunction

  // REGISTER ACCESS AROUND THE STIMULUS
  // A counter may or may not include the events of the cycles around the
  // read, so it must lie between a settled value from before the read and
  // its value when the read ends. FREE_CELLS is exact while
  // no queue has taken traffic. Every other register reads exactly, and the
  // write never goes to the register being read.
  function automatic bit is_counter(logic [11:0] addr);
    return addr inside {ADDR_ERR_BAD_VOQ, ADDR_ERR_SHORT, ADDR_ERR_TRUNCATED, ADDR_ERR_STRAY, ADDR_GRANT_DROPS};
  endfunction

  function automatic logic [11:0] access_address(int index);
    logic [11:0] reads[$];
    reads = '{ADDR_ERR_BAD_VOQ, ADDR_GRANT_DROPS, ADDR_FREE_CELLS, ADDR_CONFIG, ADDR_ERR_STRAY, ADDR_ERR_SHORT,
              ADDR_ID, ADDR_ERR_TRUNCATED, ADDR_CLOSE_AGE, ADDR_REQ_AGE, ADDR_REQ_THRESHOLD};
    return reads[index % reads.size()];
  endfunction

  function automatic void access_start(int index, bit with_write, logic [31:0] low);
    logic [11:0] writes[$];
    int aw_delay;
    int w_delay;
    writes = '{ADDR_CLOSE_AGE, ADDR_ERR_BAD_VOQ, ADDR_REQ_AGE, ADDR_GRANT_DROPS, ADDR_REQ_THRESHOLD, ADDR_FREE_CELLS,
               ADDR_CONFIG, ADDR_ERR_STRAY};
    bad_tags_read_addr = access_address(index);
    bad_tags_read_low = low;
    axi.start_read(bad_tags_read_addr, rng.range(0, 2));
    bad_tags_reads++;
    bad_tags_write_on = with_write;
    if (!with_write) return;
    bad_tags_write_addr = writes[index % writes.size()];
    if (bad_tags_write_addr == bad_tags_read_addr) bad_tags_write_addr = writes[(index + 1) % writes.size()];
    case (bad_tags_write_addr)
      ADDR_CLOSE_AGE:     bad_tags_write_value = 32'(rng.range(24, 48));
      ADDR_REQ_AGE:       bad_tags_write_value = 32'(rng.range(8, 32));
      ADDR_REQ_THRESHOLD: bad_tags_write_value = 32'(rng.range(1, 8));
      default:            bad_tags_write_value = 32'(rng.next());
    endcase
    aw_delay = rng.range(0, 2);
    w_delay = rng.range(0, 2);
    note_register(bad_tags_write_addr, expected_register(bad_tags_write_addr), bad_tags_write_value, edge_now, 0);
    axi.start_write(bad_tags_write_addr, bad_tags_write_value, 4'hF, aw_delay, w_delay);
    bad_tags_writes++;
  endfunction

  task automatic access_finish(input string what, input bit idle);
    logic [31:0] value;
    logic [31:0] expected;
    bit done;
    axi.wait_read(value, done);
    if (!done) report($sformatf("%s: read of %03h not completed", what, bad_tags_read_addr));
    expected = expected_register(bad_tags_read_addr);
    if (is_counter(bad_tags_read_addr)) begin
      if (value < bad_tags_read_low || value > expected) begin
        report($sformatf("%s: counter %03h reads %0d, expected %0d to %0d", what, bad_tags_read_addr, value, bad_tags_read_low, expected));
      end
    end else if (bad_tags_read_addr == ADDR_FREE_CELLS) begin
      if ((idle && value != NUM_CELLS) || value > NUM_CELLS) report($sformatf("%s: FREE_CELLS reads %0d", what, value));
    end else if (value !== expected) begin
      report($sformatf("%s: register %03h reads %08h, expected %08h", what, bad_tags_read_addr, value, expected));
    end
    if (!bad_tags_write_on) return;
    axi.wait_write(done);
    if (!done) report($sformatf("%s: write to %03h not completed", what, bad_tags_write_addr));
    case (bad_tags_write_addr)
      ADDR_CLOSE_AGE:     reg_close_age = bad_tags_write_value;
      ADDR_REQ_THRESHOLD: reg_req_threshold = bad_tags_write_value;
      ADDR_REQ_AGE:       reg_req_age = bad_tags_write_value;
      default: ;
    endcase
    note_register(bad_tags_write_addr, expected_register(bad_tags_write_addr), expected_register(bad_tags_write_addr), edge_now + 6, 1);

    // a write to a read-only register changes nothing
    if (bad_tags_write_addr == ADDR_FREE_CELLS) begin
      if (idle) begin
        reg_read(ADDR_FREE_CELLS, value);
        if (value != NUM_CELLS) report($sformatf("%s: FREE_CELLS reads %0d after a write to it", what, value));
      end
    end else if (idle || !is_counter(bad_tags_write_addr)) begin
      reg_expect(bad_tags_write_addr, $sformatf("%s, after a write", what));
    end
  endtask

  task automatic wait_stimulus(input int limit);
    longint stop;
    wait_source_empty(limit);
    stop = edge_now + longint'(limit);
    while (forced_grants.size() > 0 && edge_now < stop) @(posedge clk);
    if (forced_grants.size() > 0) report("bench: forced grants not driven");
  endtask

  // PACKETS WITH A BAD TAG
  // Shapes 0 to 3 touch no good queue.
  function automatic void add_bad_packet(int tag, int other_tag, int shape);
    int gaps[$];
    int good;
    good = rng.range(0, 39);
    case (shape)
      // two beats
      0: random_packet(tag, 65, 128, 0, 3);

      // several beats with pauses
      1: begin
        gaps = '{0, 2, 0, 5, 1, 0, 3};
        add_packet_gaps(tag, rng.range(129, 448), gaps);
      end

      // a stray beat after the last beat
      2: begin
        random_packet(tag, 65, 256, 0, 2);
        random_beat(0, rng.chance(50), tag, 0, 1);
      end

      // cut by another bad first beat, once after a middle beat and once at once
      3: begin
        add_beat(1, 0, 0, tag, 0);
        add_beat(0, 0, 0, tag, 0);
        add_beat(1, 0, 0, other_tag, 0);
        random_packet(tag, 65, 200, 0, 0);
      end

      // cut by a first beat of a good queue
      4: begin
        add_beat(1, 0, 0, tag, 0);
        add_beat(0, 0, 0, tag, rng.range(0, 2));
        random_packet(good, 65, 300, 0, 0);
      end

      // a good packet of two beats cut by the bad first beat, on a queue of
      // its own so that its end stays off a cell boundary
      5: begin
        add_beat(1, 0, 0, bad_tags_fresh, 0);
        add_beat(0, 0, 0, bad_tags_fresh, 0);
        random_packet(tag, 65, 300, 0, 0);
        bad_tags_fresh++;
      end

      // a good first beat alone, dropped as a one-beat packet
      6: begin
        add_beat(1, 0, 0, good, 0);
        random_packet(tag, 65, 300, 0, 0);
      end

      // a bad packet paused past 2 x CLOSE_AGE + 16 while a close is due
      default: begin
        random_packet(good, 65, 200, 0, 0);
        gaps = '{0, 2 * reg_close_age + 20, 0};
        add_packet_gaps(tag, rng.range(129, 192), gaps);
      end
    endcase
  endfunction

  // A one-beat packet with a bad tag counts in ERR_BAD_VOQ alone.
  task automatic one_beat_bad_tag(input int tag);
    logic [31:0] short_before;
    logic [31:0] bad_before;
    logic [31:0] short_after;
    logic [31:0] bad_after;
    tick(BAD_TAGS_SETTLE);
    reg_read(ADDR_ERR_SHORT, short_before);
    reg_read(ADDR_ERR_BAD_VOQ, bad_before);
    random_beat(1, 1, tag, 0, 2);
    forced_grants.push_back(tag);
    wait_stimulus(200);
    tick(BAD_TAGS_SETTLE);
    reg_read(ADDR_ERR_SHORT, short_after);
    reg_read(ADDR_ERR_BAD_VOQ, bad_after);
    if (bad_after != bad_before + 1 || short_after != short_before) begin
      report($sformatf("one-beat packet with tag %0d: ERR_SHORT %0d to %0d, ERR_BAD_VOQ %0d to %0d, expected one count in ERR_BAD_VOQ",
                       tag, short_before, short_after, bad_before, bad_after));
    end
  endtask

  // NO OTHER TRAFFIC
  // The read is offered with the stimulus, and the first beat waits 0 to 8
  // cycles, so that the read lands before, inside or after the beats.
  task automatic bad_tags_alone();
    int tags;
    int requests_before;
    int cells_before;
    logic [31:0] value;
    tags = VOQ_TAGS - num_voq;
    requests_before = requests_seen;
    cells_before = cells_seen;
    stall_run_max = 0;
    for (int i = 0; i < tags; i++) begin
      int tag;
      tag = num_voq + i;
      if (i % 4 == 0) one_beat_bad_tag(tag);
      add_bad_packet(tag, num_voq + (i + 5) % tags, i % 4);
      beats[0].gap = 16'(rng.range(0, 8));
      repeat (rng.range(1, 3)) forced_grants.push_back(tag);
      access_start(i, i % 2 == 1, expected_register(access_address(i)));
      wait_stimulus(400);
      tick(BAD_TAGS_SETTLE);
      access_finish($sformatf("tag %0d alone", tag), 1);
      reg_expect(ADDR_ERR_BAD_VOQ, $sformatf("tag %0d alone", tag));
      reg_expect(ADDR_GRANT_DROPS, $sformatf("tag %0d alone", tag));
      if (i % 4 == 3) check_counters($sformatf("tags up to %0d alone", tag));
    end
    reg_read(ADDR_FREE_CELLS, value);
    if (value != NUM_CELLS) report($sformatf("FREE_CELLS reads %0d after bad tags alone", value));
    reg_expect(ADDR_CONFIG, "bad tags alone");
    if (requests_seen != requests_before) report($sformatf("%0d requests while only bad tags arrived", requests_seen - requests_before));
    if (cells_seen != cells_before) report($sformatf("%0d cells sent while only bad tags arrived", cells_seen - cells_before));
    if (model.queues_touched() != 0) report("bench: a good queue was touched by bad tags alone");
    if (stall_run_max != 0) report($sformatf("in_ready low for up to %0d cycles while only bad tags arrived", stall_run_max));
  endtask

  // AMONG GOOD TRAFFIC
  // Each round queues good packets around one bad-tag shape, and bad grants
  // go between the good grants of the scheduler.
  task automatic bad_tags_in_traffic();
    int tags;
    tags = VOQ_TAGS - num_voq;
    bad_tags_fresh = 40;
    grant_mode = GRANT_FAST;
    for (int round = 0; round < 2 * tags; round++) begin
      int tag;
      int shape;
      logic [31:0] low;
      tag = num_voq + round % tags;
      shape = round % 8;
      if (shape == 5 && bad_tags_fresh >= num_voq) shape = 6;
      low = expected_register(access_address(round + 3));
      repeat (rng.range(1, 2)) random_packet(rng.range(0, 39), 65, 600, 0, 2);
      add_bad_packet(tag, num_voq + (round + 3) % tags, shape);
      repeat (rng.range(0, 2)) random_packet(rng.range(0, 39), 65, 600, 0, 2);
      forced_grants.push_back(tag);
      tick(rng.range(0, 20));
      forced_grants.push_back(num_voq + (round + 7) % tags);
      tick(BAD_TAGS_SETTLE);
      access_start(round + 3, round % 3 == 0, low);
      tick(rng.range(0, 6));
      forced_grants.push_back(tag);
      access_finish($sformatf("tag %0d in traffic", tag), 0);
      while (beats.size() > 24) @(posedge clk);
    end
    wait_stimulus(4000);
  endtask

  task automatic test_bad_tags();
    longint first_edge;
    first_edge = edge_now;
    watchdog_edges = edge_now + 30000;
    bad_tags_checking = 1;
    if (num_voq >= VOQ_TAGS) begin
      $display("NUM_VOQ is %0d, so every tag is valid", num_voq);
      return;
    end

    // A first core reset that ends before the AXI registers hold their reset
    // values leaves a netlist started unknown with unknown timer counts, so
    // the core is reset again here for the 8 edges that power-up asks for.
    core_reset_assert();
    repeat (7) @(posedge clk);
    core_reset_release();
    while (edge_now < core_release_edge + 6) @(posedge clk);

    program_registers(32, 4, 16);
    grant_mode = GRANT_FAST;
    bad_tags_alone();
    check_counters("bad tags alone");
    bad_tags_in_traffic();
    drain("bad tags in traffic");
    check_counters("bad tags in traffic");
    check_free_cells("bad tags in traffic");

    $display("bad tags: %0d ERR_BAD_VOQ, %0d GRANT_DROPS, %0d reads and %0d writes around them, %0d edges checked for unknown outputs",
             model.count_bad_voq, expected_drops, bad_tags_reads, bad_tags_writes, bad_tags_known_edges);
    if (model.count_bad_voq < 3 * (VOQ_TAGS - num_voq)) report($sformatf("only %0d packets with a bad tag", model.count_bad_voq));
    if (bad_tags_known_edges < edge_now - first_edge - 4) report($sformatf("only %0d edges checked for unknown outputs", bad_tags_known_edges));
  endtask
