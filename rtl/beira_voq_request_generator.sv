// Credit requests: round robin over ready queues, held to the credit window.
module beira_voq_request_generator
  import beira_voq_pkg::*;
#(
  parameter int NUM_VOQ = 64
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // CONFIGURATION
  input  logic [WINDOW_BITS-1:0]            req_threshold,
  input  logic [AGE_BITS-1:0]               req_age,

  // HEAD TABLE
  input  logic [NUM_VOQ-1:0][CELL_BITS-1:0] unrequested,
  input  logic [NUM_VOQ-1:0]                aged,
  output logic                              take_valid,
  output logic [VOQ_BITS-1:0]               take_voq,
  output logic [WINDOW_BITS-1:0]            take_count,
  output logic                              raise_valid,
  output logic [VOQ_BITS-1:0]               raise_voq,
  output logic [WINDOW_BITS-1:0]            raise_count,
  output logic                              age_tick,

  // DEQUEUE
  input  logic                              last_issue,       // a cell's bank 3 read is issued at the next edge

  // REQUEST PORT
  output logic                              req_valid,
  input  logic                              req_ready,
  output logic [REQ_BITS-1:0]               req_data
);

  localparam int POINTER_BITS = $clog2(NUM_VOQ);

  // CONFIGURATION REGISTERS
  logic [WINDOW_BITS-1:0] threshold;
  logic [AGE_BITS-1:0]    age_limit;

  always_ff @(posedge clk) begin
    if (req_threshold == '0) begin
      threshold <= WINDOW_BITS'(1);
    end else if (req_threshold > WINDOW_BITS'(CREDIT_WINDOW)) begin
      threshold <= WINDOW_BITS'(CREDIT_WINDOW);
    end else begin
      threshold <= req_threshold;
    end
    age_limit <= (req_age == '0) ? AGE_BITS'(1) : req_age;
  end

  // AGE TICK
  logic [AGE_BITS-1:0] age_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_count <= '0;
      age_tick <= 1'b0;
    end else if (age_count >= age_limit - 1'b1) begin
      age_count <= '0;
      age_tick <= 1'b1;
    end else begin
      age_count <= age_count + 1'b1;
      age_tick <= 1'b0;
    end
  end

  // READY QUEUES
  logic [NUM_VOQ-1:0] eligible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      for (int q = 0; q < NUM_VOQ; q++) begin
        eligible[q] <= unrequested[q] != '0 && (unrequested[q] >= CELL_BITS'(threshold) || aged[q]);
      end
    end
  end

  // ROUND ROBIN
  // The pick is only a hint. The next stage checks the queue again against
  // the current counts, because the ready vector is two cycles old by then.
  logic [POINTER_BITS-1:0] pointer;
  logic [NUM_VOQ-1:0]      upper;
  logic [POINTER_BITS-1:0] pick;
  logic                    chosen_valid;
  logic [POINTER_BITS-1:0] chosen;

  function automatic logic [POINTER_BITS-1:0] first_set(input logic [NUM_VOQ-1:0] bits);
    first_set = '0;
    for (int i = NUM_VOQ - 1; i >= 0; i--) begin
      if (bits[i]) begin
        first_set = POINTER_BITS'(i);
      end
    end
  endfunction

  always_comb begin
    for (int q = 0; q < NUM_VOQ; q++) begin
      upper[q] = eligible[q] && POINTER_BITS'(q) >= pointer;
    end
    pick = (upper != '0) ? first_set(upper) : first_set(eligible);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= eligible != '0;
    end
    chosen <= pick;
  end

  // CANDIDATE
  // Cells leave the unrequested count and enter the window when the
  // candidate is made, one request at a time.
  logic [CELL_BITS-1:0]   chosen_unrequested;
  logic                   chosen_aged;
  logic [WINDOW_BITS-1:0] window_used;
  logic [WINDOW_BITS-1:0] window_free;
  logic                   over_threshold;
  logic                   create;
  logic [WINDOW_BITS-1:0] create_count;
  logic                   candidate_valid;
  logic [REQ_BITS-1:0]    candidate;

  assign chosen_unrequested = 32'(chosen) < NUM_VOQ ? unrequested[chosen] : '0;
  assign chosen_aged = 32'(chosen) < NUM_VOQ ? aged[chosen] : 1'b0;
  assign window_free = WINDOW_BITS'(CREDIT_WINDOW) - window_used;
  assign over_threshold = chosen_unrequested >= CELL_BITS'(threshold);
  assign create = chosen_valid && !candidate_valid && chosen_unrequested != '0 &&
                  (over_threshold || chosen_aged) && window_free != '0;
  assign create_count = (chosen_unrequested < CELL_BITS'(window_free)) ?
                        WINDOW_BITS'(chosen_unrequested) : window_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      window_used <= '0;
      take_valid <= 1'b0;
    end else begin
      if (create) begin
        pointer <= (chosen == POINTER_BITS'(NUM_VOQ - 1)) ? '0 : chosen + 1'b1;
      end
      window_used <= window_used + (create ? create_count : '0) - WINDOW_BITS'(last_issue);
      take_valid <= create;
    end
  end

  always_ff @(posedge clk) begin
    take_voq <= VOQ_BITS'(chosen);
    take_count <= create_count;
    if (create) begin
      candidate <= {4'd0, chosen_aged && !over_threshold, create_count, VOQ_BITS'(chosen)};
    end
  end

  // REQUEST REGISTER
  // req_ready reaches only this load enable, beside the pins, so a request
  // taken at an edge is replaced at that same edge and is never sent twice.
  logic load;

  assign load = !req_valid || req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      req_valid <= 1'b0;
      req_data <= '0;
      raise_valid <= 1'b0;
    end else begin
      candidate_valid <= create || (candidate_valid && !load);
      if (load) begin
        req_valid <= candidate_valid;
        req_data <= candidate_valid ? candidate : '0;
      end
      raise_valid <= load && candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    raise_voq <= candidate[VOQ_BITS-1:0];
    raise_count <= candidate[VOQ_BITS +: WINDOW_BITS];
  end

endmodule
