// Close-age timer and choice of the next queue to close.
module beira_voq_ingress_close_timer
  import beira_voq_pkg::*;
#(
  parameter int NUM_VOQ = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // CONFIGURATION
  input  logic [AGE_BITS-1:0]  close_age,     // 0 acts as 1

  // QUEUE STATE
  input  logic                 activity_valid,
  input  logic [VOQ_BITS-1:0]  activity_voq,
  input  logic [NUM_VOQ-1:0]   has_data,      // open cell or residue holds bytes
  input  logic [NUM_VOQ-1:0]   busy,          // an operation of the queue is in flight

  // NEXT CLOSE
  output logic                 candidate_valid,
  output logic [VOQ_BITS-1:0]  candidate_voq
);

  // TICK
  // A queue is old after two ticks without activity, so between CLOSE_AGE
  // and twice CLOSE_AGE cycles after its last beat. The counter counts up to
  // the register's value, so a new CLOSE_AGE takes effect at once.
  logic [AGE_BITS-1:0] age_limit;
  logic [AGE_BITS-1:0] tick_count;
  logic                tick;

  assign age_limit = (close_age == '0) ? AGE_BITS'(1) : close_age;
  assign tick = tick_count >= age_limit - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else if (tick) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 1'b1;
    end
  end

  // QUEUE AGES
  logic [1:0]         age [NUM_VOQ];
  logic [NUM_VOQ-1:0] old;

  for (genvar q = 0; q < NUM_VOQ; q++) begin : g_queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age[q] <= 2'd0;
      end else if (activity_valid && activity_voq == VOQ_BITS'(q)) begin
        age[q] <= 2'd0;
      end else if (tick && !age[q][1]) begin
        age[q] <= age[q] + 2'd1;
      end
    end

    assign old[q] = age[q][1];
  end

  // CANDIDATE
  logic [NUM_VOQ-1:0]  ready;
  logic                found;
  logic [VOQ_BITS-1:0] found_voq;

  assign ready = old & has_data & ~busy;

  always_comb begin
    found = 1'b0;
    found_voq = '0;
    for (int q = NUM_VOQ - 1; q >= 0; q--) begin
      if (ready[q]) begin
        found = 1'b1;
        found_voq = VOQ_BITS'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= found;
    end
  end

  always_ff @(posedge clk) begin
    candidate_voq <= found_voq;
  end

endmodule
