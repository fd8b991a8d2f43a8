  // RESETS AT THEIR MINIMUM LENGTH
  // With both resets, the core reset starts 0 to 7 edges of clk after the AXI
  // reset, which gives both phases of clk against s_axi_aclk and both release
  // orders.
  int      lengths_phase[2];        // core E0 on a rising edge of s_axi_aclk, or between two
  int      lengths_order[3];        // core R0 first, on the same edge of clk, AXI R0 first
  int      lengths_egress[4];       // core E0 after egress beat 0 to 2 of a cell, or with no cell
  int      lengths_ingress[2];      // core E0 inside a packet, or between packets
  int      lengths_axi[4];          // AXI E0 in an address, data or response cycle, or idle
  bit      lengths_on = 0;
  bit      in_packet = 0;
  realtime core_rise_time;
  realtime axi_rise_time;

  always @(posedge clk) begin
    if (in_valid && in_ready === 1'b1) in_packet <= !in_eop;
  end

  always @(negedge rst_n) begin
    if (lengths_on) begin
      lengths_phase[s_axi_aclk === 1'b0 ? 0 : 1]++;
      lengths_egress[cell_active ? cell_beat : 3]++;
      lengths_ingress[in_packet ? 0 : 1]++;
    end
  end

  // The pin falls just after a rising edge of s_axi_aclk, and E0 samples the
  // port in the middle of the next cycle.
  always @(negedge s_axi_aresetn) begin
    if (lengths_on) begin
      @(negedge s_axi_aclk);
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) lengths_axi[2]++;
      else if (s_axi_awvalid || s_axi_arvalid) lengths_axi[0]++;
      else if (s_axi_wvalid) lengths_axi[1]++;
      else lengths_axi[3]++;
    end
  end

  always @(posedge rst_n) core_rise_time = $realtime;
  always @(posedge s_axi_aresetn) axi_rise_time = $realtime;

  // kind 0: core alone, 1: AXI alone, 2: both
  task automatic reset_lengths_step(input int kind, input int offset, input int lead);
    logic [31:0] data;
    logic [31:0] value;
    bit          done;
    bit          writing;
    realtime     core_r0;
    realtime     axi_r0;

    src_auto = 1;
    auto_idle_percent = 10;
    auto_gap_max = 3;
    tick(rng.range(60, 160));

    // transfer in flight
    writing = (offset + lead) % 2 == 0;
    data = rng.range(16, 64);
    @(posedge s_axi_aclk);
    if (writing) begin
      note_register(ADDR_CLOSE_AGE, reg_close_age, data, edge_now, 0);
      axi.start_write(ADDR_CLOSE_AGE, data, 4'hF, offset / 3 * 2, offset / 3 * 2 + lead % 2);
    end else begin
      axi.start_read((offset % 2) ? ADDR_FREE_CELLS : ADDR_ERR_STRAY, offset / 3 * 2);
    end
    repeat (offset % 3) @(posedge s_axi_aclk);

    // resets
    if (kind != 0) axi_reset_start(ADDR_REQ_AGE, 32 + lead);
    repeat (lead) @(posedge clk);
    if (kind != 1) core_reset_minimum(0);
    if (kind != 0) axi_reset_finish(ADDR_REQ_AGE, 32 + lead);

    if (kind == 2) begin
      core_r0 = core_rise_time + period_ns / 2.0;
      axi_r0 = axi_rise_time + 2.0 * period_ns;
      lengths_order[(core_r0 < axi_r0 - 0.01) ? 0 : (core_r0 > axi_r0 + 0.01) ? 2 : 1]++;
    end

    // the transfer completes across a core reset and is abandoned in an AXI reset
    if (kind == 0) begin
      if (writing) axi.wait_write(done);
      else axi.wait_read(value, done);
      if (!done) report($sformatf("AXI transfer cut by a core reset, offset %0d", offset));
      if (writing) reg_close_age = data;
      note_register(ADDR_CLOSE_AGE, reg_close_age, reg_close_age, edge_now + 6, 1);
    end else begin
      reg_expect(ADDR_REQ_AGE, $sformatf("AXI reset at offset %0d, lead %0d", offset, lead));
      reg_write(ADDR_REQ_AGE, 16);
    end
    reg_expect(ADDR_CLOSE_AGE, $sformatf("reset kind %0d at offset %0d, lead %0d", kind, offset, lead));
  endtask

  task automatic test_reset_lengths();
    watchdog_edges = edge_now + 60000;
    program_registers(32, 4, 16);
    grant_mode = GRANT_FAST;
    req_ready_mode = READY_RANDOM;
    lengths_on = 1;

    for (int offset = 0; offset < 6; offset++) begin
      reset_lengths_step(0, offset, 0);
      reset_lengths_step(0, offset, 1);
      reset_lengths_step(1, offset, 0);
      for (int lead = 0; lead < 8; lead++) reset_lengths_step(2, offset, lead);
    end
    lengths_on = 0;

    src_auto = 0;
    wait_source_empty(4000);
    drain("resets at their minimum length");
    check_counters("resets at their minimum length");
    check_free_cells("resets at their minimum length");

    $display("reset lengths: core %0d and AXI %0d edges; core E0 on and between s_axi_aclk edges %0d/%0d; R0 core first, same edge, AXI first %0d/%0d/%0d",
             CORE_RESET_EDGES, AXI_RESET_EDGES, lengths_phase[0], lengths_phase[1], lengths_order[0], lengths_order[1], lengths_order[2]);
    $display("reset lengths: core E0 after egress beat 0..2 or with no cell %0d/%0d/%0d/%0d, inside or between packets %0d/%0d; AXI E0 in address, data, response or idle %0d/%0d/%0d/%0d",
             lengths_egress[0], lengths_egress[1], lengths_egress[2], lengths_egress[3],
             lengths_ingress[0], lengths_ingress[1], lengths_axi[0], lengths_axi[1], lengths_axi[2], lengths_axi[3]);
    foreach (lengths_phase[i]) if (lengths_phase[i] == 0) report("reset lengths: a phase of clk against s_axi_aclk was not reached");
    foreach (lengths_order[i]) if (i != 1 && lengths_order[i] == 0) report("reset lengths: a release order was not reached");
  endtask
