  // AXI RESPONSES
  // The AXI monitor checks every R and B beat against the address of its
  // transfer, so the run only has to reach the cases.

  function automatic logic [31:0] written_value(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    case ({addr[11:2], 2'b00})
      ADDR_CLOSE_AGE:     return merge(reg_close_age, data, strb, 32'h0000_FFFF);
      ADDR_REQ_THRESHOLD: return merge(reg_req_threshold, data, strb, 32'h0000_001F);
      ADDR_REQ_AGE:       return merge(reg_req_age, data, strb, 32'h0000_FFFF);
      default:            return expected_register(addr);
    endcase
  endfunction

  function automatic void set_written(logic [11:0] addr, logic [31:0] value);
    case ({addr[11:2], 2'b00})
      ADDR_CLOSE_AGE:     reg_close_age = value;
      ADDR_REQ_THRESHOLD: reg_req_threshold = value;
      ADDR_REQ_AGE:       reg_req_age = value;
      default: ;
    endcase
  endfunction

  // Values that keep the close and request bounds short under traffic
  function automatic logic [31:0] tame_value(logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      ADDR_CLOSE_AGE:     return rng.range(16, 64);
      ADDR_REQ_THRESHOLD: return rng.range(1, 16);
      ADDR_REQ_AGE:       return rng.range(8, 40);
      default:            return 32'(rng.next());
    endcase
  endfunction

  function automatic logic [11:0] draw_unmapped();
    logic [11:0] addr;
    do addr = 12'(rng.next()); while (mapped_word(addr));
    return addr;
  endfunction

  // The clk edge of AXI edge axi_edge. Called at a falling edge of
  // s_axi_aclk, where edge_now is the clk edge that the falling edge
  // followed and the coming AXI edge is one clk edge later.
  function automatic longint core_edge_of(longint axi_edge);
    return edge_now + 1 - 2 * (axi.edge_index + 1 - axi_edge);
  endfunction

  task automatic response_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input int aw_delay, input int w_delay, input string what);
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit done;
    old_value = expected_register(addr);
    new_value = written_value(addr, data, strb);
    note_register(addr, old_value, new_value, edge_now, 0);
    axi.write(addr, data, strb, aw_delay, w_delay, done);
    if (!done) report($sformatf("%s: write to %03h not answered", what, addr));
    set_written(addr, new_value);
    note_register(addr, new_value, new_value, edge_now + 6, 1);
  endtask

  // Random data, strobes only where the value does not matter, and random
  // channel delays, drawn one statement at a time
  task automatic response_write_drawn(input logic [11:0] addr, input bit any_strobe, input string what);
    logic [31:0] data;
    logic [3:0]  strb;
    int          aw_delay;
    int          w_delay;
    data = tame_value(addr);
    strb = any_strobe ? 4'(rng.next()) : 4'hF;
    aw_delay = rng.range(0, 2);
    w_delay = rng.range(0, 2);
    response_write(addr, data, strb, aw_delay, w_delay, what);
  endtask

  // A read and a write started together. together is set when their
  // responses were taken at the same edge.
  task automatic response_pair_start(input logic [11:0] read_addr, input logic [11:0] write_addr, input logic [31:0] data,
                                     input int read_delay, input int aw_delay, input int w_delay);
    note_register(write_addr, expected_register(write_addr), written_value(write_addr, data, 4'hF), edge_now, 0);
    axi.start_write(write_addr, data, 4'hF, aw_delay, w_delay);
    axi.start_read(read_addr, read_delay);
  endtask

  task automatic response_pair_finish(input logic [11:0] read_addr, input logic [11:0] write_addr, input logic [31:0] data,
                                      input logic [31:0] expected, input string what, output bit together);
    logic [31:0] value;
    logic [31:0] new_value;
    bit write_done;
    bit read_done;
    new_value = written_value(write_addr, data, 4'hF);
    axi.wait_write(write_done);
    axi.wait_read(value, read_done);
    if (!write_done || !read_done) report($sformatf("%s: read of %03h or write to %03h not answered", what, read_addr, write_addr));
    set_written(write_addr, new_value);
    note_register(write_addr, new_value, new_value, edge_now + 6, 1);
    if (value !== expected) report($sformatf("%s: register %03h reads %08h, expected %08h", what, read_addr, value, expected));
    together = write_done && read_done && axi.b_edge == axi.r_edge;
  endtask

  // kind 0: read unmapped and write mapped, 1: read mapped and write
  // unmapped, 2: both unmapped, 3: both mapped. A mapped read is never of
  // the word written, and never of a counter, which traffic moves.
  task automatic response_pair_addresses(input int kind, output logic [11:0] read_addr, output logic [11:0] write_addr);
    logic [11:0] readable[$];
    logic [11:0] writable[$];
    readable = '{ADDR_ID, ADDR_CONFIG, ADDR_CLOSE_AGE, ADDR_REQ_THRESHOLD, ADDR_REQ_AGE};
    writable = '{ADDR_CLOSE_AGE, ADDR_REQ_THRESHOLD, ADDR_REQ_AGE, ADDR_ID, ADDR_CONFIG, ADDR_ERR_STRAY, ADDR_FREE_CELLS};
    write_addr = (kind == 0 || kind == 3) ? writable[rng.range(0, writable.size() - 1)] : draw_unmapped();
    if (kind == 1 || kind == 3) begin
      do read_addr = readable[rng.range(0, readable.size() - 1)]; while (read_addr == write_addr);
    end else begin
      read_addr = draw_unmapped();
    end
  endtask

  task automatic response_pair(input int kind, input int read_delay, input int aw_delay, input int w_delay,
                               input string what, output bit together);
    logic [11:0] read_addr;
    logic [11:0] write_addr;
    logic [31:0] data;
    logic [31:0] expected;
    response_pair_addresses(kind, read_addr, write_addr);
    data = tame_value(write_addr);
    expected = expected_register(read_addr);
    response_pair_start(read_addr, write_addr, data, read_delay, aw_delay, w_delay);
    response_pair_finish(read_addr, write_addr, data, expected, what, together);
  endtask

  task automatic test_axi_responses();
    logic [11:0] mapped[$];
    logic [11:0] unmapped[$];
    logic [11:0] read_only[$];
    logic [11:0] writable[$];
    string       kinds[4];
    int          natural[4];
    int          held[4];
    int          at_core_r3[2];
    int          in_core_reset[2];
    int          b_before;
    int          r_before;
    int          b_slverr_before;
    int          r_slverr_before;
    bit          together;
    if (watchdog_edges < edge_now + 30000) watchdog_edges = edge_now + 30000;
    kinds = '{"read unmapped, write mapped", "read mapped, write unmapped", "both unmapped", "both mapped"};
    b_slverr_before = axi.b_slverr;
    r_slverr_before = axi.r_slverr;

    // every mapped word
    mapped = '{ADDR_ID, ADDR_CONFIG, ADDR_CLOSE_AGE, ADDR_REQ_THRESHOLD, ADDR_REQ_AGE, ADDR_ERR_BAD_VOQ, ADDR_ERR_SHORT,
               ADDR_ERR_TRUNCATED, ADDR_ERR_STRAY, ADDR_GRANT_DROPS, ADDR_FREE_CELLS};
    read_only = '{ADDR_ID, ADDR_CONFIG, ADDR_ERR_BAD_VOQ, ADDR_ERR_SHORT, ADDR_ERR_TRUNCATED, ADDR_ERR_STRAY, ADDR_GRANT_DROPS};
    writable = '{ADDR_CLOSE_AGE, ADDR_REQ_THRESHOLD, ADDR_REQ_AGE};
    foreach (mapped[i]) begin
      if (mapped[i] == ADDR_FREE_CELLS) check_free_cells("mapped read");
      else reg_expect(mapped[i], "mapped read");
    end
    foreach (writable[i]) begin
      response_write_drawn(writable[i], 0, "RW write");
      reg_expect(writable[i], "RW write");
    end
    foreach (read_only[i]) begin
      response_write_drawn(read_only[i], 1, "RO write");
      reg_expect(read_only[i], "RO write");
    end
    response_write_drawn(ADDR_FREE_CELLS, 1, "RO write");
    check_free_cells("RO write");

    // address bits 1:0 and the strobes leave the response alone
    response_write(ADDR_REQ_AGE | 12'h3, 32'd24, 4'h0, 1, 0, "mapped write, no strobe");
    reg_expect(ADDR_ID | 12'h2, "mapped read, address bits 1:0");
    reg_expect(ADDR_REQ_THRESHOLD | 12'h1, "mapped read, address bits 1:0");

    // unmapped words
    // Bits 11:2 are decoded in full, so a mapped offset in a higher
    // kilobyte (0x410, 0x834) is unmapped.
    unmapped = '{12'h038, 12'h00C, 12'h01C, 12'hFFC, 12'h008, 12'h03C, 12'h040, 12'h410, 12'h834, 12'h800,
                12'hC00, 12'h7FC, 12'h039, 12'h00E, 12'hFFF};
    repeat (5) unmapped.push_back(draw_unmapped());
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], "unmapped read");
      response_write_drawn(unmapped[i], 1, "unmapped write");
    end
    foreach (writable[i]) reg_expect(writable[i], "after unmapped writes");
    foreach (read_only[i]) reg_expect(read_only[i], "after unmapped writes");

    // readies held low while the response waits
    axi.b_ready_mode = READY_HOLD;
    axi.r_ready_mode = READY_HOLD;
    for (int i = 0; i < 8; i++) begin
      logic [11:0] addr;
      addr = (i % 2 == 0) ? unmapped[i] : mapped[i];
      axi.hold_edges = rng.range(2, 6);
      b_before = axi.b_waited;
      r_before = axi.r_waited;
      response_write(addr, tame_value(addr), 4'hF, 0, 0, "bready held low");
      reg_expect(addr, "rready held low");
      if (axi.b_waited - b_before <= axi.hold_edges || axi.r_waited - r_before <= axi.hold_edges) begin
        report($sformatf("readies held low for %0d and %0d cycles, %0d wanted", axi.b_waited - b_before,
                         axi.r_waited - r_before, axi.hold_edges + 1));
      end
    end

    // a read and a write answered at one edge
    // Under traffic, with the channels opening after 0 to 2 cycles each.
    // The pairs that do not meet by themselves are made to by holding both
    // readies until both responses are valid.
    axi.b_ready_mode = READY_ALWAYS;
    axi.r_ready_mode = READY_ALWAYS;
    program_registers(32, 4, 16);
    grant_mode = GRANT_FAST;
    src_auto = 1;
    auto_idle_percent = 20;
    auto_gap_max = 8;
    for (int kind = 0; kind < 4; kind++) begin
      natural[kind] = 0;
      held[kind] = 0;
      for (int delays = 0; delays < 27; delays++) begin
        response_pair(kind, delays % 3, (delays / 3) % 3, delays / 9, kinds[kind], together);
        natural[kind] += together;
      end
      axi.b_ready_mode = READY_PAIRED;
      axi.r_ready_mode = READY_PAIRED;
      for (int hold = 0; hold < 5; hold++) begin
        int read_delay;
        int aw_delay;
        int w_delay;
        read_delay = rng.range(0, 2);
        aw_delay = rng.range(0, 2);
        w_delay = rng.range(0, 2);
        axi.hold_edges = hold;
        response_pair(kind, read_delay, aw_delay, w_delay, kinds[kind], together);
        held[kind] += together;
        if (!together) report($sformatf("%s: readies released together, responses taken at AXI edges %0d and %0d",
                                        kinds[kind], axi.r_edge, axi.b_edge));
      end
      axi.b_ready_mode = READY_ALWAYS;
      axi.r_ready_mode = READY_ALWAYS;
      $display("%s: %0d of 27 pairs answered at one edge by themselves, %0d of 5 with the readies held", kinds[kind],
               natural[kind], held[kind]);
    end
    drain("responses under traffic");

    // first cycle after the AXI reset
    for (int kind = 0; kind < 4; kind++) begin
      logic [11:0] read_addr;
      logic [11:0] write_addr;
      logic [31:0] data;
      response_pair_addresses(kind, read_addr, write_addr);
      data = tame_value(write_addr);
      note_axi_reset_start();
      axi.start_reset(AXI_RESET_EDGES, 1, read_addr, write_addr, data);
      axi.wait_reset();
      note_axi_reset_end();
      note_register(write_addr, expected_register(write_addr), written_value(write_addr, data, 4'hF), edge_now, 0);
      axi_access_check(read_addr, write_addr, data, expected_register(read_addr));
      if (axi.r_edge != axi.b_edge) begin
        $display("%s at R3 of the AXI reset: responses at AXI edges %0d and %0d", kinds[kind], axi.r_edge, axi.b_edge);
      end
    end

    // around the core reset, up to its first cycle and beyond
    // The pair is offered at every clk edge from the one before E0 to a few
    // after R3, so that the handshakes fall inside the reset, at the first
    // AXI edge from R3 on, and later.
    for (int kind = 0; kind < 2; kind++) begin
      at_core_r3[kind] = 0;
      in_core_reset[kind] = 0;
      for (int offset = 0; offset < CORE_RESET_EDGES + 8; offset++) begin
        logic [11:0] read_addr;
        logic [11:0] write_addr;
        logic [31:0] data;
        logic [31:0] expected;
        longint      e0;
        longint      r3;
        longint      read_edge;
        longint      write_edge;
        response_pair_addresses(kind, read_addr, write_addr);
        data = tame_value(write_addr);
        expected = expected_register(read_addr);
        core_reset_assert();
        e0 = edge_now + 1;
        for (int step = 0; step < CORE_RESET_EDGES + 8; step++) begin
          if (step == offset) response_pair_start(read_addr, write_addr, data, 0, 0, 0);
          if (step == CORE_RESET_EDGES - 1) core_reset_release();
          else @(posedge clk);
        end
        response_pair_finish(read_addr, write_addr, data, expected, $sformatf("%s, core reset", kinds[kind]), together);
        @(negedge s_axi_aclk);
        r3 = core_release_edge + 4;
        read_edge = core_edge_of(axi.ar_edge);
        write_edge = core_edge_of(axi.aw_edge > axi.w_edge ? axi.aw_edge : axi.w_edge);
        if (read_edge >= r3 && read_edge <= r3 + 1 && write_edge >= r3 && write_edge <= r3 + 1) at_core_r3[kind]++;
        if (read_edge >= e0 && read_edge < r3 && write_edge >= e0 && write_edge < r3) in_core_reset[kind]++;
      end
      $display("%s around the core reset: %0d pairs taken in the reset, %0d at the first AXI edge from R3 on",
               kinds[kind], in_core_reset[kind], at_core_r3[kind]);
      if (at_core_r3[kind] == 0 || in_core_reset[kind] == 0) begin
        report($sformatf("%s: no pair taken at the first AXI edge after the core reset or none inside it", kinds[kind]));
      end
    end
    reg_write(ADDR_CLOSE_AGE, 32);
    reg_write(ADDR_REQ_AGE, 16);
    traffic_burst(300);
    drain("axi responses");
    check_counters("axi responses");
    check_free_cells("axi responses");
    $display("axi responses: %0d SLVERR write and %0d SLVERR read responses", axi.b_slverr - b_slverr_before,
             axi.r_slverr - r_slverr_before);
  endtask
