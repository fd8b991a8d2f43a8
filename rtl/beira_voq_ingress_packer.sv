// I2 and I3 control of the ingress packer.
module beira_voq_ingress_packer
  import beira_voq_pkg::*;
#(
  localparam int STATE_BITS = 49
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // OPERATION IN I1
  input  logic                  op_valid,
  input  logic                  op_start,
  input  logic                  op_end,
  input  logic                  op_close,
  input  logic                  op_truncated,
  input  logic [VOQ_BITS-1:0]   op_voq,
  input  logic [5:0]            op_last,
  output logic                  advance,

  // TAIL TABLE
  input  logic [STATE_BITS-1:0] state_read,    // entry of op_voq
  output logic                  state_write,
  output logic [VOQ_BITS-1:0]   state_write_voq,
  output logic [STATE_BITS-1:0] state_write_data,
  output logic [VOQ_BITS-1:0]   cell_read_voq,
  input  logic [CELL_BITS-1:0]  cell_read,
  output logic                  cell_write,
  output logic [VOQ_BITS-1:0]   cell_write_voq,
  output logic [CELL_BITS-1:0]  cell_write_data,

  // RESIDUE STORE
  output logic                  residue_read,
  output logic                  residue_write,
  output logic [VOQ_BITS-1:0]   residue_write_voq,
  input  logic                  slot_valid,
  input  logic [VOQ_BITS-1:0]   slot_voq,

  // ALIGNER
  output logic                  load_stage2,
  output logic [5:0]            rotate_amount,
  output logic                  capture_running,
  output logic                  load_stage2_base,
  output logic                  stage2_base_from_slot,
  output logic                  load_stage3_base,
  output logic                  stage3_base_direct,
  output logic                  load_stage3,
  output logic                  base_running,
  output logic                  keep_rotated,
  output logic                  load_running,
  output logic                  load_output,

  // OPERATIONS IN FLIGHT
  output logic                  stage2_valid,
  output logic [VOQ_BITS-1:0]   stage2_voq,
  output logic                  stage3_valid,
  output logic [VOQ_BITS-1:0]   stage3_voq,

  // CELL STORE
  input  logic                  alloc_valid,
  input  logic [CELL_BITS-1:0]  alloc_cell,
  output logic                  alloc_take,
  output logic                  beat_valid,
  output logic [CELL_BITS-1:0]  beat_cell,
  output logic [1:0]            beat_index,
  output logic                  end_valid,
  output logic [VOQ_BITS-1:0]   end_voq,
  output logic [CELL_BITS-1:0]  end_cell,
  output logic [CELL_BITS-1:0]  end_next,
  output logic [DESC_BITS-1:0]  end_desc,
  output logic                  open_valid,
  output logic [VOQ_BITS-1:0]   open_voq,
  output logic [CELL_BITS-1:0]  open_cell,
  input  logic                  store_ready
);

  // Fill offset and beat index stay in the low bits, where the tail table
  // looks for queues with bytes to close.
  typedef struct packed {
    logic [3:0][7:0] slot_index;
    logic [3:0]      slot_truncated;
    logic [3:0]      slot_valid;
    logic            opened;
    logic [1:0]      beat;
    logic [5:0]      offset;
  } tail_state_t;

  // STALL
  // Both inputs are store flops, so the hold of I1 to I3 is known early in
  // the cycle.
  assign advance = store_ready && alloc_valid;

  // I2 REGISTER
  logic        r2_start;
  logic        r2_end;
  logic        r2_close;
  logic        r2_truncated;
  logic [5:0]  r2_last;
  logic        r2_from_previous;             // state comes from the operation ahead
  logic        r2_use_entry;                 // state comes from the tail table
  logic [5:0]  r2_offset;                    // fill offset the operation starts from
  logic        r2_capture_running;
  tail_state_t r2_entry;
  logic        capture_pending;              // residue arrives in this cycle
  tail_state_t running_state;                // state after the last operation of I2
  tail_state_t state_next;

  // I1 FORWARDING SELECT
  // The nearest older operation of the same queue supplies the state: I2,
  // then I3, then the deferred residue slot, then the tables. The residue
  // macro is read only when nothing is forwarded.
  logic op_go;
  logic op_lookup;
  logic same_stage2;
  logic same_stage3;
  logic same_slot;
  logic from_stage3;
  logic from_slot;
  logic from_macro;

  assign op_go = op_valid && advance;
  assign op_lookup = op_start || op_close;
  assign same_stage2 = stage2_valid && stage2_voq == op_voq;
  assign same_stage3 = stage3_valid && stage3_voq == op_voq;
  assign same_slot = slot_valid && slot_voq == op_voq;
  assign from_stage3 = !same_stage2 && same_stage3;
  assign from_slot = !same_stage2 && !same_stage3 && same_slot;
  assign from_macro = !same_stage2 && !same_stage3 && !same_slot;

  assign residue_read = op_go && op_lookup && from_macro;
  assign load_stage2 = op_go && !op_close;
  assign load_stage2_base = (op_go && op_lookup && from_slot) || (capture_pending && !advance);
  assign stage2_base_from_slot = op_go && op_lookup && from_slot;

  // ROTATION AMOUNT
  // The offset that the next operation starts from is registered on its way
  // into I2, so the 512-bit rotator's selects start at flops rather than
  // behind the state select.
  logic [5:0] offset_next;

  always_comb begin
    if (op_lookup && !same_stage2) begin
      offset_next = state_read[5:0];
    end else if (stage2_valid) begin
      offset_next = state_next.offset;
    end else begin
      offset_next = running_state.offset;
    end
  end

  // I2 LOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      capture_pending <= 1'b0;
    end else begin
      if (advance) begin
        stage2_valid <= op_valid;
      end
      capture_pending <= op_go && op_lookup && (from_stage3 || from_macro);
    end
  end

  always_ff @(posedge clk) begin
    if (op_go) begin
      r2_start <= op_start;
      r2_end <= op_end;
      r2_close <= op_close;
      r2_truncated <= op_truncated;
      r2_last <= op_last;
      stage2_voq <= op_voq;
      r2_from_previous <= same_stage2;
      r2_use_entry <= op_lookup && !same_stage2;
      r2_capture_running <= from_stage3;
      r2_offset <= offset_next;
    end
  end

  logic entry_clock;

  beira_voq_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (op_go && op_lookup),
    .test_enable (scan_en),
    .clk_gated   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    r2_entry <= state_read;
  end

  assign capture_running = r2_capture_running;

  // I2 STATE SELECT
  // A continuing beat takes the running state of the beat ahead, which is
  // always its own packet's, since a close enters only between packets.
  tail_state_t state_in;
  logic        r2_lookup;

  assign r2_lookup = r2_start || r2_close;
  assign state_in = r2_use_entry ? r2_entry : running_state;
  assign rotate_amount = r2_offset;

  // FILL-OFFSET LOOP
  logic [6:0] sum;
  logic       carry;
  logic [8:0] end_position;                   // cell byte of the last byte, bit 8 in the successor
  logic       cell_full;
  logic       first_open;
  logic       close_bytes;

  assign sum = {1'b0, state_in.offset} + {1'b0, r2_last} + 7'd1;
  assign carry = sum[6];
  assign end_position = {1'b0, state_in.beat, state_in.offset} + {3'b0, r2_last};
  assign cell_full = carry && state_in.beat == 2'd3;
  assign first_open = r2_start && !state_in.opened;
  assign close_bytes = {state_in.beat, state_in.offset} != 8'd0;

  // END SLOTS
  // Slots fill from slot 0, so the first free one follows the last valid one.
  logic        end_here;
  logic        end_beyond;
  logic [3:0]  slot_before;
  logic [3:0]  append;
  tail_state_t appended;

  assign end_here = r2_end && !end_position[8];
  assign end_beyond = r2_end && end_position[8];
  assign slot_before = {state_in.slot_valid[2:0], 1'b1};
  assign append = {4{end_here}} & ~state_in.slot_valid & slot_before;

  always_comb begin
    appended = state_in;
    for (int k = 0; k < 4; k++) begin
      if (append[k]) begin
        appended.slot_valid[k] = 1'b1;
        appended.slot_truncated[k] = r2_truncated;
        appended.slot_index[k] = end_position[7:0];
      end
    end
  end

  // NEXT STATE
  always_comb begin
    state_next = appended;
    if (r2_close) begin
      state_next.slot_valid = 4'b0000;
      state_next.beat = 2'd0;
      state_next.offset = 6'd0;
    end else begin
      state_next.opened = 1'b1;
      state_next.beat = state_in.beat + 2'(carry);
      state_next.offset = sum[5:0];
      if (cell_full) begin
        state_next.slot_valid = {3'b000, end_beyond};
        state_next.slot_truncated[0] = r2_truncated;
        state_next.slot_index[0] = end_position[7:0];
      end
    end
  end

  assign state_write = advance && stage2_valid;
  assign state_write_voq = stage2_voq;
  assign state_write_data = state_next;

  always_ff @(posedge clk) begin
    if (state_write) begin
      running_state <= state_next;
    end
  end

  // DESCRIPTOR OF AN ENDING CELL
  logic [3:0]           ending_valid;
  logic [3:0]           ending_truncated;
  logic [3:0][7:0]      ending_index;
  logic [8:0]           byte_count;
  logic [DESC_BITS-1:0] descriptor;

  assign ending_valid = r2_close ? state_in.slot_valid : appended.slot_valid;
  assign ending_truncated = r2_close ? state_in.slot_truncated : appended.slot_truncated;
  assign ending_index = r2_close ? state_in.slot_index : appended.slot_index;
  assign byte_count = r2_close ? {1'b0, state_in.beat, state_in.offset} : 9'd256;

  always_comb begin
    descriptor = '0;
    descriptor[8:0] = byte_count;
    descriptor[9] = r2_close;
    for (int k = 0; k < 4; k++) begin
      if (ending_valid[k]) begin
        descriptor[16 + 12 * k +: 12] = {1'b1, ending_truncated[k], 2'b00, ending_index[k]};
      end
    end
  end

  // I3 REGISTER
  logic                 r3_emit;
  logic [1:0]           r3_beat_index;
  logic                 r3_cell_end;
  logic                 r3_need_alloc;
  logic                 r3_first_open;
  logic                 r3_write_residue;
  logic                 r3_cell_from_previous;
  logic [CELL_BITS-1:0] r3_cell_read;
  logic [DESC_BITS-1:0] r3_desc;

  assign cell_read_voq = stage2_voq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else if (advance) begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (state_write) begin
      stage3_voq <= stage2_voq;
      r3_emit <= r2_close ? state_in.offset != 6'd0 : carry;
      r3_beat_index <= state_in.beat;
      r3_cell_end <= r2_close ? close_bytes : cell_full;
      r3_need_alloc <= first_open || (r2_close ? close_bytes : cell_full);
      r3_first_open <= first_open;
      r3_write_residue <= r2_end;
      r3_cell_from_previous <= !r2_lookup || (stage3_valid && stage3_voq == stage2_voq);
      r3_cell_read <= cell_read;
      keep_rotated <= carry && !r2_close;
      base_running <= !r2_lookup || r2_from_previous;
    end
  end

  logic desc_clock;

  beira_voq_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (state_write),
    .test_enable (scan_en),
    .clk_gated   (desc_clock)
  );

  always_ff @(posedge desc_clock) begin
    r3_desc <= descriptor;
  end

  assign load_stage3 = state_write;
  assign load_stage3_base = state_write && r2_lookup && !r2_from_previous;
  assign stage3_base_direct = capture_pending;

  // I3 CELL LOOP
  // The open cell of the operation ahead is still in flight when a first
  // beat or close of the same queue follows it, so that one is taken from
  // the running register instead of the table.
  logic                 stage3_leave;
  logic [CELL_BITS-1:0] running_cell;
  logic [CELL_BITS-1:0] cell_in;
  logic [CELL_BITS-1:0] cell_out;

  assign stage3_leave = advance && stage3_valid;
  assign cell_in = r3_cell_from_previous ? running_cell : r3_cell_read;
  assign cell_out = r3_need_alloc ? alloc_cell : cell_in;

  always_ff @(posedge clk) begin
    if (stage3_leave) begin
      running_cell <= cell_out;
    end
  end

  assign alloc_take = stage3_leave && r3_need_alloc;
  assign cell_write = alloc_take;
  assign cell_write_voq = stage3_voq;
  assign cell_write_data = alloc_cell;

  assign residue_write = stage3_leave && r3_write_residue;
  assign residue_write_voq = stage3_voq;
  assign load_running = stage3_leave;
  assign load_output = stage3_leave && r3_emit;

  // OUTPUT REGISTER
  // Held while the store is not ready, and shown to it only in cycles that
  // advance.
  logic                 out_beat;
  logic                 out_end;
  logic                 out_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_beat <= 1'b0;
      out_end <= 1'b0;
      out_open <= 1'b0;
    end else if (advance) begin
      out_beat <= stage3_valid && r3_emit;
      out_end <= stage3_valid && r3_cell_end;
      out_open <= stage3_valid && r3_first_open;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_leave) begin
      beat_cell <= r3_first_open ? alloc_cell : cell_in;
      beat_index <= r3_beat_index;
      end_voq <= stage3_voq;
      end_cell <= cell_in;
      end_next <= alloc_cell;
      open_voq <= stage3_voq;
      open_cell <= alloc_cell;
    end
  end

  logic out_desc_clock;

  beira_voq_clock_gate u_out_desc_gate (
    .clk         (clk),
    .enable      (stage3_leave && r3_cell_end),
    .test_enable (scan_en),
    .clk_gated   (out_desc_clock)
  );

  always_ff @(posedge out_desc_clock) begin
    end_desc <= r3_desc;
  end

  assign beat_valid = out_beat && advance;
  assign end_valid = out_end && advance;
  assign open_valid = out_open && advance;

endmodule
