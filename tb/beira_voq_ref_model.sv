`timescale 1ns/1ps

package beira_voq_ref_pkg;
  import beira_voq_tb_pkg::*;

  // QUEUE STATE
  // Positions count the bytes of a queue's stream since the last core reset.
  class beira_voq_queue;
    byte unsigned data[$];           // bytes taken and not yet sent
    longint       take_edge[$];      // edge at which each of them was taken
    longint       head;              // stream position of data[0]
    longint       end_pos[$];        // packet ends not yet sent
    bit           end_truncated[$];
    longint       end_edge[$];       // edge of the packet's last taken beat
    longint       end_cause[$];      // edge that ended the packet: its last beat or the first beat that cut it
    longint       start_pos[$];      // confirmed packet starts not yet sent
    longint       start_edge[$];
    int           tentative;         // trailing bytes of an unconfirmed first beat
    longint       tentative_edge;
    longint       request_edge[$];   // one entry per requested cell not yet sent
    bit           request_aged[$];
    bit           request_first[$];
    bit           closed_valid;      // last sent cell was closed and its successor packet is not yet known
    longint       closed_pos;
    longint       closed_edge;
    longint       closed_cause;
    bit           closed_truncated;
    bit           exact_close;       // close edge predicted exactly, see close_edge
    int           cells_requested;
    int           cells_sent;
    bit           used;
    bit           touched;

    function new();
      head = 0;
      tentative = 0;
      tentative_edge = 0;
      closed_valid = 0;
      closed_pos = 0;
      closed_edge = 0;
      closed_cause = 0;
      closed_truncated = 0;
      exact_close = 0;
      cells_requested = 0;
      cells_sent = 0;
      used = 0;
      touched = 0;
    endfunction

    function longint tail();
      return head + data.size();
    endfunction
  endclass

  // REFERENCE MODEL
  class beira_voq_ref_model;
    beira_voq_queue   queue[VOQ_TAGS];
    int               num_voq;
    beira_voq_history close_age;
    beira_voq_history req_age;
    beira_voq_history req_threshold;
    int               errors;

    // framing state
    bit     open;
    bit     dropping;              // inside a packet with a tag at or above NUM_VOQ
    int     open_voq;
    int     open_beats;
    longint open_last_edge;
    int     count_short;
    int     count_truncated;
    int     count_stray;
    int     count_bad_voq;

    // stream history, one entry per edge
    int     open_sum[$];           // edges that end with a packet open
    int     stall_sum[$];          // edges inside an in_ready low run of three or more
    int     ready_low_run;
    longint current_edge;

    // pipeline stops that the bench knows of, as edge ranges
    longint stop_first[$];
    longint stop_last[$];

    // check coverage
    int     early_close_checks;
    int     late_close_checks;
    int     closed_cells;
    int     full_cells;
    int     truncated_ends;
    int     aged_checks;
    int     exact_close_checks;

    function new();
      foreach (queue[i]) queue[i] = new();
      close_age = new(CLOSE_AGE_RESET);
      req_age = new(REQ_AGE_RESET);
      req_threshold = new(REQ_THRESHOLD_RESET);
      errors = 0;
      num_voq = VOQ_TAGS;
      open = 0;
      dropping = 0;
      count_bad_voq = 0;
      open_voq = 0;
      open_beats = 0;
      open_last_edge = 0;
      count_short = 0;
      count_truncated = 0;
      count_stray = 0;
      open_sum.push_back(0);
      stall_sum.push_back(0);
      ready_low_run = 0;
      current_edge = 0;
      early_close_checks = 0;
      late_close_checks = 0;
      closed_cells = 0;
      full_cells = 0;
      truncated_ends = 0;
      aged_checks = 0;
      exact_close_checks = 0;
    endfunction

    function void report(string text);
      errors++;
      if (errors <= 40) $display("ERROR edge %0d: %s", current_edge, text);
    endfunction

    // CORE RESET
    function void core_reset();
      foreach (queue[i]) queue[i] = new();
      open = 0;
      dropping = 0;
      open_beats = 0;
      count_bad_voq = 0;
      count_short = 0;
      count_truncated = 0;
      count_stray = 0;
    endfunction

    // STREAM HISTORY
    function void note_edge(longint edge_index, bit in_ready);
      if (edge_index != open_sum.size()) begin
        report($sformatf("bench: edge %0d noted out of order", edge_index));
      end
      ready_low_run = in_ready ? 0 : ready_low_run + 1;
      open_sum.push_back(open_sum[open_sum.size() - 1] + ((open || dropping) ? 1 : 0));
      stall_sum.push_back(stall_sum[stall_sum.size() - 1] + ((ready_low_run >= 3) ? 1 : 0));
    endfunction

    function bit stream_idle(longint first, longint last);
      if (last < first) return 1;
      if (last >= open_sum.size()) return 0;
      return (open_sum[last] == open_sum[first - 1]) && (stall_sum[last] == stall_sum[first - 1]);
    endfunction

    // First edge at or after the given one at which the stream was between packets.
    function longint first_idle_edge(longint from);
      if (from < 1) from = 1;
      for (longint e = from; e < open_sum.size(); e++) begin
        if (open_sum[e] == open_sum[e - 1]) return e;
      end
      return open_sum.size();
    endfunction

    // INGRESS
    function void append(beira_voq_queue q, logic [511:0] beat, int bytes, longint edge_index);
      for (int i = 0; i < bytes; i++) begin
        q.data.push_back(beat[8*i +: 8]);
        q.take_edge.push_back(edge_index);
      end
    endfunction

    function void end_packet(int voq, longint edge_index, bit truncated, longint cause_edge);
      beira_voq_queue q;
      q = queue[voq];
      if (q.data.size() == 0) begin
        report($sformatf("queue %0d: the end of a packet falls in a cell that has already left", voq));
        return;
      end
      q.end_pos.push_back(q.tail() - 1);
      q.end_truncated.push_back(truncated);
      q.end_edge.push_back(edge_index);
      q.end_cause.push_back(cause_edge);
      if (truncated) truncated_ends++;
    endfunction

    function void drop_tentative(int voq);
      beira_voq_queue q;
      q = queue[voq];
      if (q.tentative == 0) return;
      if (q.data.size() < q.tentative) begin
        report($sformatf("queue %0d: a one-beat packet was dropped after its bytes had left in a cell", voq));
      end else begin
        repeat (q.tentative) begin
          void'(q.data.pop_back());
          void'(q.take_edge.pop_back());
        end
      end
      q.tentative = 0;
    endfunction

    // A packet start is known once its second beat arrives. Then the close
    // that may have ended the queue's previous cell is judged against it.
    function void confirm_start(int voq);
      beira_voq_queue q;
      longint start;
      q = queue[voq];
      if (q.tentative == 0) return;
      start = q.tail() - q.tentative;
      q.start_pos.push_back(start);
      q.start_edge.push_back(q.tentative_edge);
      q.tentative = 0;
      q.used = 1;
      if (q.closed_valid && q.closed_pos == start - 1) begin
        judge_closed(voq, q.closed_pos, q.closed_edge, q.closed_cause, q.closed_truncated, q.tentative_edge);
      end
      q.closed_valid = 0;
    endfunction

    function void take_beat(longint edge_index, bit sop, bit eop, int empty, int voq, logic [511:0] beat);
      beira_voq_queue q;
      current_edge = edge_index;
      if (sop) begin
        dropping = 0;
        if (open) begin
          if (open_beats >= 2) begin
            end_packet(open_voq, open_last_edge, 1, edge_index);
            count_truncated++;
          end else begin
            drop_tentative(open_voq);
            count_short++;
          end
          open = 0;
        end
        if (voq >= num_voq) begin
          count_bad_voq++;
          dropping = !eop;
          return;
        end
        if (eop) begin
          count_short++;
          return;
        end
        q = queue[voq];
        q.touched = 1;
        open = 1;
        open_voq = voq;
        open_beats = 1;
        open_last_edge = edge_index;
        q.tentative = BEAT_BYTES;
        q.tentative_edge = edge_index;
        append(q, beat, BEAT_BYTES, edge_index);
        return;
      end
      if (dropping) begin
        if (eop) dropping = 0;
        return;
      end
      if (!open) begin
        count_stray++;
        return;
      end
      q = queue[open_voq];
      confirm_start(open_voq);
      append(q, beat, eop ? BEAT_BYTES - empty : BEAT_BYTES, edge_index);
      open_beats++;
      open_last_edge = edge_index;
      if (eop) begin
        end_packet(open_voq, edge_index, 0, edge_index);
        open = 0;
      end
    endfunction

    // CLOSE TIMING
    // While the stream stays between packets and the pipeline runs, a close
    // comes no later than 2 x CLOSE_AGE + 16 edges after the queue's last
    // taken beat.
    function bit must_close(longint end_edge, longint next_edge);
      int age;
      age = close_age.max_over(end_edge, next_edge);
      return (next_edge > end_edge + 2 * age + 16) && stream_idle(end_edge + 1, next_edge - 1)
             && !stop_within(end_edge + 1, next_edge - 1);
    endfunction

    function void note_stop(longint first, longint last);
      stop_first.push_back(first);
      stop_last.push_back(last);
    endfunction

    function bit stop_within(longint first, longint last);
      foreach (stop_first[i]) if (stop_first[i] <= last && stop_last[i] >= first) return 1;
      return 0;
    endfunction

    function bit stopped(longint edge_index);
      foreach (stop_first[i]) if (edge_index >= stop_first[i] && edge_index <= stop_last[i]) return 1;
      return 0;
    endfunction

    // Earliest edge at which the close can enter the pipeline. The queue must
    // have aged, and its last beat must have left I3, which takes four moves
    // after the packet's last beat and three after a first beat that cut it.
    // A move needs an edge at which the pipeline runs.
    function longint close_floor(longint end_edge, longint cause_edge, bit truncated, longint next_edge);
      int     age;
      int     moves;
      longint leave;
      age = age_effective(close_age.min_over(end_edge, next_edge));
      moves = truncated ? 3 : 4;
      leave = cause_edge;
      while (moves > 0) begin
        leave++;
        if (!stopped(leave)) moves--;
      end
      return (end_edge + age + 5 > leave + 2) ? end_edge + age + 5 : leave + 2;
    endfunction

    // With CLOSE_AGE at 1 (or 0) and nothing else in the way, the close
    // enters at the first edge from the floor on whose second edge before it
    // left the stream between packets. -1 when CLOSE_AGE was larger.
    function longint close_edge(longint end_edge, longint cause_edge, bit truncated, longint next_edge);
      longint edge_index;
      if (close_age.max_over(end_edge, next_edge) > 1) return -1;
      edge_index = close_floor(end_edge, cause_edge, truncated, next_edge);
      while (edge_index - 2 < open_sum.size() && open_sum[edge_index - 2] != open_sum[edge_index - 3]) edge_index++;
      return edge_index;
    endfunction

    function void judge_closed(int voq, longint pos, longint end_edge, longint cause_edge, bit truncated, longint next_edge);
      longint floor_edge;
      longint exact_edge;
      floor_edge = close_floor(end_edge, cause_edge, truncated, next_edge);
      if (next_edge < floor_edge) begin
        early_close_checks++;
        report($sformatf("queue %0d: cell closed at stream byte %0d (packet end taken at edge %0d, ended at edge %0d), but the next packet's first beat was taken at edge %0d, before the close could enter at edge %0d",
                         voq, pos, end_edge, cause_edge, next_edge, floor_edge));
      end
      if (must_close(end_edge, next_edge)) late_close_checks++;
      if (queue[voq].exact_close) begin
        exact_edge = close_edge(end_edge, cause_edge, truncated, next_edge);
        if (exact_edge >= 0) begin
          exact_close_checks++;
          if (next_edge < exact_edge) begin
            report($sformatf("queue %0d: cell closed at stream byte %0d, but the next first beat at edge %0d came before the close's edge %0d and must win",
                             voq, pos, next_edge, exact_edge));
          end
        end
      end
    endfunction

    function void judge_open(int voq, longint pos, longint end_edge, longint cause_edge, bit truncated, longint next_edge);
      longint exact_edge;
      if (next_edge < close_floor(end_edge, cause_edge, truncated, next_edge)) early_close_checks++;
      if (!truncated && must_close(end_edge, next_edge)) begin
        late_close_checks++;
        report($sformatf("queue %0d: no close after the packet end at stream byte %0d (taken at edge %0d); the stream stayed between packets until the queue's next first beat at edge %0d, past 2 x CLOSE_AGE + 16 = %0d",
                         voq, pos, end_edge, next_edge, 2 * close_age.max_over(end_edge, next_edge) + 16));
      end
      if (queue[voq].exact_close) begin
        exact_edge = close_edge(end_edge, cause_edge, truncated, next_edge);
        if (exact_edge >= 0) begin
          exact_close_checks++;
          if (next_edge >= exact_edge) begin
            report($sformatf("queue %0d: no close after the packet end at stream byte %0d, but the close was due at edge %0d and the next first beat came at edge %0d",
                             voq, pos, exact_edge, next_edge));
          end
        end
      end
    endfunction

    function longint start_edge_at(beira_voq_queue q, longint pos);
      foreach (q.start_pos[i]) if (q.start_pos[i] == pos) return q.start_edge[i];
      if (q.tentative > 0 && q.tail() - q.tentative == pos) return q.tentative_edge;
      return -1;
    endfunction

    // REQUESTS
    function void note_request(longint edge_index, int voq, int count, bit aged);
      beira_voq_queue q;
      int possible;
      q = queue[voq];
      current_edge = edge_index;
      for (int i = 0; i < count; i++) begin
        q.request_edge.push_back(edge_index);
        q.request_aged.push_back(aged);
        q.request_first.push_back(i == 0);
      end
      q.cells_requested += count;
      possible = q.end_pos.size() + q.data.size() / CELL_BYTES;
      if (q.request_edge.size() > possible) begin
        report($sformatf("queue %0d: %0d cells requested and not yet sent, but its %0d unsent bytes with %0d packet ends make at most %0d cells",
                         voq, q.request_edge.size(), q.data.size(), q.end_pos.size(), possible));
      end
    endfunction

    // EGRESS CELL
    function void check_cell(longint edge_index, int voq, logic [63:0] desc, logic [2047:0] cell_data);
      beira_voq_queue q;
      int count;
      bit closed;
      int avail;
      int mismatches;
      int first_bad;
      int nonzero;
      int ends;
      longint last;
      longint closing_edge;
      longint closing_cause;
      bit     closing_truncated;
      current_edge = edge_index;
      q = queue[voq];
      count = desc[8:0];
      closed = desc[9];
      avail = q.data.size();
      if (desc[15:10] != 0) report($sformatf("queue %0d: descriptor bits 15:10 are %0h", voq, desc[15:10]));
      if (count < 1 || count > CELL_BYTES) begin
        report($sformatf("queue %0d: descriptor byte count %0d", voq, count));
        count = (count < 1) ? 1 : CELL_BYTES;
      end
      if (!closed && count != CELL_BYTES) report($sformatf("queue %0d: cell of %0d bytes without the closed bit", voq, count));
      if (closed && count == CELL_BYTES) report($sformatf("queue %0d: a full cell carries the closed bit", voq));
      if (closed) closed_cells++;
      else full_cells++;
      if (count > avail) begin
        report($sformatf("queue %0d: cell of %0d bytes, but only %0d bytes of the queue were taken and not yet sent", voq, count, avail));
      end

      // bytes
      mismatches = 0;
      first_bad = -1;
      nonzero = 0;
      for (int i = 0; i < CELL_BYTES; i++) begin
        byte unsigned value;
        value = cell_data[8*i +: 8];
        if (i < count) begin
          if (i < avail && value != q.data[i]) begin
            mismatches++;
            if (first_bad < 0) first_bad = i;
          end
        end else if (value != 0) begin
          nonzero++;
        end
      end
      if (mismatches > 0) begin
        report($sformatf("queue %0d: %0d bytes differ in the cell at stream byte %0d; first at cell byte %0d: %02h, expected %02h",
                         voq, mismatches, q.head, first_bad, cell_data[8*first_bad +: 8], q.data[first_bad]));
      end
      if (nonzero > 0) report($sformatf("queue %0d: %0d bytes past the byte count %0d are not zero", voq, nonzero, count));

      // end slots
      last = q.head + count - 1;
      ends = 0;
      for (int s = 0; s < 4; s++) begin
        logic [11:0] slot;
        logic [11:0] expected;
        slot = desc[16 + 12*s +: 12];
        expected = '0;
        if (ends < q.end_pos.size() && q.end_pos[ends] <= last) begin
          expected = {1'b1, q.end_truncated[ends], 2'b00, 8'(q.end_pos[ends] - q.head)};
          ends++;
        end
        if (slot != expected) begin
          report($sformatf("queue %0d: end slot %0d of the cell at stream byte %0d is %03h, expected %03h", voq, s, q.head, slot, expected));
        end
      end
      if (ends < q.end_pos.size() && q.end_pos[ends] <= last) begin
        report($sformatf("queue %0d: more than four packet ends in the cell at stream byte %0d", voq, q.head));
      end
      if (closed && !(ends > 0 && q.end_pos[ends - 1] == last)) begin
        report($sformatf("queue %0d: closed cell at stream byte %0d does not end at a packet end", voq, q.head));
      end

      // close timing of the ends inside the cell
      for (int i = 0; i < ends; i++) begin
        longint next_edge;
        if (q.end_pos[i] == last) continue;
        if (q.end_truncated[i] && !q.exact_close) continue;
        next_edge = start_edge_at(q, q.end_pos[i] + 1);
        if (next_edge < 0) begin
          report($sformatf("queue %0d: bytes follow the packet end at stream byte %0d without a packet start", voq, q.end_pos[i]));
        end else begin
          judge_open(voq, q.end_pos[i], q.end_edge[i], q.end_cause[i], q.end_truncated[i], next_edge);
        end
      end

      // request timing
      if (q.request_edge.size() == 0) begin
        report($sformatf("queue %0d: cell at stream byte %0d sent without a request", voq, q.head));
      end else begin
        longint request;
        bit aged;
        bit first;
        longint ready;
        request = q.request_edge.pop_front();
        aged = q.request_aged.pop_front();
        first = q.request_first.pop_front();
        ready = -1;
        if (closed && ends > 0) begin
          longint end_edge;
          end_edge = q.end_edge[ends - 1];
          ready = first_idle_edge(end_edge + close_age.min_over(end_edge, request));
          if (request <= ready) begin
            report($sformatf("queue %0d: closed cell requested at edge %0d, but its packet end was taken at edge %0d and a close could enter no earlier than edge %0d",
                             voq, request, end_edge, ready));
          end
        end else if (!closed && count <= avail) begin
          ready = q.take_edge[count - 1];
          if (request <= ready) begin
            report($sformatf("queue %0d: full cell requested at edge %0d, but its last byte was taken at edge %0d", voq, request, ready));
          end
        end
        if (aged && first && ready >= 0) begin
          int age;
          age = req_age.min_over(ready, request);
          aged_checks++;
          if (request < ready + age) begin
            report($sformatf("queue %0d: aged request at edge %0d, but its oldest cell was ready no earlier than edge %0d and REQ_AGE is %0d",
                             voq, request, ready, age));
          end
        end
      end

      // consume
      closing_edge = (closed && ends > 0) ? q.end_edge[ends - 1] : -1;
      closing_cause = (closed && ends > 0) ? q.end_cause[ends - 1] : -1;
      closing_truncated = (closed && ends > 0) ? q.end_truncated[ends - 1] : 0;
      for (int i = 0; i < count && q.data.size() > 0; i++) begin
        void'(q.data.pop_front());
        void'(q.take_edge.pop_front());
      end
      q.head += count;
      if (q.tentative > q.data.size()) q.tentative = q.data.size();
      while (q.end_pos.size() > 0 && q.end_pos[0] < q.head) begin
        void'(q.end_pos.pop_front());
        void'(q.end_truncated.pop_front());
        void'(q.end_edge.pop_front());
        void'(q.end_cause.pop_front());
      end
      q.closed_valid = 0;
      if (closed && ends > 0) begin
        longint next_edge;
        next_edge = -1;
        foreach (q.start_pos[i]) if (q.start_pos[i] == q.head) next_edge = q.start_edge[i];
        if (next_edge >= 0) begin
          judge_closed(voq, q.head - 1, closing_edge, closing_cause, closing_truncated, next_edge);
        end else begin
          q.closed_valid = 1;
          q.closed_pos = q.head - 1;
          q.closed_edge = closing_edge;
          q.closed_cause = closing_cause;
          q.closed_truncated = closing_truncated;
        end
      end
      while (q.start_pos.size() > 0 && q.start_pos[0] < q.head) begin
        void'(q.start_pos.pop_front());
        void'(q.start_edge.pop_front());
      end
      q.cells_sent++;
    endfunction

    // SUMMARY
    function bit drained();
      if (open || dropping) return 0;
      foreach (queue[i]) begin
        if (queue[i].data.size() != 0) return 0;
        if (queue[i].end_pos.size() != 0) return 0;
        if (queue[i].request_edge.size() != 0) return 0;
      end
      return 1;
    endfunction

    function int pending_bytes();
      int total;
      total = 0;
      foreach (queue[i]) total += queue[i].data.size();
      return total;
    endfunction

    function int pending_queues();
      int total;
      total = 0;
      foreach (queue[i]) if (queue[i].data.size() != 0) total++;
      return total;
    endfunction

    function int queues_used();
      int total;
      total = 0;
      foreach (queue[i]) if (queue[i].used) total++;
      return total;
    endfunction

    function int queues_touched();
      int total;
      total = 0;
      foreach (queue[i]) if (queue[i].used || queue[i].touched) total++;
      return total;
    endfunction

    function void describe_pending();
      foreach (queue[i]) begin
        if (queue[i].data.size() != 0 || queue[i].request_edge.size() != 0) begin
          $display("  queue %0d: %0d bytes unsent from stream byte %0d, %0d packet ends, %0d cells requested and unsent",
                   i, queue[i].data.size(), queue[i].head, queue[i].end_pos.size(), queue[i].request_edge.size());
        end
      end
    endfunction
  endclass

endpackage
