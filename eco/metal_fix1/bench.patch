diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -60,6 +60,17 @@
 Register values that the core uses are kept as a history with bounds, since a
 write or an AXI reset lands at an edge that the bench does not see exactly.
 
+The bench checks the register map of metal fix 1, in which ID reads
+0x4256_0002. The AXI monitor keeps the address of every write and read that
+the slave has taken and not yet answered, and checks each B and R beat
+against it. A word that is not one of the eleven in the register table must
+answer SLVERR (2), and a mapped word OKAY (0), also for an ignored write to a
+read-only word. Address bits 1:0 are ignored and bits 11:2 are decoded in
+full. A response must hold its resp while it waits for its ready, and
+``s_axi_bresp`` and ``s_axi_rresp`` must be 0 whenever their valid is low.
+These checks run in every run, and the last lines of a run give the number
+of OKAY and SLVERR beats taken on each channel.
+
 Every change of ``s_axi_aclk`` must come while ``clk`` is high. The divided
 clock reaches the port a few deltas after ``clk`` rises, so a change seen
 while ``clk`` is low means an edge that followed a falling edge of ``clk``.
@@ -140,7 +151,17 @@
                        while the first is in hand (address or data leading,
                        the other channel 1, 3 or 5 cycles later) and a second
                        read offered behind the first, a read meeting a write
-                       at one edge, REQ_THRESHOLD 0 and 20, REQ_AGE 0
+                       at one edge, REQ_THRESHOLD 0 and 20, REQ_AGE 0, then
+                       the cases of ``axi_responses``
+``axi_responses``      Every mapped word read and written, read-only words
+                       with random strobes; unmapped words (0x038, 0x008,
+                       0x00C, 0x01C, 0x03C, 0x040, 0x7FC to 0xFFC, mapped
+                       offsets in higher kilobytes, nonzero bits 1:0, five
+                       drawn words) read and written; both readies held low
+                       2 to 6 cycles; a read and a write answered at one edge
+                       for each mix of mapped and unmapped words under
+                       traffic; a read and a write at R3 of the AXI reset and
+                       at every edge from the core's E0 to past its R3
 ``framing``            Every case of the framing table and its counter, alone
                        and mixed into traffic; a packet cut by a first beat
                        while the pipeline is stopped on an empty free list,
@@ -191,6 +212,17 @@
 ``+verilator+rand+reset+2`` and seeds 1 to 5, and with
 ``+verilator+rand+reset+1``, and passed.
 
+The sign-off allows twelve runs, so ``axi_registers`` runs the response cases
+at its end (``+test=axi_responses`` runs them alone). For them the AXI master
+has two more ready modes. In the first, each ready stays low until its
+response has been valid for a set number of cycles. In the second, both
+readies rise together once the read and the write response have both been
+valid for that number of cycles, so the two complete at the same edge. Each
+pair is also run with both readies high, and the run prints how many of
+those met at one edge by themselves. Around the core reset the run fails if
+no pair was taken inside the reset, or none at the first edge of
+``s_axi_aclk`` from the core's R3 on.
+
 The ``bad_tags`` run begins with a core reset of 8 edges, longer than the
 minimum of the interface specification. From the E3 of each
 domain's first reset on, it checks at every falling edge of ``clk`` that no
diff -ruN a/tb/beira_voq_axi_master.sv b/tb/beira_voq_axi_master.sv
--- a/tb/beira_voq_axi_master.sv
+++ b/tb/beira_voq_axi_master.sv
@@ -23,17 +23,25 @@
   input  logic [31:0] s_axi_rdata,
   input  logic [1:0]  s_axi_rresp
 );
+  import beira_voq_tb_pkg::*;
 
   // READY MODES
+  // READY_HOLD keeps a ready low until its response has been valid for
+  // more than hold_edges cycles. READY_PAIRED does the same for both readies
+  // at once, counting the cycles in which both responses are valid, so that
+  // a read and a write complete at one edge.
   localparam int READY_ALWAYS = 0;
   localparam int READY_TOGGLE = 1;
   localparam int READY_RANDOM = 2;
