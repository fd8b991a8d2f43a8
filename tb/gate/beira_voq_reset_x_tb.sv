`timescale 1ns/1ps

module beira_voq_reset_x_tb;

  // INPUTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         in_valid = 1'b0;
  logic [511:0] in_data = '0;
  logic         in_sop = 1'b0;
  logic         in_eop = 1'b0;
  logic [5:0]   in_empty = '0;
  logic [5:0]   in_voq = '0;
  logic         req_ready = 1'b1;
  logic         gnt_valid = 1'b0;
  logic [5:0]   gnt_voq = '0;
  logic         s_axi_aresetn = 1'b0;
  logic         s_axi_awvalid = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic         s_axi_wvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bready = 1'b1;
  logic         s_axi_arvalid = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic         s_axi_rready = 1'b1;

  `include "beira_voq_dut.svh"

  // SETTINGS
  // Reset lengths count the rising edges of each domain's clock that sample the
  // pin low. The plusargs are read in the initializers, so every initial block
  // sees them at time zero.
  function automatic int plusarg_int(input string name, input int fallback);
    int value;
    return $value$plusargs({name, "=%d"}, value) ? value : fallback;
  endfunction

  function automatic real plusarg_real(input string name, input real fallback);
    real value;
    return $value$plusargs({name, "=%f"}, value) ? value : fallback;
  endfunction

  function automatic string plusarg_string(input string name);
    string value;
    return $value$plusargs({name, "=%s"}, value) ? value : "";
  endfunction

  real    period_ns = plusarg_real("period_ns", 0.889);
  int     core_reset_edges = plusarg_int("core_reset_edges", 6);
  int     axi_reset_edges = plusarg_int("axi_reset_edges", 4);
  int     core_powerup_edges = plusarg_int("core_powerup_edges", core_reset_edges);
  int     expect_phase = plusarg_int("expect_phase", -1);
  string  force_x = plusarg_string("force_x");

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONFIG     = 12'h004;
  localparam logic [11:0] ADDR_CLOSE_AGE  = 12'h010;
  localparam logic [11:0] ADDR_THRESHOLD  = 12'h014;
  localparam logic [11:0] ADDR_REQ_AGE    = 12'h018;
  localparam logic [11:0] ADDR_FREE_CELLS = 12'h034;
  localparam logic [31:0] ID_VALUE        = 32'h4256_0002;
  localparam int          AGE             = 32;    // CLOSE_AGE and REQ_AGE while running

  // CLOCK
  initial begin
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  function automatic bit known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // REPORTING
  int errors = 0;
  int reports = 0;

  function automatic void flag(input string what);
    errors++;
    if (reports < 20) begin
      reports++;
      $display("%t: %s", $realtime, what);
    end
  endfunction

  // EDGE COUNTS
  // Edges are numbered from 1. Every input changes at a falling edge of clk,
  // where the coming rising edge is core_edges + 1. s_axi_aclk rises at that
  // edge when it is low there, and the AXI edge is then axi_edges + 1. The
  // divider's start value is read before the first edge of clk.
  longint core_edges = 0;
  longint axi_edges = 0;
  int     phase = -1;
  bit     aclk_rises = 0;

  initial begin
    #(period_ns / 4.0);
    phase = s_axi_aclk === 1'b1 ? 1 : s_axi_aclk === 1'b0 ? 0 : -1;
    aclk_rises = phase == 0;
  end

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
    if (aclk_rises) axi_edges <= axi_edges + 1;
  end

  // OUTPUT CHECK
  // Each domain is judged from the falling edge after its power-up E3 on.
  longint core_checks = 0;
  longint axi_checks = 0;

  task automatic check_control(input string name, input logic value);
    if (!known(value)) flag($sformatf("%s is %b", name, value));
  endtask

  task automatic check_data(input string name, input logic valid, input logic [511:0] value, input int bits);
    if (valid === 1'b1) begin
      for (int bit_index = 0; bit_index < bits; bit_index++) begin
        if (!known(value[bit_index])) begin
          flag($sformatf("%s[%0d] is %b while its valid is high", name, bit_index, value[bit_index]));
          break;
        end
      end
    end
  endtask

  always @(negedge clk) begin
    check_control("s_axi_aclk", s_axi_aclk);
    if (core_edges >= 4) begin
      core_checks++;
      check_control("in_ready", in_ready);
      check_control("eg_valid", eg_valid);
      check_control("eg_first", eg_first);
      check_control("eg_last", eg_last);
      check_control("req_valid", req_valid);
      check_data("eg_voq", eg_valid, 512'(eg_voq), 6);
      check_data("eg_desc", eg_valid, 512'(eg_desc), 64);
      check_data("eg_data", eg_valid, eg_data, 512);
      check_data("req_data", req_valid, 512'(req_data), 16);
    end
    if (axi_edges >= 4) begin
      axi_checks++;
      check_control("s_axi_awready", s_axi_awready);
      check_control("s_axi_wready", s_axi_wready);
      check_control("s_axi_bvalid", s_axi_bvalid);
      check_control("s_axi_arready", s_axi_arready);
      check_control("s_axi_rvalid", s_axi_rvalid);
      check_data("s_axi_bresp", s_axi_bvalid, 512'(s_axi_bresp), 2);
      check_data("s_axi_rdata", s_axi_rvalid, 512'(s_axi_rdata), 32);
      check_data("s_axi_rresp", s_axi_rvalid, 512'(s_axi_rresp), 2);
    end
  end

  // START STATE
  // Unknown output bits before the first edge tell an unknown start from a
  // drawn one.
  initial begin
    int unknown_bits;
    #(period_ns / 4.0);
    unknown_bits = 0;
    foreach (eg_data[i]) unknown_bits += !known(eg_data[i]);
    foreach (eg_desc[i]) unknown_bits += !known(eg_desc[i]);
    foreach (s_axi_rdata[i]) unknown_bits += !known(s_axi_rdata[i]);
    unknown_bits += !known(in_ready) + !known(eg_valid) + !known(req_valid) + !known(s_axi_awready) + !known(s_axi_rvalid);
    $display("start: %0d of 613 output bits unknown", unknown_bits);
  end

  // Self-test of the check: one control output is made unknown for one cycle.
  initial begin
    if (force_x != "") begin
      wait (core_edges == 300);
      @(posedge clk);
      case (force_x)
        "in_ready":     force in_ready = 1'bx;
        "eg_valid":     force eg_valid = 1'bx;
        "req_valid":    force req_valid = 1'bx;
        "s_axi_rvalid": force s_axi_rvalid = 1'bx;
        default: $fatal(1, "force_x=%s names no output of the check", force_x);
      endcase
      @(posedge clk);
      release in_ready;
      release eg_valid;
      release req_valid;
      release s_axi_rvalid;
    end
  end

  // ENGINE STATE
  // The sequencer below asks for resets, packets and register accesses, and
  // the engine applies them at falling edges of clk.

  // resets
  bit     reset_request = 0;
  bit     reset_axi = 0;
  bit     reset_core = 0;
  int     reset_lead = 0;          // falling edges of clk from the AXI E0 slot to the core's
  int     core_countdown = -1;
  int     core_length = 0;
  longint core_e0 = 1;
  longint core_r0 = 0;
  longint axi_e0 = 1;
  longint axi_r0 = 0;
  bit     axi_released = 0;
  int     core_releases = 0;
  int     axi_releases = 0;

  // ingress
  bit     source_on = 0;
  bit     packet_open = 0;
  int     packet_voq;
  int     packet_beats;
  int     packet_beat;
  bit     offer_taken = 0;
  longint first_expect = -1;       // edge at which the first beat after a core reset must go
  int     first_checked = 0;
  int     beats_sent = 0;

  // scheduler
  int     grants_waiting [$];
  int     requests = 0;
  int     cells_requested = 0;
  int     cells_out = 0;

  // AXI
  typedef struct {
    bit          write;
    bit          read;
    logic [11:0] write_addr;
    logic [31:0] write_data;
    logic [11:0] read_addr;
    bit          check_value;
    logic [31:0] value;
  } access_t;

  access_t     accesses [$];
  access_t     current;
  bit          busy = 0;
  longint      handshake_expect = -1;  // AXI edge at which the access after a reset must be taken
  bit          aw_done;
  bit          w_done;
  bit          b_done;
  bit          ar_done;
  bit          r_done;
  bit          aw_drop;
  bit          w_drop;
  bit          ar_drop;
  int          axi_checked = 0;
  int          accesses_done = 0;
  logic [31:0] close_age_value = 32'd1024;
  logic [31:0] req_age_value = 32'd256;
  logic [31:0] threshold_value = 32'd4;

  function automatic logic [31:0] expected_value(input logic [11:0] addr);
    case (addr)
      ADDR_CLOSE_AGE: return close_age_value;
      ADDR_THRESHOLD: return threshold_value;
      ADDR_REQ_AGE:   return req_age_value;
      default:        return ID_VALUE;
    endcase
  endfunction

  function automatic void axi_start(input access_t access, input longint expect_edge);
    current = access;
    busy = 1;
    aw_done = !access.write;
    w_done = !access.write;
    b_done = !access.write;
    ar_done = !access.read;
    r_done = !access.read;
    handshake_expect = expect_edge;
    s_axi_awvalid = access.write;
    s_axi_awaddr = access.write_addr;
    s_axi_wvalid = access.write;
    s_axi_wdata = access.write_data;
    s_axi_wstrb = 4'hf;
    s_axi_arvalid = access.read;
    s_axi_araddr = access.read_addr;
  endfunction

  // The master is reset with the port, so whatever it had in flight is dropped.
  function automatic void axi_abandon();
    busy = 0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    aw_drop = 0;
    w_drop = 0;
    ar_drop = 0;
    handshake_expect = -1;
  endfunction

  function automatic void note_handshake(input string channel, input longint coming);
    if (handshake_expect >= 0 && coming != handshake_expect) begin
      flag($sformatf("%s after the AXI reset taken at AXI edge %0d, R3 is %0d", channel, coming, handshake_expect));
    end
  endfunction

  // ENGINE
  always @(negedge clk) begin
    longint coming;
    longint axi_coming;
    bit     slot;

    coming = core_edges + 1;
    axi_coming = axi_edges + 1;
    slot = s_axi_aclk === 1'b0;
    aclk_rises = slot;

    // a beat offered at the last falling edge and seen with in_ready
    if (offer_taken) begin
      beats_sent++;
      packet_beat++;
      if (packet_beat == packet_beats) packet_open = 0;
    end

    // RESET PINS
    // The AXI reset starts at a slot before a rising edge of s_axi_aclk, and
    // the core reset reset_lead falling edges of clk after that slot.
    if (reset_request && slot) begin
      reset_request = 0;
      if (reset_axi) begin
        s_axi_aresetn = 1'b0;
        axi_e0 = axi_coming;
        axi_released = 0;
        axi_abandon();
      end
      core_countdown = reset_core ? reset_lead : -1;
    end
    if (core_countdown == 0) begin
      rst_n = 1'b0;
      core_e0 = coming;
      core_length = core_reset_edges;
      source_on = 0;
      packet_open = 0;
      first_expect = -1;
      grants_waiting.delete();
    end
    if (core_countdown >= 0) core_countdown--;

    if (rst_n === 1'b0 && core_countdown < 0 && coming - core_e0 == (core_releases == 0 ? core_powerup_edges : core_length)) begin
      rst_n = 1'b1;
      core_r0 = coming;
      core_releases++;
      first_expect = coming + 3;
      source_on = 1;
      packet_open = 0;
    end
    if (s_axi_aresetn === 1'b0 && slot && axi_coming - axi_e0 == axi_reset_edges) begin
      access_t access;
      s_axi_aresetn = 1'b1;
      axi_r0 = axi_coming;
      axi_releases++;
      axi_released = 1;
      close_age_value = AGE;
      req_age_value = 256;
      threshold_value = 4;
      access.write = 1;
      access.write_addr = ADDR_CLOSE_AGE;
      access.write_data = AGE;
      access.read = 1;
      access.read_addr = axi_releases % 2 ? ADDR_REQ_AGE : ADDR_ID;
      access.check_value = 1;
      access.value = expected_value(access.read_addr);
      axi_start(access, axi_coming + 3);
    end

    // INGRESS
    // Packets of 2 to 5 beats to queues 0 to 3. After a core reset the first
    // beat is offered from R0 on.
    if (rst_n === 1'b1 && source_on && !packet_open) begin
      packet_open = 1;
      packet_voq = $urandom_range(0, 3);
      packet_beats = $urandom_range(2, 5);
      packet_beat = 0;
    end
    in_valid = rst_n === 1'b1 && source_on && packet_open;
    in_sop = in_valid && packet_beat == 0;
    in_eop = in_valid && packet_beat == packet_beats - 1;
    in_voq = in_sop ? 6'(packet_voq) : '0;
    in_empty = in_eop ? 6'(packet_beat * 7) : '0;
    for (int word = 0; word < 16; word++) begin
      in_data[32 * word +: 32] = {8'(packet_voq), 8'(packet_beat), 16'(word)};
    end
    offer_taken = in_valid && in_ready === 1'b1;
    if (first_expect >= 0 && offer_taken) begin
      if (coming != first_expect) flag($sformatf("first beat after the core reset taken at edge %0d, R3 is %0d", coming, first_expect));
      first_expect = -1;
      first_checked++;
    end
    if (first_expect >= 0 && coming > first_expect) begin
      flag($sformatf("first beat after the core reset not taken at R3, edge %0d", first_expect));
      first_expect = -1;
    end

    // SCHEDULER
    // Every request is granted in full, one grant a cycle, in request order.
    if (rst_n === 1'b1 && req_valid === 1'b1) begin
      requests++;
      cells_requested += int'(req_data[10:6]);
      for (int index = 0; index < int'(req_data[10:6]); index++) grants_waiting.push_back(int'(req_data[5:0]));
    end
    if (eg_valid === 1'b1 && eg_first === 1'b1) cells_out++;
    gnt_valid = rst_n === 1'b1 && grants_waiting.size() > 0;
    gnt_voq = gnt_valid ? 6'(grants_waiting.pop_front()) : '0;

    // AXI MASTER
    // At a slot the outputs are what the coming edge of s_axi_aclk samples.
    // A valid that was taken is dropped at the next falling edge of clk.
    if (!slot) begin
      if (aw_drop) s_axi_awvalid = 1'b0;
      if (w_drop) s_axi_wvalid = 1'b0;
      if (ar_drop) s_axi_arvalid = 1'b0;
      aw_drop = 0;
      w_drop = 0;
      ar_drop = 0;
    end else if (s_axi_aresetn === 1'b1 && busy) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        note_handshake("write address", axi_coming);
        aw_done = 1;
        aw_drop = 1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        note_handshake("write data", axi_coming);
        w_done = 1;
        w_drop = 1;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        note_handshake("read address", axi_coming);
        ar_done = 1;
        ar_drop = 1;
      end
      if (s_axi_bvalid === 1'b1 && aw_done && w_done && !b_done) b_done = 1;
      if (s_axi_rvalid === 1'b1 && ar_done && !r_done) begin
        r_done = 1;
        if ($isunknown(s_axi_rdata)) begin
          flag($sformatf("read of %03h gives %h", current.read_addr, s_axi_rdata));
        end else if (current.check_value && s_axi_rdata !== current.value) begin
          flag($sformatf("read of %03h gives %08h, expected %08h", current.read_addr, s_axi_rdata, current.value));
        end else if (current.read_addr == ADDR_CONFIG && (s_axi_rdata[31:16] != 16'd256 || s_axi_rdata[7:0] < 48 || s_axi_rdata[7:0] > 64)) begin
          flag($sformatf("CONFIG reads %08h", s_axi_rdata));
        end
      end
      if (aw_done && w_done && ar_done) begin
        if (handshake_expect >= 0) axi_checked++;
        handshake_expect = -1;
      end
      if (aw_done && w_done && b_done && ar_done && r_done) begin
        busy = 0;
        accesses_done++;
        if (current.write && current.write_addr == ADDR_CLOSE_AGE) close_age_value = current.write_data;
        if (current.write && current.write_addr == ADDR_REQ_AGE) req_age_value = current.write_data;
      end
    end else if (s_axi_aresetn === 1'b1 && axi_released && accesses.size() > 0) begin
      axi_start(accesses.pop_front(), -1);
    end
  end

  // SEQUENCER HELPERS
  task automatic wait_axi_idle();
    while (busy || accesses.size() > 0 || s_axi_aresetn !== 1'b1) @(posedge clk);
  endtask

  task automatic wait_core_running();
    while (rst_n !== 1'b1 || first_expect >= 0 || core_countdown >= 0) @(posedge clk);
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    access_t access;
    access.write = 1;
    access.write_addr = addr;
    access.write_data = data;
    access.read = 0;
    access.check_value = 0;
    accesses.push_back(access);
    wait_axi_idle();
  endtask

  // Every register is read, and must be known.
  task automatic read_registers();
    for (int word = 0; word < 14; word++) begin
      access_t access;
      access.write = 0;
      access.read = 1;
      access.read_addr = 12'(word * 4);
      access.check_value = word == 0 || (word >= 4 && word <= 6);
      access.value = expected_value(access.read_addr);
      accesses.push_back(access);
    end
    wait_axi_idle();
  endtask

  // kind 0: core alone, 1: AXI alone, 2: both
  int episodes = 0;

  task automatic episode(input int kind, input int lead);
    string name;
    name = kind == 0 ? "core" : kind == 1 ? "AXI" : "both";
    repeat (60) @(posedge clk);
    if (kind != 0) begin
      access_t access;
      access.write = 0;
      access.read = 1;
      access.read_addr = ADDR_FREE_CELLS;
      access.check_value = 0;
      accesses.push_back(access);
    end
    reset_axi = kind != 0;
    reset_core = kind != 1;
    reset_lead = lead;
    reset_request = 1;
    while (reset_request) @(posedge clk);
    wait_core_running();
    wait_axi_idle();
    if (kind != 0) write_register(ADDR_REQ_AGE, AGE);
    read_registers();
    episodes++;
    $display("episode %0d: %s reset, lead %0d, core R0 %0d, AXI R0 %0d", episodes, name, lead, core_r0, axi_r0);
  endtask

  // RUN
  initial begin
    string verdict;
    int    requests_before;
    int    cells_before;
    int    out_before;

    // power-up, both pins low from the start, with accesses at each R3
    wait (axi_released && rst_n === 1'b1);
    wait_core_running();
    wait_axi_idle();
    write_register(ADDR_REQ_AGE, AGE);
    read_registers();
    $display("power-up: core R0 %0d, AXI R0 %0d", core_r0, axi_r0);

    // each alone, and both in either order at both phases of clk
    episode(0, 0);
    episode(0, 1);
    episode(1, 0);
    for (int lead = 0; lead < 6; lead++) episode(2, lead);

    // last traffic, which must complete
    repeat (100) @(posedge clk);
    source_on = 0;
    repeat (400) @(posedge clk);
    requests_before = requests;
    cells_before = cells_requested;
    out_before = cells_out;
    source_on = 1;
    repeat (120) @(posedge clk);
    source_on = 0;
    repeat (500) @(posedge clk);

    // VERDICT
    if (phase < 0) begin
      flag("the divider's start value is unknown, s_axi_aclk does not run");
    end else if (expect_phase >= 0 && phase != expect_phase) begin
      flag($sformatf("the divider started at %0d, not at the %0d that this run is for", phase, expect_phase));
    end
    if (first_checked != core_releases || axi_checked != axi_releases) begin
      flag($sformatf("accesses at R3: %0d of %0d core and %0d of %0d AXI checked", first_checked, core_releases, axi_checked, axi_releases));
    end
    if (requests == requests_before || cells_out - out_before != cells_requested - cells_before || grants_waiting.size() != 0) begin
      flag($sformatf("last traffic did not complete: %0d requests for %0d cells, %0d cells out",
                     requests - requests_before, cells_requested - cells_before, cells_out - out_before));
    end
    verdict = errors ? "FAIL" : "PASS";
    $display("reset X %s: divider phase %0d, resets of %0d/%0d edges (%0d at power-up), %0d core and %0d AXI releases, %0d episodes, %0d accesses, %0d beats, %0d cells out, %0d core and %0d AXI edges checked, %0d errors",
             verdict, phase, core_reset_edges, axi_reset_edges, core_powerup_edges, core_releases, axi_releases, episodes,
             accesses_done, beats_sent, cells_out, core_checks, axi_checks, errors);
    if (errors) begin
      $fatal(1, "reset X check failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(period_ns * 8000);
    $display("reset X FAIL: the run did not finish, %0d core edges, %0d AXI edges", core_edges, axi_edges);
    $fatal(1, "reset X check timed out");
  end

endmodule
