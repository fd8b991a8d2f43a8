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
  logic         s_axi_bready = 1'b0;
  logic         s_axi_arvalid = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic         s_axi_rready = 1'b0;

  `include "beira_voq_dut.svh"

  // SETTINGS
  // The reset lengths count rising edges of each domain's clock that sample the
  // pin low, as the interface specification counts E0 to E3. The plusargs are
  // read in the initializers, so every initial block sees them at time zero.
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
  int     core_reset_edges = plusarg_int("core_reset_edges", 4);
  int     axi_reset_edges = plusarg_int("axi_reset_edges", 4);
  int     expect_phase = plusarg_int("expect_phase", -1);
  int     run_edges = plusarg_int("run_edges", 900);
  string  force_x = plusarg_string("force_x");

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

  // EDGE COUNTS
  longint core_edges = 0;
  longint axi_edges = 0;
  int     phase = -1;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge s_axi_aclk) axi_edges <= axi_edges + 1;

  // The divider's start value is seen at the pin before the first edge of clk.
  initial begin
    #(period_ns / 4.0);
    phase = s_axi_aclk === 1'b1 ? 1 : s_axi_aclk === 1'b0 ? 0 : -1;
  end

  // RESETS
  initial begin
    if (core_reset_edges == 0) begin
      rst_n = 1'b1;
    end
    repeat (core_reset_edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    if (axi_reset_edges == 0) begin
      s_axi_aresetn = 1'b1;
    end
    repeat (axi_reset_edges) @(posedge s_axi_aclk);
    @(negedge s_axi_aclk);
    s_axi_aresetn = 1'b1;
  end

  // OUTPUT CHECK
  // Each domain is judged from the falling edge after its fourth rising edge on,
  // the edge E3 at which a reset of minimum length has cleared it.
  int     errors = 0;
  int     reports = 0;
  longint core_checks = 0;
  longint axi_checks = 0;

  task automatic flag(input string what);
    errors++;
    if (reports < 20) begin
      reports++;
      $display("%t: %s", $realtime, what);
    end
  endtask

  task automatic check_control(input string name, input logic value);
    if (!known(value)) begin
      flag($sformatf("%s is %b", name, value));
    end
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

  // AXI MASTER
  // Pins change at the falling edge of s_axi_aclk. The ready and valid outputs
  // are flops, so what is seen there is what the next rising edge samples.
  int writes_done = 0;
  int reads_done = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge s_axi_aclk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      bit address_taken;
      bit data_taken;
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge s_axi_aclk);
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
    end
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1) @(negedge s_axi_aclk);
    @(negedge s_axi_aclk);
    s_axi_bready = 1'b0;
    writes_done++;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge s_axi_aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (s_axi_arready !== 1'b1) @(negedge s_axi_aclk);
    @(negedge s_axi_aclk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1) @(negedge s_axi_aclk);
    data = s_axi_rdata;
    @(negedge s_axi_aclk);
    s_axi_rready = 1'b0;
    reads_done++;
  endtask

  // INGRESS SOURCE
  // A beat offered at a falling edge is taken at the next rising edge if
  // in_ready is high, and held otherwise.
  int beats_sent = 0;

  task automatic send_packet(input int voq, input int beats, input int empty);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_sop = beat == 0;
      in_eop = beat == beats - 1;
      in_voq = beat == 0 ? 6'(voq) : '0;
      in_empty = beat == beats - 1 ? 6'(empty) : '0;
      for (int word = 0; word < 16; word++) begin
        in_data[32 * word +: 32] = {8'(voq), 8'(beat), 16'(word)};
      end
      while (in_ready !== 1'b1) @(negedge clk);
      beats_sent++;
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_sop = 1'b0;
    in_eop = 1'b0;
    in_data = '0;
  endtask

  // SCHEDULER
  // Every request is granted in full, one grant a cycle, in request order.
  int grants_waiting [$];
  int requests = 0;
  int cells_requested = 0;
  int cells_out = 0;

  always @(negedge clk) begin
    if (req_valid === 1'b1 && req_ready) begin
      requests++;
      cells_requested += int'(req_data[10:6]);
      for (int index = 0; index < int'(req_data[10:6]); index++) begin
        grants_waiting.push_back(int'(req_data[5:0]));
      end
    end
    if (eg_valid === 1'b1 && eg_first === 1'b1) begin
      cells_out++;
    end
    if (grants_waiting.size() > 0) begin
      gnt_valid = 1'b1;
      gnt_voq = 6'(grants_waiting.pop_front());
    end else begin
      gnt_valid = 1'b0;
      gnt_voq = '0;
    end
  end

  // RUN
  logic [31:0] id_value;

  initial begin
    string verdict;

    // Idle after both resets
    wait (rst_n === 1'b1 && s_axi_aresetn === 1'b1);
    repeat (200) @(posedge clk);

    // A few transfers
    // A handshake that waits on an unknown ready would never end, so the run
    // stops after run_edges whether or not they have finished.
    fork
      begin
        axi_write(12'h010, 32'd32);
        axi_write(12'h018, 32'd32);
        axi_read(12'h000, id_value);
        send_packet(0, 2, 0);
        send_packet(1, 5, 10);
        send_packet(2, 3, 63);
      end
      wait (core_edges >= run_edges);
    join_any
    wait (core_edges >= run_edges);
    disable fork;
    @(negedge clk);

    // VERDICT
    if (phase < 0) begin
      flag("the divider's start value is unknown, s_axi_aclk does not run");
    end else if (expect_phase >= 0 && phase != expect_phase) begin
      flag($sformatf("the divider started at %0d, not at the %0d that this run is for", phase, expect_phase));
    end
    if (id_value !== 32'h4256_0001) begin
      flag($sformatf("ID reads %h", id_value));
    end
    if (writes_done != 2 || reads_done != 1 || beats_sent != 10) begin
      flag($sformatf("transfers not finished: %0d writes, %0d reads, %0d beats", writes_done, reads_done, beats_sent));
    end
    if (requests == 0 || cells_out == 0 || cells_out != cells_requested || grants_waiting.size() != 0) begin
      flag($sformatf("traffic did not complete: %0d requests for %0d cells, %0d cells out",
                     requests, cells_requested, cells_out));
    end
    verdict = errors ? "FAIL" : "PASS";
    $display("reset X %s: divider phase %0d, %0d core and %0d AXI edges checked, %0d requests, %0d cells out, %0d errors",
             verdict, phase, core_checks, axi_checks, requests, cells_out, errors);
    if (errors) begin
      $fatal(1, "reset X check failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(period_ns * (run_edges + 1000));
    $display("reset X FAIL: the run did not finish, %0d core edges, %0d AXI edges", core_edges, axi_edges);
    $fatal(1, "reset X check timed out");
  end

endmodule
