  // CLOSE RACE
  // A close and the next first beat of its queue, swept one cycle at a time
  // across the edge at which the close enters. At CLOSE_AGE 1 the model
  // predicts that edge exactly for the racing queues, and a close seen a
  // cycle early or late fails the run.
  task automatic test_close_race();
    int          voq;
    int          other;
    int          filler;
    int          ages[$];
    int          leads[$];
    int          checks;
    logic [31:0] value;
    longint      last_edge;
    longint      stop;
    if (watchdog_edges < edge_now + 30000) watchdog_edges = edge_now + 30000;
    program_registers(1, 4, 16);
    grant_mode = GRANT_FAST;
    checks = model.exact_close_checks;

    // packet end, then the queue's next packet
    for (int gap = 0; gap <= 8; gap++) begin
      voq = gap;
      model.queue[voq].exact_close = 1;
      add_packet(voq, 65, 0);
      add_packet(voq, 65, gap);
      wait_source_empty(200);
      tick(40);
    end
    drain("packet end then the next packet");

    // packet cut after a pause, then the queue's next packet
    // The cut packet's last beat waits in I1 through the pause, so its queue
    // is long past the close age when the first beat of the other queue
    // pushes that beat on to I3.
    ages = '{1, 3};
    foreach (ages[a]) begin
      reg_write(ADDR_CLOSE_AGE, ages[a]);
      for (int gap = 0; gap <= 10; gap++) begin
        voq = 9 + gap;
        other = voq + 24;
        model.queue[voq].exact_close = 1;
        add_beat(1, 0, 0, voq, 0);
        add_beat(0, 0, 0, voq, 0);
        add_packet(other, rng.range(65, 128), 40);
        add_packet(voq, rng.range(65, 128), gap);
        wait_source_empty(400);
        tick(2 * ages[a] + 24);
      end
      drain($sformatf("packet cut after a pause, CLOSE_AGE %0d", ages[a]));
    end
    reg_write(ADDR_CLOSE_AGE, 1);

    // pipeline stopped with the queue's last beat in I3
    // With the scheduler paused, the filler packet takes every free cell but
    // one, and the first beat of the 65-byte packet fills its queue's cell and
    // takes that one. The stop then holds the last beat in I3, the first beat
    // of the next packet is taken while it lasts, and the beats behind it
    // bring in_ready low.
    leads = '{3, 6, 9, 24};
    foreach (leads[i]) begin
      voq = 9 + i;
      filler = voq + 24;
      other = voq + 28;
      model.queue[voq].exact_close = 0;
      grant_mode = GRANT_HOLD;
      tick(16);
      reg_read(ADDR_FREE_CELLS, value);
      add_packet(filler, (value - 1) * CELL_BYTES, 0);
      add_packet(voq, 192, 0);
      add_packet(voq, 65, 0);
      add_packet(voq, 65, leads[i] - 1);
      add_packet(other, 4 * BEAT_BYTES, 0);
      stop = edge_now + value * 4 + 400;
      while (model.queue[voq].end_edge.size() < 2 && edge_now < stop) @(posedge clk);
      last_edge = (model.queue[voq].end_edge.size() >= 2) ? model.queue[voq].end_edge[1] : edge_now;
      stall_run = 0;
      while (stall_run < 40 && edge_now < stop) @(posedge clk);
      if (stall_run < 40) report($sformatf("the ingress did not stop after %0d cells were taken", value));
      model.note_stop(last_edge + 4, edge_now);
      grant_mode = GRANT_FAST;
      drain($sformatf("first beat %0d edges after the last beat, pipeline stopped", leads[i]));
    end

    // every queue once, at the gap that only a close one edge early closes
    // A fault in one queue's busy term shows in that queue alone, so the
    // cut race is repeated on each of them.
    for (voq = 0; voq < num_voq; voq++) begin
      other = (voq + 24) % num_voq;
      model.queue[voq].exact_close = 1;
      add_beat(1, 0, 0, voq, 0);
      add_beat(0, 0, 0, voq, 0);
      add_packet(other, 65, 40);
      add_packet(voq, 65, 2);
      wait_source_empty(400);
      tick(30);
    end
    drain("packet cut after a pause, every queue");

    check_counters("close race");
    check_free_cells("close race");
    $display("close race: %0d exact close checks", model.exact_close_checks - checks);
    if (model.exact_close_checks - checks < 15) report("the exact close edge was checked too rarely");
  endtask
