`timescale 1ns/1ps

module beira_voq_axi_master (
  input  logic        s_axi_aclk,
  output logic        s_axi_aresetn,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic [2:0]  s_axi_awprot,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  output logic [2:0]  s_axi_arprot,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);
  import beira_voq_tb_pkg::*;

  // READY MODES
  // READY_HOLD keeps a ready low until its response has been valid for
  // more than hold_edges cycles. READY_PAIRED does the same for both readies
  // at once, counting the cycles in which both responses are valid, so that
  // a read and a write complete at one edge.
  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_HOLD   = 3;
  localparam int READY_PAIRED = 4;

  // Transfers give up after this many edges without a handshake.
  localparam int TRANSFER_LIMIT = 200;

  int              b_ready_mode;
  int              r_ready_mode;
  int              hold_edges = 0;
  int              errors = 0;
  bit              abort = 0;             // a reset is coming: running transfers end
  bit              judging = 0;           // a reset has cleared the port at least once
  longint          edge_index = 0;        // index of the last rising edge
  longint          monitored_edges = 0;
  longint unsigned random_state;

  // reset tracking
  int              low_count = 0;         // consecutive edges sampling the reset low
  int              high_count = 0;        // consecutive edges sampling it high
  bit              reset_reached = 0;     // the reset got to E3 and R3 is not yet past
  int              resets_done = 0;
  longint          release_edge = 0;      // edge that drove the pin high (R0 follows)

  // handshake records
  longint          aw_edge = -1;
  longint          w_edge = -1;
  longint          b_edge = -1;
  longint          ar_edge = -1;
  longint          r_edge = -1;
  int              aw_count = 0;
  int              w_count = 0;
  int              b_count = 0;
  int              ar_count = 0;
  int              r_count = 0;
  logic [11:0]     aw_addrs[$];           // addresses of the writes not yet answered
  logic [11:0]     ar_addrs[$];

  // responses
  int              b_valid_run = 0;       // consecutive cycles with the response valid
  int              r_valid_run = 0;
  int              both_valid_run = 0;
  int              b_waited = 0;          // cycles with bvalid high and bready low
  int              r_waited = 0;
  int              b_okay = 0;
  int              b_slverr = 0;
  int              r_okay = 0;
  int              r_slverr = 0;

  // previous edge, for the hold checks
  logic            b_hold;
  logic            r_hold;
  logic [1:0]      b_hold_resp;
  logic [31:0]     r_hold_data;
  logic [1:0]      r_hold_resp;

  // values the pins take at the next rising edge
  logic            next_aresetn;
  logic            next_awvalid;
  logic [11:0]     next_awaddr;
  logic [2:0]      next_awprot;
  logic            next_wvalid;
  logic [31:0]     next_wdata;
  logic [3:0]      next_wstrb;
  logic            next_bready;
  logic            next_arvalid;
  logic [11:0]     next_araddr;
  logic [2:0]      next_arprot;
  logic            next_rready;

  initial begin
    b_ready_mode = READY_ALWAYS;
    r_ready_mode = READY_ALWAYS;
    b_hold = 0;
    r_hold = 0;
    b_hold_resp = 0;
    r_hold_data = 0;
    r_hold_resp = 0;
    next_aresetn = 0;
    next_awvalid = 0;
    next_awaddr = 0;
    next_awprot = 0;
    next_wvalid = 0;
    next_wdata = 0;
    next_wstrb = 0;
    next_bready = 0;
    next_arvalid = 0;
    next_araddr = 0;
    next_arprot = 0;
    next_rready = 0;
    s_axi_aresetn = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_awprot = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_arprot = 0;
    s_axi_rready = 0;
  end

  function automatic void seed(longint unsigned value);
    random_state = value ^ 64'h5851_F42D_4C95_7F2D;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic longint unsigned next_random();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic void report(string text);
    errors++;
    if (errors <= 40) $display("ERROR axi edge %0d: %s", edge_index + 1, text);
  endfunction

  // PIN DRIVER
  // Every input of the port changes at a rising edge of s_axi_aclk, through
  // a nonblocking assignment, so the slave samples the value from before it.
  always @(posedge s_axi_aclk) begin
    edge_index++;
    s_axi_aresetn <= next_aresetn;
    s_axi_awvalid <= next_awvalid;
    s_axi_awaddr <= next_awaddr;
    s_axi_awprot <= next_awprot;
    s_axi_wvalid <= next_wvalid;
    s_axi_wdata <= next_wdata;
    s_axi_wstrb <= next_wstrb;
    s_axi_bready <= next_bready;
    s_axi_arvalid <= next_arvalid;
    s_axi_araddr <= next_araddr;
    s_axi_arprot <= next_arprot;
    s_axi_rready <= next_rready;
  end

  // RESET PHASES
  function automatic bit ports_cleared();
    if (!s_axi_aresetn) return low_count >= 4;
    return reset_reached && high_count <= 3;
  endfunction

  function automatic bit logic_cleared();
    if (!s_axi_aresetn) return low_count >= 5;
    return reset_reached && high_count <= 4;
  endfunction

  // MONITOR
  // Runs in the middle of each cycle, where the pins and the outputs hold
  // the values that the coming rising edge samples.
  always @(negedge s_axi_aclk) begin
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    bit ar_taken;
    bit r_taken;

    // edges sampled before the first falling edge saw the pins of time zero
    while (monitored_edges < edge_index) begin
      monitored_edges++;
      if (!s_axi_aresetn) low_count++;
    end
    monitored_edges = edge_index + 1;

    if (!s_axi_aresetn) begin
      low_count++;
      high_count = 0;
    end else begin
      low_count = 0;
      high_count++;
      if (high_count > 4) reset_reached = 0;
    end

    aw_taken = s_axi_awvalid && (s_axi_awready === 1'b1);
    w_taken = s_axi_wvalid && (s_axi_wready === 1'b1);
    b_taken = s_axi_bready && (s_axi_bvalid === 1'b1);
    ar_taken = s_axi_arvalid && (s_axi_arready === 1'b1);
    r_taken = s_axi_rready && (s_axi_rvalid === 1'b1);

    if (judging) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        report("an AXI valid or ready output is unknown");
      end
      if (ports_cleared() && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        report($sformatf("ready high during the AXI reset (E3 to R2): awready %0b wready %0b arready %0b",
                         s_axi_awready, s_axi_wready, s_axi_arready));
      end
      if (logic_cleared() && (s_axi_bvalid || s_axi_rvalid)) begin
        report($sformatf("response valid during the AXI reset (E4 to R3): bvalid %0b rvalid %0b", s_axi_bvalid, s_axi_rvalid));
      end
      if (!s_axi_bvalid && s_axi_bresp !== RESP_OKAY) report($sformatf("bresp %0d while bvalid is low", s_axi_bresp));
      if (!s_axi_rvalid && (s_axi_rdata !== 0 || s_axi_rresp !== RESP_OKAY)) begin
        report($sformatf("rdata %08h rresp %0d while rvalid is low", s_axi_rdata, s_axi_rresp));
      end
      if (s_axi_bvalid && !((aw_count > b_count) && (w_count > b_count))) begin
        report("write response with no write outstanding");
      end else if (s_axi_bvalid && s_axi_bresp !== expected_resp(aw_addrs[0])) begin
        report($sformatf("bresp %0d for the write to %03h, expected %0d", s_axi_bresp, aw_addrs[0], expected_resp(aw_addrs[0])));
      end
      if (s_axi_rvalid && !(ar_count > r_count)) begin
        report("read response with no read outstanding");
      end else if (s_axi_rvalid && s_axi_rresp !== expected_resp(ar_addrs[0])) begin
        report($sformatf("rresp %0d for the read of %03h, expected %0d", s_axi_rresp, ar_addrs[0], expected_resp(ar_addrs[0])));
      end
      if (!logic_cleared()) begin
        if (b_hold && !s_axi_bvalid) report("bvalid fell before bready");
        if (b_hold && s_axi_bvalid && s_axi_bresp !== b_hold_resp) report("bresp changed before bready");
        if (r_hold && (!s_axi_rvalid || s_axi_rdata !== r_hold_data)) report("rvalid fell or rdata changed before rready");
        if (r_hold && s_axi_rvalid && s_axi_rresp !== r_hold_resp) report("rresp changed before rready");
      end
      if (s_axi_bvalid && !s_axi_bready) b_waited++;
      if (s_axi_rvalid && !s_axi_rready) r_waited++;
    end

    // response tallies
    if (judging && b_taken && aw_addrs.size() > 0) begin
      if (s_axi_bresp === RESP_SLVERR) b_slverr++;
      else b_okay++;
    end
    if (judging && r_taken && ar_addrs.size() > 0) begin
      if (s_axi_rresp === RESP_SLVERR) r_slverr++;
      else r_okay++;
    end

    if (aw_taken) aw_addrs.push_back(s_axi_awaddr);
    if (ar_taken) ar_addrs.push_back(s_axi_araddr);
    if (b_taken && aw_addrs.size() > 0) void'(aw_addrs.pop_front());
    if (r_taken && ar_addrs.size() > 0) void'(ar_addrs.pop_front());

    aw_count += aw_taken;
    w_count += w_taken;
    b_count += b_taken;
    ar_count += ar_taken;
    r_count += r_taken;
    b_hold = s_axi_bvalid && !s_axi_bready;
    r_hold = s_axi_rvalid && !s_axi_rready;
    b_hold_resp = s_axi_bresp;
    r_hold_data = s_axi_rdata;
    r_hold_resp = s_axi_rresp;

    // E3 clears the slave, and with it any transfer in progress
    if (!s_axi_aresetn && low_count == 4) begin
      reset_reached = 1;
      judging = 1;
      resets_done++;
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      aw_addrs.delete();
      ar_addrs.delete();
      b_hold = 0;
      r_hold = 0;
    end

    b_valid_run = (s_axi_bvalid === 1'b1) ? b_valid_run + 1 : 0;
    r_valid_run = (s_axi_rvalid === 1'b1) ? r_valid_run + 1 : 0;
    both_valid_run = (s_axi_bvalid === 1'b1 && s_axi_rvalid === 1'b1) ? both_valid_run + 1 : 0;
    case (b_ready_mode)
      READY_TOGGLE: next_bready = !s_axi_bready;
      READY_RANDOM: next_bready = next_random() % 2;
      READY_HOLD:   next_bready = b_valid_run > hold_edges;
      READY_PAIRED: next_bready = both_valid_run > hold_edges;
      default:      next_bready = 1'b1;
    endcase
    case (r_ready_mode)
      READY_TOGGLE: next_rready = !s_axi_rready;
      READY_RANDOM: next_rready = next_random() % 2;
      READY_HOLD:   next_rready = r_valid_run > hold_edges;
      READY_PAIRED: next_rready = both_valid_run > hold_edges;
      default:      next_rready = 1'b1;
    endcase
  end

  // WRITE
  // The address and data channels open after their own delays, so that
  // either can lead. done is 0 when a reset cut the transfer off.
  task automatic run_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int aw_delay, input int w_delay, output bit done);
    bit aw_done;
    bit w_done;
    int step;
    longint coming;
    aw_done = 0;
    w_done = 0;
    step = 0;
    done = 0;
    forever begin
      @(negedge s_axi_aclk);
      coming = edge_index + 1;
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_done = 1;
        aw_edge = coming;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_done = 1;
        w_edge = coming;
      end
      if (aw_done && w_done && s_axi_bready && s_axi_bvalid === 1'b1 && aw_edge < coming && w_edge < coming) begin
        b_edge = coming;
        done = 1;
      end
      if (abort || done || step > TRANSFER_LIMIT) begin
        if (!abort && !done) report($sformatf("write to %03h not completed", addr));
        next_awvalid = 0;
        next_wvalid = 0;
        next_awaddr = next_random();
        next_wdata = next_random();
        next_wstrb = next_random();
        return;
      end
      next_awvalid = !aw_done && step >= aw_delay;
      next_awaddr = (!aw_done && step >= aw_delay) ? addr : 12'(next_random());
      next_awprot = next_random();
      next_wvalid = !w_done && step >= w_delay;
      next_wdata = (!w_done && step >= w_delay) ? data : 32'(next_random());
      next_wstrb = (!w_done && step >= w_delay) ? strb : 4'(next_random());
      step++;
    end
  endtask

  // READ
  task automatic run_read(input logic [11:0] addr, input int ar_delay, output logic [31:0] data, output bit done);
    bit ar_done;
    int step;
    longint coming;
    ar_done = 0;
    step = 0;
    done = 0;
    data = 0;
    forever begin
      @(negedge s_axi_aclk);
      coming = edge_index + 1;
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_done = 1;
        ar_edge = coming;
      end
      if (ar_done && s_axi_rready && s_axi_rvalid === 1'b1 && ar_edge < coming) begin
        data = s_axi_rdata;
        r_edge = coming;
        done = 1;
      end
      if (abort || done || step > TRANSFER_LIMIT) begin
        if (!abort && !done) report($sformatf("read of %03h not completed", addr));
        next_arvalid = 0;
        next_araddr = next_random();
        return;
      end
      next_arvalid = !ar_done && step >= ar_delay;
      next_araddr = (!ar_done && step >= ar_delay) ? addr : 12'(next_random());
      next_arprot = next_random();
      step++;
    end
  endtask

  // WRITE PAIR
  // The leading channel keeps its valid high from the first write into the
  // second, and the other channel opens lag cycles after the first lead
  // transfer. The slave takes one write at a time, so the second address
  // and the second data must wait for the first response.
  task automatic run_write_pair(input logic [11:0] addr_first, input logic [31:0] data_first,
                                input logic [11:0] addr_second, input logic [31:0] data_second,
                                input bit data_leads, input int lag, output bit done);
    int     aw_taken;
    int     w_taken;
    int     b_taken;
    longint b_first_edge;
    int     lead_step;
    int     step;
    longint coming;
    bit     aw_open;
    bit     w_open;
    aw_taken = 0;
    w_taken = 0;
    b_taken = 0;
    b_first_edge = -1;
    lead_step = -1;
    step = 0;
    done = 0;
    forever begin
      @(negedge s_axi_aclk);
      coming = edge_index + 1;
      if (s_axi_bready && s_axi_bvalid === 1'b1 && b_taken < 2) begin
        if (b_taken == 0) b_first_edge = coming;
        b_taken++;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1 && aw_taken < 2) begin
        if (aw_taken == 1 && (b_taken == 0 || b_first_edge > coming)) begin
          report($sformatf("second write address taken at AXI edge %0d before the response of the first write", coming));
        end
        aw_taken++;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1 && w_taken < 2) begin
        if (w_taken == 1 && (b_taken == 0 || b_first_edge > coming)) begin
          report($sformatf("second write data taken at AXI edge %0d before the response of the first write", coming));
        end
        w_taken++;
      end
      if (lead_step < 0 && (data_leads ? w_taken : aw_taken) > 0) lead_step = step;
      if (b_taken == 2) done = 1;
      if (abort || done || step > 2 * TRANSFER_LIMIT) begin
        if (!abort && !done) report($sformatf("writes to %03h and %03h not completed", addr_first, addr_second));
        next_awvalid = 0;
        next_wvalid = 0;
        next_awaddr = next_random();
        next_wdata = next_random();
        next_wstrb = next_random();
        return;
      end
      aw_open = aw_taken < 2 && (!data_leads || (lead_step >= 0 && step >= lead_step + lag));
      w_open = w_taken < 2 && (data_leads || (lead_step >= 0 && step >= lead_step + lag));
      next_awvalid = aw_open;
      next_awaddr = !aw_open ? 12'(next_random()) : (aw_taken == 0) ? addr_first : addr_second;
      next_awprot = next_random();
      next_wvalid = w_open;
      next_wdata = !w_open ? 32'(next_random()) : (w_taken == 0) ? data_first : data_second;
      next_wstrb = !w_open ? 4'(next_random()) : 4'hF;
      step++;
    end
  endtask

  // READ PAIR
  // ARVALID stays high from the first read into the second, which must wait
  // for the first read's data.
  task automatic run_read_pair(input logic [11:0] addr_first, input logic [11:0] addr_second,
                               output logic [31:0] data_first, output logic [31:0] data_second, output bit done);
    int     ar_taken;
    int     r_taken;
    longint r_first_edge;
    int     step;
    longint coming;
    ar_taken = 0;
    r_taken = 0;
    r_first_edge = -1;
    step = 0;
    done = 0;
    data_first = 0;
    data_second = 0;
    forever begin
      @(negedge s_axi_aclk);
      coming = edge_index + 1;
      if (s_axi_rready && s_axi_rvalid === 1'b1 && r_taken < 2) begin
        if (r_taken == 0) begin
          r_first_edge = coming;
          data_first = s_axi_rdata;
        end else begin
          data_second = s_axi_rdata;
        end
        r_taken++;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1 && ar_taken < 2) begin
        if (ar_taken == 1 && (r_taken == 0 || r_first_edge > coming)) begin
          report($sformatf("second read address taken at AXI edge %0d before the data of the first read", coming));
        end
        ar_taken++;
      end
      if (r_taken == 2) done = 1;
      if (abort || done || step > 2 * TRANSFER_LIMIT) begin
        if (!abort && !done) report($sformatf("reads of %03h and %03h not completed", addr_first, addr_second));
        next_arvalid = 0;
        next_araddr = next_random();
        return;
      end
      next_arvalid = ar_taken < 2;
      next_araddr = (ar_taken == 0) ? addr_first : (ar_taken == 1) ? addr_second : 12'(next_random());
      next_arprot = next_random();
      step++;
    end
  endtask

  // RESET
  // The pin changes at the rising edge after the call, so E0 and R0 are the
  // edges that follow it. release_edge records that edge for the release.
  task automatic reset_assert();
    @(negedge s_axi_aclk);
    abort = 1;
    next_aresetn = 0;
  endtask

  task automatic reset_release();
    @(negedge s_axi_aclk);
    next_aresetn = 1;
    release_edge = edge_index + 1;
    abort = 0;
  endtask

  // AGENTS
  // Writes, reads and reset pulses each run in a process of their own, so
  // that a caller can start several and wait for them without a fork.
  bit          write_request = 0;
  bit          write_finished = 1;
  bit          write_ok = 0;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  int          write_aw_delay;
  int          write_w_delay;

  bit          read_request = 0;
  bit          read_finished = 1;
  bit          read_ok = 0;
  logic [11:0] read_addr;
  logic [31:0] read_data;
  int          read_delay;

  bit          reset_request = 0;
  bit          reset_finished = 1;
  int          reset_low_edges;
  bit          reset_access;        // a read and a write offered from R0 on
  logic [11:0] reset_read_addr;
  logic [11:0] reset_write_addr;
  logic [31:0] reset_write_data;

  always begin
    wait (write_request);
    write_request = 0;
    run_write(write_addr, write_data, write_strb, write_aw_delay, write_w_delay, write_ok);
    write_finished = 1;
  end

  always begin
    wait (read_request);
    read_request = 0;
    run_read(read_addr, read_delay, read_data, read_ok);
    read_finished = 1;
  end

  // The pin is low at exactly low_edges rising edges, E0 to E(low_edges-1).
  always begin
    wait (reset_request);
    reset_request = 0;
    reset_assert();
    repeat (reset_low_edges - 1) @(negedge s_axi_aclk);
    reset_release();
    if (reset_access) begin
      start_read(reset_read_addr, 0);
      start_write(reset_write_addr, reset_write_data, 4'hF, 0, 0);
    end
    reset_finished = 1;
  end

  function automatic void start_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                      input int aw_delay, input int w_delay);
    if (!write_finished) report("bench: a write started while another is running");
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_aw_delay = aw_delay;
    write_w_delay = w_delay;
    write_finished = 0;
    write_request = 1;
  endfunction

  function automatic void start_read(input logic [11:0] addr, input int ar_delay);
    if (!read_finished) report("bench: a read started while another is running");
    read_addr = addr;
    read_delay = ar_delay;
    read_finished = 0;
    read_request = 1;
  endfunction

  function automatic void start_reset(input int low_edges, input bit access, input logic [11:0] access_read_addr,
                                      input logic [11:0] access_write_addr, input logic [31:0] access_write_data);
    reset_low_edges = low_edges;
    reset_access = access;
    reset_read_addr = access_read_addr;
    reset_write_addr = access_write_addr;
    reset_write_data = access_write_data;
    reset_finished = 0;
    reset_request = 1;
  endfunction

  task automatic wait_write(output bit done);
    wait (write_finished);
    done = write_ok;
  endtask

  task automatic wait_read(output logic [31:0] data, output bit done);
    wait (read_finished);
    data = read_data;
    done = read_ok;
  endtask

  task automatic wait_reset();
    wait (reset_finished);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       input int aw_delay, input int w_delay, output bit done);
    start_write(addr, data, strb, aw_delay, w_delay);
    wait_write(done);
  endtask

  task automatic read(input logic [11:0] addr, input int ar_delay, output logic [31:0] data, output bit done);
    start_read(addr, ar_delay);
    wait_read(data, done);
  endtask

endmodule