+  localparam int READY_HOLD   = 3;
+  localparam int READY_PAIRED = 4;
 
   // Transfers give up after this many edges without a handshake.
   localparam int TRANSFER_LIMIT = 200;
 
   int              b_ready_mode;
   int              r_ready_mode;
+  int              hold_edges = 0;
   int              errors = 0;
   bit              abort = 0;             // a reset is coming: running transfers end
   bit              judging = 0;           // a reset has cleared the port at least once
@@ -53,16 +61,32 @@
   longint          w_edge = -1;
   longint          b_edge = -1;
   longint          ar_edge = -1;
+  longint          r_edge = -1;
   int              aw_count = 0;
   int              w_count = 0;
   int              b_count = 0;
   int              ar_count = 0;
   int              r_count = 0;
+  logic [11:0]     aw_addrs[$];           // addresses of the writes not yet answered
+  logic [11:0]     ar_addrs[$];
+
+  // responses
+  int              b_valid_run = 0;       // consecutive cycles with the response valid
+  int              r_valid_run = 0;
+  int              both_valid_run = 0;
+  int              b_waited = 0;          // cycles with bvalid high and bready low
+  int              r_waited = 0;
+  int              b_okay = 0;
+  int              b_slverr = 0;
+  int              r_okay = 0;
+  int              r_slverr = 0;
 
   // previous edge, for the hold checks
   logic            b_hold;
   logic            r_hold;
+  logic [1:0]      b_hold_resp;
   logic [31:0]     r_hold_data;
+  logic [1:0]      r_hold_resp;
 
   // values the pins take at the next rising edge
   logic            next_aresetn;
@@ -83,7 +107,9 @@
     r_ready_mode = READY_ALWAYS;
     b_hold = 0;
     r_hold = 0;
+    b_hold_resp = 0;
     r_hold_data = 0;
+    r_hold_resp = 0;
     next_aresetn = 0;
     next_awvalid = 0;
     next_awaddr = 0;
@@ -200,22 +226,44 @@
       if (logic_cleared() && (s_axi_bvalid || s_axi_rvalid)) begin
         report($sformatf("response valid during the AXI reset (E4 to R3): bvalid %0b rvalid %0b", s_axi_bvalid, s_axi_rvalid));
       end
