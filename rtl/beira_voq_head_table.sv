// Per-queue head cell, credit counts and request age.
module beira_voq_head_table
  import beira_voq_pkg::*;
#(
  parameter int NUM_VOQ = 64
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // HEAD UPDATES
  input  logic                              open_valid,
  input  logic [VOQ_BITS-1:0]               open_voq,
  input  logic [CELL_BITS-1:0]              open_cell,
  input  logic                              advance_valid,    // head moves to the link
  input  logic [VOQ_BITS-1:0]               advance_voq,
  input  logic [CELL_BITS-1:0]              advance_cell,

  // COUNT UPDATES
  input  logic                              commit_valid,
  input  logic [VOQ_BITS-1:0]               commit_voq,
  input  logic                              take_valid,       // cells taken into a request
  input  logic [VOQ_BITS-1:0]               take_voq,
  input  logic [WINDOW_BITS-1:0]            take_count,
  input  logic                              raise_valid,      // request raised on req_valid
  input  logic [VOQ_BITS-1:0]               raise_voq,
  input  logic [WINDOW_BITS-1:0]            raise_count,
  input  logic                              grant_valid,      // grant accepted
  input  logic [VOQ_BITS-1:0]               grant_voq,
  input  logic                              age_tick,

  // STATE
  output logic [NUM_VOQ-1:0][CELL_BITS-1:0] head,
  output logic [NUM_VOQ-1:0][CELL_BITS-1:0] unrequested,
  output logic [NUM_VOQ-1:0]                aged,
  output logic [NUM_VOQ-1:0]                requested         // a requested cell is not yet granted
);

  // The age runs on a coarse tick. It is armed when the oldest unrequested
  // cell changes and reaches AGE_OLD on the second tick after that.
  typedef enum logic [1:0] {
    AGE_IDLE,
    AGE_ARMED,
    AGE_HALF,
    AGE_OLD
  } age_state_t;

  for (genvar i = 0; i < NUM_VOQ; i++) begin : g_entry
    logic                   hit_open;
    logic                   hit_advance;
    logic                   hit_commit;
    logic                   hit_take;
    logic                   hit_raise;
    logic                   hit_grant;
    logic                   age_running;
    logic [CELL_BITS-1:0]   head_cell;
    logic [CELL_BITS-1:0]   head_next;
    logic [CELL_BITS-1:0]   unrequested_count;
    logic [CELL_BITS-1:0]   unrequested_next;
    logic [WINDOW_BITS-1:0] requested_count;
    logic [WINDOW_BITS-1:0] requested_next;
    age_state_t             age;
    age_state_t             age_next;
    logic                   entry_clock;

    // UPDATES FOR THIS QUEUE
    assign hit_open = open_valid && open_voq == VOQ_BITS'(i);
    assign hit_advance = advance_valid && advance_voq == VOQ_BITS'(i);
    assign hit_commit = commit_valid && commit_voq == VOQ_BITS'(i);
    assign hit_take = take_valid && take_voq == VOQ_BITS'(i);
    assign hit_raise = raise_valid && raise_voq == VOQ_BITS'(i);
    assign hit_grant = grant_valid && grant_voq == VOQ_BITS'(i);
    assign age_running = age_tick && (age == AGE_ARMED || age == AGE_HALF);

    // NEXT STATE
    always_comb begin
      head_next = head_cell;
      if (hit_advance) begin
        head_next = advance_cell;
      end else if (hit_open) begin
        head_next = open_cell;
      end

      unrequested_next = unrequested_count + CELL_BITS'(hit_commit);
      if (hit_take) begin
        unrequested_next = unrequested_next - CELL_BITS'(take_count);
      end

      requested_next = requested_count - WINDOW_BITS'(hit_grant);
      if (hit_raise) begin
        requested_next = requested_next + raise_count;
      end

      // A request that leaves cells behind restarts the age, so an aged
      // request is never sent for a cell younger than the request age.
      age_next = age;
      if (unrequested_next == '0) begin
        age_next = AGE_IDLE;
      end else if (hit_take || unrequested_count == '0) begin
        age_next = AGE_ARMED;
      end else if (age_running) begin
        age_next = age_state_t'(age + 2'd1);
      end
    end

    // ENTRY REGISTER
    beira_voq_clock_gate u_gate (
      .clk         (clk),
      .enable      (hit_open || hit_advance || hit_commit || hit_take || hit_raise || hit_grant ||
                    age_running || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      head_cell <= head_next;
      unrequested_count <= rst_n ? unrequested_next : '0;
      requested_count <= rst_n ? requested_next : '0;
      age <= rst_n ? age_next : AGE_IDLE;
    end

    assign head[i] = head_cell;
    assign unrequested[i] = unrequested_count;
    assign aged[i] = age == AGE_OLD;
    assign requested[i] = requested_count != '0;
  end

endmodule