-      if (s_axi_bresp !== 2'b00) report($sformatf("bresp %0d", s_axi_bresp));
-      if (s_axi_rvalid && s_axi_rresp !== 2'b00) report($sformatf("rresp %0d", s_axi_rresp));
-      if (!s_axi_rvalid && (s_axi_rdata !== 0 || s_axi_rresp !== 2'b00)) begin
+      if (!s_axi_bvalid && s_axi_bresp !== RESP_OKAY) report($sformatf("bresp %0d while bvalid is low", s_axi_bresp));
+      if (!s_axi_rvalid && (s_axi_rdata !== 0 || s_axi_rresp !== RESP_OKAY)) begin
         report($sformatf("rdata %08h rresp %0d while rvalid is low", s_axi_rdata, s_axi_rresp));
       end
       if (s_axi_bvalid && !((aw_count > b_count) && (w_count > b_count))) begin
         report("write response with no write outstanding");
+      end else if (s_axi_bvalid && s_axi_bresp !== expected_resp(aw_addrs[0])) begin
+        report($sformatf("bresp %0d for the write to %03h, expected %0d", s_axi_bresp, aw_addrs[0], expected_resp(aw_addrs[0])));
       end
       if (s_axi_rvalid && !(ar_count > r_count)) begin
         report("read response with no read outstanding");
+      end else if (s_axi_rvalid && s_axi_rresp !== expected_resp(ar_addrs[0])) begin
+        report($sformatf("rresp %0d for the read of %03h, expected %0d", s_axi_rresp, ar_addrs[0], expected_resp(ar_addrs[0])));
       end
       if (!logic_cleared()) begin
         if (b_hold && !s_axi_bvalid) report("bvalid fell before bready");
+        if (b_hold && s_axi_bvalid && s_axi_bresp !== b_hold_resp) report("bresp changed before bready");
         if (r_hold && (!s_axi_rvalid || s_axi_rdata !== r_hold_data)) report("rvalid fell or rdata changed before rready");
+        if (r_hold && s_axi_rvalid && s_axi_rresp !== r_hold_resp) report("rresp changed before rready");
       end
+      if (s_axi_bvalid && !s_axi_bready) b_waited++;
+      if (s_axi_rvalid && !s_axi_rready) r_waited++;
+    end
+
+    // response tallies
+    if (judging && b_taken && aw_addrs.size() > 0) begin
+      if (s_axi_bresp === RESP_SLVERR) b_slverr++;
+      else b_okay++;
     end
+    if (judging && r_taken && ar_addrs.size() > 0) begin
+      if (s_axi_rresp === RESP_SLVERR) r_slverr++;
+      else r_okay++;
+    end
+
+    if (aw_taken) aw_addrs.push_back(s_axi_awaddr);
+    if (ar_taken) ar_addrs.push_back(s_axi_araddr);
+    if (b_taken && aw_addrs.size() > 0) void'(aw_addrs.pop_front());
+    if (r_taken && ar_addrs.size() > 0) void'(ar_addrs.pop_front());
 
     aw_count += aw_taken;
     w_count += w_taken;
@@ -224,7 +272,9 @@
     r_count += r_taken;
     b_hold = s_axi_bvalid && !s_axi_bready;
     r_hold = s_axi_rvalid && !s_axi_rready;
+    b_hold_resp = s_axi_bresp;
     r_hold_data = s_axi_rdata;
+    r_hold_resp = s_axi_rresp;
 
     // E3 clears the slave, and with it any transfer in progress
     if (!s_axi_aresetn && low_count == 4) begin
@@ -236,18 +286,27 @@
       b_count = 0;
       ar_count = 0;
       r_count = 0;
+      aw_addrs.delete();
+      ar_addrs.delete();
       b_hold = 0;
       r_hold = 0;
     end
 
+    b_valid_run = (s_axi_bvalid === 1'b1) ? b_valid_run + 1 : 0;
+    r_valid_run = (s_axi_rvalid === 1'b1) ? r_valid_run + 1 : 0;
+    both_valid_run = (s_axi_bvalid === 1'b1 && s_axi_rvalid === 1'b1) ? both_valid_run + 1 : 0;
     case (b_ready_mode)
       READY_TOGGLE: next_bready = !s_axi_bready;
       READY_RANDOM: next_bready = next_random() % 2;
+      READY_HOLD:   next_bready = b_valid_run > hold_edges;
+      READY_PAIRED: next_bready = both_valid_run > hold_edges;
       default:      next_bready = 1'b1;
     endcase
     case (r_ready_mode)
       READY_TOGGLE: next_rready = !s_axi_rready;
       READY_RANDOM: next_rready = next_random() % 2;
+      READY_HOLD:   next_rready = r_valid_run > hold_edges;
+      READY_PAIRED: next_rready = both_valid_run > hold_edges;
       default:      next_rready = 1'b1;
     endcase
   end
@@ -317,6 +376,7 @@
       end
       if (ar_done && s_axi_rready && s_axi_rvalid === 1'b1 && ar_edge < coming) begin
         data = s_axi_rdata;
+        r_edge = coming;
         done = 1;
       end
       if (abort || done || step > TRANSFER_LIMIT) begin
diff -ruN a/tb/beira_voq_tb.sv b/tb/beira_voq_tb.sv
--- a/tb/beira_voq_tb.sv
+++ b/tb/beira_voq_tb.sv
@@ -70,6 +70,8 @@
   localparam int READY_ALWAYS = 0;
   localparam int READY_TOGGLE = 1;
   localparam int READY_RANDOM = 2;
+  localparam int READY_HOLD   = 3;
+  localparam int READY_PAIRED = 4;
 
   // Edges allowed for the last byte to leave, on top of 2 x CLOSE_AGE + 16,
   // 2 x REQ_AGE + 16 and four edges a cell. It covers the commit pipeline,
@@ -1012,6 +1014,8 @@
              test_name, beats_taken, cells_seen, model.closed_cells, requests_seen, idle_grants, same_edge_grants);
     $display("checks: %0d early and %0d late close bounds, %0d aged requests, %0d truncated ends",
              model.early_close_checks, model.late_close_checks, model.aged_checks, model.truncated_ends);
+    $display("responses: %0d OKAY and %0d SLVERR on B, %0d OKAY and %0d SLVERR on R",
+             axi.b_okay, axi.b_slverr, axi.r_okay, axi.r_slverr);
     if (total_errors() == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1138,6 +1142,7 @@
       "reset_axi_transfer": test_reset_axi_transfer();
       "reset_lengths":      test_reset_lengths();
       "axi_registers":      test_axi_registers();
+      "axi_responses":      test_axi_responses();
       "framing":            test_framing();
       "grants":             test_grants();
       "bad_tags":           test_bad_tags();
@@ -1151,6 +1156,7 @@
   `include "beira_voq_test_reset_lengths.svh"
   `include "beira_voq_test_close_race.svh"
   `include "beira_voq_test_bad_tags.svh"
+  `include "beira_voq_test_axi_responses.svh"
 
   // SUSTAINED WORKLOAD
   // Light traffic first gives grants that find nothing waiting. The queues
@@ -1860,6 +1866,9 @@
     drain("registers");
     check_counters("registers");
     check_free_cells("registers");
+
+    // The sign-off bench has no run to spare, so the response cases run here.
+    test_axi_responses();
   endtask
 
   // A read taken at the same edge as the later of the two write channels
diff -ruN a/tb/beira_voq_tb_pkg.sv b/tb/beira_voq_tb_pkg.sv
--- a/tb/beira_voq_tb_pkg.sv
+++ b/tb/beira_voq_tb_pkg.sv
@@ -29,13 +29,31 @@
   localparam logic [11:0] ADDR_GRANT_DROPS   = 12'h030;
   localparam logic [11:0] ADDR_FREE_CELLS    = 12'h034;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4256_0001;
+  localparam logic [31:0] ID_VALUE     = 32'h4256_0002;
   localparam logic [31:0] CONFIG_CELLS = 32'h0100_0000;
 
   localparam int CLOSE_AGE_RESET     = 1024;
   localparam int REQ_THRESHOLD_RESET = 4;
   localparam int REQ_AGE_RESET       = 256;
 
+  // RESPONSES
+  localparam logic [1:0] RESP_OKAY   = 2'b00;
+  localparam logic [1:0] RESP_SLVERR = 2'b10;
+
+  // Bits 1:0 of the address are ignored, bits 11:2 are not.
+  function automatic bit mapped_word(logic [11:0] addr);
+    case ({addr[11:2], 2'b00})
+      ADDR_ID, ADDR_CONFIG, ADDR_CLOSE_AGE, ADDR_REQ_THRESHOLD, ADDR_REQ_AGE,
+      ADDR_ERR_BAD_VOQ, ADDR_ERR_SHORT, ADDR_ERR_TRUNCATED, ADDR_ERR_STRAY,
+      ADDR_GRANT_DROPS, ADDR_FREE_CELLS: return 1;
+      default: return 0;
+    endcase
+  endfunction
+
+  function automatic logic [1:0] expected_resp(logic [11:0] addr);
+    return mapped_word(addr) ? RESP_OKAY : RESP_SLVERR;
+  endfunction
+
   // INGRESS BEAT
   typedef struct packed {
     logic [511:0] data;
diff -ruN a/tb/beira_voq_test_axi_responses.svh b/tb/beira_voq_test_axi_responses.svh
--- a/tb/beira_voq_test_axi_responses.svh
+++ b/tb/beira_voq_test_axi_responses.svh
@@ -0,0 +1,309 @@
+  // AXI RESPONSES
+  // The AXI monitor checks every R and B beat against the address of its
+  // transfer, so the run only has to reach the cases.
+
+  function automatic logic [31:0] written_value(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
+    case ({addr[11:2], 2'b00})
+      ADDR_CLOSE_AGE:     return merge(reg_close_age, data, strb, 32'h0000_FFFF);
+      ADDR_REQ_THRESHOLD: return merge(reg_req_threshold, data, strb, 32'h0000_001F);
+      ADDR_REQ_AGE:       return merge(reg_req_age, data, strb, 32'h0000_FFFF);
+      default:            return expected_register(addr);
+    endcase
+  endfunction
+
+  function automatic void set_written(logic [11:0] addr, logic [31:0] value);
+    case ({addr[11:2], 2'b00})
+      ADDR_CLOSE_AGE:     reg_close_age = value;
+      ADDR_REQ_THRESHOLD: reg_req_threshold = value;
+      ADDR_REQ_AGE:       reg_req_age = value;
+      default: ;
+    endcase
+  endfunction
+
+  // Values that keep the close and request bounds short under traffic
+  function automatic logic [31:0] tame_value(logic [11:0] addr);
+    case ({addr[11:2], 2'b00})
+      ADDR_CLOSE_AGE:     return rng.range(16, 64);
+      ADDR_REQ_THRESHOLD: return rng.range(1, 16);
+      ADDR_REQ_AGE:       return rng.range(8, 40);
+      default:            return 32'(rng.next());
+    endcase
+  endfunction
+
+  function automatic logic [11:0] draw_unmapped();
+    logic [11:0] addr;
+    do addr = 12'(rng.next()); while (mapped_word(addr));
+    return addr;
+  endfunction
+
+  // The clk edge of AXI edge axi_edge. Called at a falling edge of
+  // s_axi_aclk, where edge_now is the clk edge that the falling edge
+  // followed and the coming AXI edge is one clk edge later.
+  function automatic longint core_edge_of(longint axi_edge);
+    return edge_now + 1 - 2 * (axi.edge_index + 1 - axi_edge);
+  endfunction
+
+  task automatic response_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
+                                input int aw_delay, input int w_delay, input string what);
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    bit done;
+    old_value = expected_register(addr);
+    new_value = written_value(addr, data, strb);
+    note_register(addr, old_value, new_value, edge_now, 0);
+    axi.write(addr, data, strb, aw_delay, w_delay, done);
+    if (!done) report($sformatf("%s: write to %03h not answered", what, addr));
+    set_written(addr, new_value);
+    note_register(addr, new_value, new_value, edge_now + 6, 1);
+  endtask
+
+  // Random data, strobes only where the value does not matter, and random
+  // channel delays, drawn one statement at a time
+  task automatic response_write_drawn(input logic [11:0] addr, input bit any_strobe, input string what);
+    logic [31:0] data;
+    logic [3:0]  strb;
+    int          aw_delay;
+    int          w_delay;
+    data = tame_value(addr);
+    strb = any_strobe ? 4'(rng.next()) : 4'hF;
+    aw_delay = rng.range(0, 2);
+    w_delay = rng.range(0, 2);
+    response_write(addr, data, strb, aw_delay, w_delay, what);
+  endtask
+
+  // A read and a write started together. together is set when their
+  // responses were taken at the same edge.
+  task automatic response_pair_start(input logic [11:0] read_addr, input logic [11:0] write_addr, input logic [31:0] data,
+                                     input int read_delay, input int aw_delay, input int w_delay);
+    note_register(write_addr, expected_register(write_addr), written_value(write_addr, data, 4'hF), edge_now, 0);
+    axi.start_write(write_addr, data, 4'hF, aw_delay, w_delay);
+    axi.start_read(read_addr, read_delay);
+  endtask
+
+  task automatic response_pair_finish(input logic [11:0] read_addr, input logic [11:0] write_addr, input logic [31:0] data,
+                                      input logic [31:0] expected, input string what, output bit together);
+    logic [31:0] value;
+    logic [31:0] new_value;
+    bit write_done;
+    bit read_done;
+    new_value = written_value(write_addr, data, 4'hF);
+    axi.wait_write(write_done);
+    axi.wait_read(value, read_done);
+    if (!write_done || !read_done) report($sformatf("%s: read of %03h or write to %03h not answered", what, read_addr, write_addr));
+    set_written(write_addr, new_value);
+    note_register(write_addr, new_value, new_value, edge_now + 6, 1);
+    if (value !== expected) report($sformatf("%s: register %03h reads %08h, expected %08h", what, read_addr, value, expected));
+    together = write_done && read_done && axi.b_edge == axi.r_edge;
+  endtask
+
+  // kind 0: read unmapped and write mapped, 1: read mapped and write
+  // unmapped, 2: both unmapped, 3: both mapped. A mapped read is never of
+  // the word written, and never of a counter, which traffic moves.
+  task automatic response_pair_addresses(input int kind, output logic [11:0] read_addr, output logic [11:0] write_addr);
+    logic [11:0] readable[$];
+    logic [11:0] writable[$];
+    readable = '{ADDR_ID, ADDR_CONFIG, ADDR_CLOSE_AGE, ADDR_REQ_THRESHOLD, ADDR_REQ_AGE};
+    writable = '{ADDR_CLOSE_AGE, ADDR_REQ_THRESHOLD, ADDR_REQ_AGE, ADDR_ID, ADDR_CONFIG, ADDR_ERR_STRAY, ADDR_FREE_CELLS};
+    write_addr = (kind == 0 || kind == 3) ? writable[rng.range(0, writable.size() - 1)] : draw_unmapped();
+    if (kind == 1 || kind == 3) begin
+      do read_addr = readable[rng.range(0, readable.size() - 1)]; while (read_addr == write_addr);
+    end else begin
+      read_addr = draw_unmapped();
+    end
+  endtask
+
+  task automatic response_pair(input int kind, input int read_delay, input int aw_delay, input int w_delay,
+                               input string what, output bit together);
+    logic [11:0] read_addr;
+    logic [11:0] write_addr;
+    logic [31:0] data;
+    logic [31:0] expected;
+    response_pair_addresses(kind, read_addr, write_addr);
+    data = tame_value(write_addr);
+    expected = expected_register(read_addr);
+    response_pair_start(read_addr, write_addr, data, read_delay, aw_delay, w_delay);
+    response_pair_finish(read_addr, write_addr, data, expected, what, together);
+  endtask
+
+  task automatic test_axi_responses();
+    logic [11:0] mapped[$];
+    logic [11:0] unmapped[$];
+    logic [11:0] read_only[$];
+    logic [11:0] writable[$];
+    string       kinds[4];
+    int          natural[4];
+    int          held[4];
+    int          at_core_r3[2];
+    int          in_core_reset[2];
+    int          b_before;
+    int          r_before;
+    int          b_slverr_before;
+    int          r_slverr_before;
+    bit          together;
+    if (watchdog_edges < edge_now + 30000) watchdog_edges = edge_now + 30000;
+    kinds = '{"read unmapped, write mapped", "read mapped, write unmapped", "both unmapped", "both mapped"};
+    b_slverr_before = axi.b_slverr;
+    r_slverr_before = axi.r_slverr;
+
+    // every mapped word
+    mapped = '{ADDR_ID, ADDR_CONFIG, ADDR_CLOSE_AGE, ADDR_REQ_THRESHOLD, ADDR_REQ_AGE, ADDR_ERR_BAD_VOQ, ADDR_ERR_SHORT,
+               ADDR_ERR_TRUNCATED, ADDR_ERR_STRAY, ADDR_GRANT_DROPS, ADDR_FREE_CELLS};
+    read_only = '{ADDR_ID, ADDR_CONFIG, ADDR_ERR_BAD_VOQ, ADDR_ERR_SHORT, ADDR_ERR_TRUNCATED, ADDR_ERR_STRAY, ADDR_GRANT_DROPS};
+    writable = '{ADDR_CLOSE_AGE, ADDR_REQ_THRESHOLD, ADDR_REQ_AGE};
+    foreach (mapped[i]) begin
+      if (mapped[i] == ADDR_FREE_CELLS) check_free_cells("mapped read");
+      else reg_expect(mapped[i], "mapped read");
+    end
+    foreach (writable[i]) begin
+      response_write_drawn(writable[i], 0, "RW write");
+      reg_expect(writable[i], "RW write");
+    end
+    foreach (read_only[i]) begin
+      response_write_drawn(read_only[i], 1, "RO write");
+      reg_expect(read_only[i], "RO write");
+    end
+    response_write_drawn(ADDR_FREE_CELLS, 1, "RO write");
+    check_free_cells("RO write");
+
+    // address bits 1:0 and the strobes leave the response alone
+    response_write(ADDR_REQ_AGE | 12'h3, 32'd24, 4'h0, 1, 0, "mapped write, no strobe");
+    reg_expect(ADDR_ID | 12'h2, "mapped read, address bits 1:0");
+    reg_expect(ADDR_REQ_THRESHOLD | 12'h1, "mapped read, address bits 1:0");
+
+    // unmapped words
+    // Bits 11:2 are decoded in full, so a mapped offset in a higher
+    // kilobyte (0x410, 0x834) is unmapped.
+    unmapped = '{12'h038, 12'h00C, 12'h01C, 12'hFFC, 12'h008, 12'h03C, 12'h040, 12'h410, 12'h834, 12'h800,
+                12'hC00, 12'h7FC, 12'h039, 12'h00E, 12'hFFF};
+    repeat (5) unmapped.push_back(draw_unmapped());
+    foreach (unmapped[i]) begin
+      reg_expect(unmapped[i], "unmapped read");
+      response_write_drawn(unmapped[i], 1, "unmapped write");
+    end
+    foreach (writable[i]) reg_expect(writable[i], "after unmapped writes");
+    foreach (read_only[i]) reg_expect(read_only[i], "after unmapped writes");
+
+    // readies held low while the response waits
+    axi.b_ready_mode = READY_HOLD;
+    axi.r_ready_mode = READY_HOLD;
+    for (int i = 0; i < 8; i++) begin
+      logic [11:0] addr;
+      addr = (i % 2 == 0) ? unmapped[i] : mapped[i];
+      axi.hold_edges = rng.range(2, 6);
+      b_before = axi.b_waited;
+      r_before = axi.r_waited;
+      response_write(addr, tame_value(addr), 4'hF, 0, 0, "bready held low");
+      reg_expect(addr, "rready held low");
+      if (axi.b_waited - b_before <= axi.hold_edges || axi.r_waited - r_before <= axi.hold_edges) begin
+        report($sformatf("readies held low for %0d and %0d cycles, %0d wanted", axi.b_waited - b_before,
+                         axi.r_waited - r_before, axi.hold_edges + 1));
+      end
+    end
+
+    // a read and a write answered at one edge
+    // Under traffic, with the channels opening after 0 to 2 cycles each.
+    // The pairs that do not meet by themselves are made to by holding both
+    // readies until both responses are valid.
+    axi.b_ready_mode = READY_ALWAYS;
+    axi.r_ready_mode = READY_ALWAYS;
+    program_registers(32, 4, 16);
+    grant_mode = GRANT_FAST;
+    src_auto = 1;
+    auto_idle_percent = 20;
+    auto_gap_max = 8;
+    for (int kind = 0; kind < 4; kind++) begin
+      natural[kind] = 0;
+      held[kind] = 0;
+      for (int delays = 0; delays < 27; delays++) begin
+        response_pair(kind, delays % 3, (delays / 3) % 3, delays / 9, kinds[kind], together);
+        natural[kind] += together;
+      end
+      axi.b_ready_mode = READY_PAIRED;
+      axi.r_ready_mode = READY_PAIRED;
+      for (int hold = 0; hold < 5; hold++) begin
+        int read_delay;
+        int aw_delay;
+        int w_delay;
+        read_delay = rng.range(0, 2);
+        aw_delay = rng.range(0, 2);
+        w_delay = rng.range(0, 2);
+        axi.hold_edges = hold;
+        response_pair(kind, read_delay, aw_delay, w_delay, kinds[kind], together);
+        held[kind] += together;
+        if (!together) report($sformatf("%s: readies released together, responses taken at AXI edges %0d and %0d",
+                                        kinds[kind], axi.r_edge, axi.b_edge));
+      end
+      axi.b_ready_mode = READY_ALWAYS;
+      axi.r_ready_mode = READY_ALWAYS;
+      $display("%s: %0d of 27 pairs answered at one edge by themselves, %0d of 5 with the readies held", kinds[kind],
+               natural[kind], held[kind]);
+    end
+    drain("responses under traffic");
+
+    // first cycle after the AXI reset
+    for (int kind = 0; kind < 4; kind++) begin
+      logic [11:0] read_addr;
+      logic [11:0] write_addr;
+      logic [31:0] data;
+      response_pair_addresses(kind, read_addr, write_addr);
+      data = tame_value(write_addr);
+      note_axi_reset_start();
+      axi.start_reset(AXI_RESET_EDGES, 1, read_addr, write_addr, data);
+      axi.wait_reset();
+      note_axi_reset_end();
+      note_register(write_addr, expected_register(write_addr), written_value(write_addr, data, 4'hF), edge_now, 0);
+      axi_access_check(read_addr, write_addr, data, expected_register(read_addr));
+      if (axi.r_edge != axi.b_edge) begin
+        $display("%s at R3 of the AXI reset: responses at AXI edges %0d and %0d", kinds[kind], axi.r_edge, axi.b_edge);
+      end
+    end
+
+    // around the core reset, up to its first cycle and beyond
+    // The pair is offered at every clk edge from the one before E0 to a few
+    // after R3, so that the handshakes fall inside the reset, at the first
+    // AXI edge from R3 on, and later.
+    for (int kind = 0; kind < 2; kind++) begin
+      at_core_r3[kind] = 0;
+      in_core_reset[kind] = 0;
+      for (int offset = 0; offset < CORE_RESET_EDGES + 8; offset++) begin
+        logic [11:0] read_addr;
+        logic [11:0] write_addr;
+        logic [31:0] data;
+        logic [31:0] expected;
+        longint      e0;
+        longint      r3;
+        longint      read_edge;
+        longint      write_edge;
+        response_pair_addresses(kind, read_addr, write_addr);
+        data = tame_value(write_addr);
+        expected = expected_register(read_addr);
+        core_reset_assert();
+        e0 = edge_now + 1;
+        for (int step = 0; step < CORE_RESET_EDGES + 8; step++) begin
+          if (step == offset) response_pair_start(read_addr, write_addr, data, 0, 0, 0);
+          if (step == CORE_RESET_EDGES - 1) core_reset_release();
+          else @(posedge clk);
+        end
+        response_pair_finish(read_addr, write_addr, data, expected, $sformatf("%s, core reset", kinds[kind]), together);
+        @(negedge s_axi_aclk);
+        r3 = core_release_edge + 4;
+        read_edge = core_edge_of(axi.ar_edge);
+        write_edge = core_edge_of(axi.aw_edge > axi.w_edge ? axi.aw_edge : axi.w_edge);
+        if (read_edge >= r3 && read_edge <= r3 + 1 && write_edge >= r3 && write_edge <= r3 + 1) at_core_r3[kind]++;
+        if (read_edge >= e0 && read_edge < r3 && write_edge >= e0 && write_edge < r3) in_core_reset[kind]++;
+      end
+      $display("%s around the core reset: %0d pairs taken in the reset, %0d at the first AXI edge from R3 on",
+               kinds[kind], in_core_reset[kind], at_core_r3[kind]);
+      if (at_core_r3[kind] == 0 || in_core_reset[kind] == 0) begin
+        report($sformatf("%s: no pair taken at the first AXI edge after the core reset or none inside it", kinds[kind]));
+      end
+    end
+    reg_write(ADDR_CLOSE_AGE, 32);
+    reg_write(ADDR_REQ_AGE, 16);
+    traffic_burst(300);
+    drain("axi responses");
+    check_counters("axi responses");
+    check_free_cells("axi responses");
+    $display("axi responses: %0d SLVERR write and %0d SLVERR read responses", axi.b_slverr - b_slverr_before,
+             axi.r_slverr - r_slverr_before);
+  endtask
diff -ruN a/tb/gate/beira_voq_reset_x_tb.sv b/tb/gate/beira_voq_reset_x_tb.sv
--- a/tb/gate/beira_voq_reset_x_tb.sv
+++ b/tb/gate/beira_voq_reset_x_tb.sv
@@ -64,7 +64,7 @@
   localparam logic [11:0] ADDR_THRESHOLD  = 12'h014;
   localparam logic [11:0] ADDR_REQ_AGE    = 12'h018;
   localparam logic [11:0] ADDR_FREE_CELLS = 12'h034;
-  localparam logic [31:0] ID_VALUE        = 32'h4256_0001;
+  localparam logic [31:0] ID_VALUE        = 32'h4256_0002;
   localparam int          AGE             = 32;    // CLOSE_AGE and REQ_AGE while running
 
   // CLOCK
