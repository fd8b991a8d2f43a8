// AXI4-Lite slave and register file on the divided clock.
module beira_voq_axi_regs
  import beira_voq_pkg::*;
#(
  parameter int NUM_VOQ = 64
) (
  input  logic                   clk_axi,
  input  logic                   rst_n,

  // AXI4-LITE
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [11:0]            s_axi_awaddr,
  input  logic [2:0]             s_axi_awprot,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [11:0]            s_axi_araddr,
  input  logic [2:0]             s_axi_arprot,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  // CONFIGURATION
  output logic [AGE_BITS-1:0]    close_age,
  output logic [WINDOW_BITS-1:0] req_threshold,
  output logic [AGE_BITS-1:0]    req_age,

  // STATUS FROM THE CORE
  input  logic [COUNT_BITS-1:0]  count_bad_voq,
  input  logic [COUNT_BITS-1:0]  count_short,
  input  logic [COUNT_BITS-1:0]  count_truncated,
  input  logic [COUNT_BITS-1:0]  count_stray,
  input  logic [COUNT_BITS-1:0]  count_grant_drop,
  input  logic [CELL_BITS:0]     free_cells
);

  // REGISTER MAP
  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_CONFIG        = 10'h001;
  localparam logic [9:0] WORD_CLOSE_AGE     = 10'h004;
  localparam logic [9:0] WORD_REQ_THRESHOLD = 10'h005;
  localparam logic [9:0] WORD_REQ_AGE       = 10'h006;
  localparam logic [9:0] WORD_ERR_BAD_VOQ   = 10'h008;
  localparam logic [9:0] WORD_ERR_SHORT     = 10'h009;
  localparam logic [9:0] WORD_ERR_TRUNCATED = 10'h00A;
  localparam logic [9:0] WORD_ERR_STRAY     = 10'h00B;
  localparam logic [9:0] WORD_GRANT_DROPS   = 10'h00C;
  localparam logic [9:0] WORD_FREE_CELLS    = 10'h00D;

  localparam logic [31:0] ID_VALUE     = 32'h4256_0002;
  localparam logic [31:0] CONFIG_VALUE = (32'(NUM_CELLS) << 16) | 32'(NUM_VOQ);

  localparam logic [AGE_BITS-1:0]    CLOSE_AGE_RESET     = AGE_BITS'(1024);
  localparam logic [WINDOW_BITS-1:0] REQ_THRESHOLD_RESET = WINDOW_BITS'(4);
  localparam logic [AGE_BITS-1:0]    REQ_AGE_RESET       = AGE_BITS'(256);

  // The widest writable field is 16 bits, so the upper data bytes and their
  // strobes are not kept.
  localparam int FIELD_BITS = 16;

  // RESET STAGING
  // The ready flops are cleared one edge before the logic behind them, so no
  // transfer is taken at the edge where that logic is cleared.
  logic rst_logic_n;

  always_ff @(posedge clk_axi) begin
    rst_logic_n <= rst_n;
  end

  // INPUT REGISTERS
  // Every valid and data pin goes straight into a flop that loads on every
  // edge, with no logic in front of it.
  logic                    aw_valid_sample;
  logic [9:0]              aw_word_sample;
  logic                    w_valid_sample;
  logic [FIELD_BITS-1:0]   w_data_sample;
  logic [FIELD_BITS/8-1:0] w_strobe_sample;
  logic                    ar_valid_sample;
  logic [9:0]              ar_word_sample;

  always_ff @(posedge clk_axi) begin
    aw_valid_sample <= s_axi_awvalid;
    aw_word_sample  <= s_axi_awaddr[11:2];
    w_valid_sample  <= s_axi_wvalid;
    w_data_sample   <= s_axi_wdata[FIELD_BITS-1:0];
    w_strobe_sample <= s_axi_wstrb[FIELD_BITS/8-1:0];
    ar_valid_sample <= s_axi_arvalid;
    ar_word_sample  <= s_axi_araddr[11:2];
  end

  // WRITE HANDSHAKES
  logic                    aw_ready;
  logic                    aw_offered;    // awready was high in the last cycle
  logic                    aw_held;
  logic [9:0]              aw_word_held;
  logic                    w_ready;
  logic                    w_offered;
  logic                    w_held;
  logic [FIELD_BITS-1:0]   w_data_held;
  logic [FIELD_BITS/8-1:0] w_strobe_held;
  logic                    b_valid;
  logic                    aw_accept;
  logic                    w_accept;
  logic                    aw_in_hand;
  logic                    w_in_hand;
  logic                    write_fire;
  logic [9:0]              write_word;
  logic [FIELD_BITS-1:0]   write_data;
  logic [FIELD_BITS/8-1:0] write_strobe;
  logic                    write_unmapped;
  logic                    b_slverr;

  assign aw_accept  = aw_offered && aw_valid_sample;
  assign w_accept   = w_offered && w_valid_sample;
  assign aw_in_hand = aw_held || aw_accept;
  assign w_in_hand  = w_held || w_accept;
  assign write_fire = aw_in_hand && w_in_hand;

  // READY OFFERS
  // A ready is high for one cycle at a time and then low for at least one,
  // because the handshake is seen only one edge later.
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      aw_ready <= 1'b0;
      w_ready  <= 1'b0;
    end else begin
      aw_ready <= !aw_ready && !aw_in_hand && !b_valid;
      w_ready  <= !w_ready && !w_in_hand && !b_valid;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!rst_logic_n) begin
      aw_offered <= 1'b0;
      aw_held    <= 1'b0;
      w_offered  <= 1'b0;
      w_held     <= 1'b0;
    end else begin
      aw_offered <= aw_ready;
      aw_held    <= aw_in_hand && !write_fire;
      w_offered  <= w_ready;
      w_held     <= w_in_hand && !write_fire;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (aw_accept) begin
      aw_word_held <= aw_word_sample;
    end
    if (w_accept) begin
      w_data_held   <= w_data_sample;
      w_strobe_held <= w_strobe_sample;
    end
  end

  assign write_word   = aw_held ? aw_word_held : aw_word_sample;
  assign write_data   = w_held ? w_data_held : w_data_sample;
  assign write_strobe = w_held ? w_strobe_held : w_strobe_sample;

  // WRITE DECODE
  // A write of a word outside the register map is answered with
  // SLVERR. Writes of the read-only words are ignored but answered OKAY.
  always_comb begin
    case (write_word)
      WORD_ID,
      WORD_CONFIG,
      WORD_CLOSE_AGE,
      WORD_REQ_THRESHOLD,
      WORD_REQ_AGE,
      WORD_ERR_BAD_VOQ,
      WORD_ERR_SHORT,
      WORD_ERR_TRUNCATED,
      WORD_ERR_STRAY,
      WORD_GRANT_DROPS,
      WORD_FREE_CELLS: write_unmapped = 1'b0;
      default:         write_unmapped = 1'b1;
    endcase
  end

  // WRITE RESPONSE
  // bready reaches the bvalid flop through one gate, so bvalid falls in the
  // cycle after the handshake and a response is never repeated. The SLVERR
  // flop is set with bvalid, holds with it and is zero while bvalid is low.
  always_ff @(posedge clk_axi) begin
    if (!rst_logic_n) begin
      b_valid  <= 1'b0;
      b_slverr <= 1'b0;
    end else begin
      b_valid  <= write_fire || (b_valid && !s_axi_bready);
      b_slverr <= write_fire ? write_unmapped : (b_valid && !s_axi_bready && b_slverr);
    end
  end

  assign s_axi_awready = aw_ready;
  assign s_axi_wready  = w_ready;
  assign s_axi_bvalid  = b_valid;
  assign s_axi_bresp   = {b_slverr, 1'b0};

  // CONFIGURATION REGISTERS
  logic [FIELD_BITS-1:0]  write_mask;
  logic [AGE_BITS-1:0]    close_age_next;
  logic [WINDOW_BITS-1:0] req_threshold_next;
  logic [AGE_BITS-1:0]    req_age_next;

  assign write_mask = {{8{write_strobe[1]}}, {8{write_strobe[0]}}};

  assign close_age_next     = (close_age & ~write_mask[AGE_BITS-1:0]) | (write_data[AGE_BITS-1:0] & write_mask[AGE_BITS-1:0]);
  assign req_threshold_next = (req_threshold & ~write_mask[WINDOW_BITS-1:0]) | (write_data[WINDOW_BITS-1:0] & write_mask[WINDOW_BITS-1:0]);
  assign req_age_next       = (req_age & ~write_mask[AGE_BITS-1:0]) | (write_data[AGE_BITS-1:0] & write_mask[AGE_BITS-1:0]);

  always_ff @(posedge clk_axi) begin
    if (!rst_logic_n) begin
      close_age     <= CLOSE_AGE_RESET;
      req_threshold <= REQ_THRESHOLD_RESET;
      req_age       <= REQ_AGE_RESET;
    end else if (write_fire) begin
      if (write_word == WORD_CLOSE_AGE) begin
        close_age <= close_age_next;
      end
      if (write_word == WORD_REQ_THRESHOLD) begin
        req_threshold <= req_threshold_next;
      end
      if (write_word == WORD_REQ_AGE) begin
        req_age <= req_age_next;
      end
    end
  end

  // READ HANDSHAKE
  logic        ar_ready;
  logic        ar_offered;
  logic        ar_accept;
  logic        r_valid;
  logic [31:0] r_data;
  logic [31:0] read_value;
  logic        read_unmapped;
  logic        r_slverr;

  assign ar_accept = ar_offered && ar_valid_sample;

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      ar_ready <= 1'b0;
    end else begin
      ar_ready <= !ar_ready && !ar_accept && !r_valid;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!rst_logic_n) begin
      ar_offered <= 1'b0;
    end else begin
      ar_offered <= ar_ready;
    end
  end

  // READ MULTIPLEXER
  // The registers are sampled at the edge after the AR handshake, the same
  // edge at which a write takes effect after its later handshake. A read
  // accepted together with that handshake returns the value from before the
  // write.
  always_comb begin
    case (ar_word_sample)
      WORD_ID:            read_value = ID_VALUE;
      WORD_CONFIG:        read_value = CONFIG_VALUE;
      WORD_CLOSE_AGE:     read_value = 32'(close_age);
      WORD_REQ_THRESHOLD: read_value = 32'(req_threshold);
      WORD_REQ_AGE:       read_value = 32'(req_age);
      WORD_ERR_BAD_VOQ:   read_value = 32'(count_bad_voq);
      WORD_ERR_SHORT:     read_value = 32'(count_short);
      WORD_ERR_TRUNCATED: read_value = 32'(count_truncated);
      WORD_ERR_STRAY:     read_value = 32'(count_stray);
      WORD_GRANT_DROPS:   read_value = 32'(count_grant_drop);
      WORD_FREE_CELLS:    read_value = 32'(free_cells);
      default:            read_value = '0;
    endcase
  end

  // READ DECODE
  // A read of a word outside the register map returns zero and
  // is answered with SLVERR.
  always_comb begin
    case (ar_word_sample)
      WORD_ID,
      WORD_CONFIG,
      WORD_CLOSE_AGE,
      WORD_REQ_THRESHOLD,
      WORD_REQ_AGE,
      WORD_ERR_BAD_VOQ,
      WORD_ERR_SHORT,
      WORD_ERR_TRUNCATED,
      WORD_ERR_STRAY,
      WORD_GRANT_DROPS,
      WORD_FREE_CELLS: read_unmapped = 1'b0;
      default:         read_unmapped = 1'b1;
    endcase
  end

  // READ RESPONSE
  // rready reaches the rvalid and rdata flops through a few gates, so the
  // response is taken down in the cycle after its handshake. rdata is zero
  // whenever rvalid is low, and so is the SLVERR flop, which loads with them.
  always_ff @(posedge clk_axi) begin
    if (!rst_logic_n) begin
      r_valid  <= 1'b0;
      r_data   <= '0;
      r_slverr <= 1'b0;
    end else if (ar_accept) begin
      r_valid  <= 1'b1;
      r_data   <= read_value;
      r_slverr <= read_unmapped;
    end else if (s_axi_rready) begin
      r_valid  <= 1'b0;
      r_data   <= '0;
      r_slverr <= 1'b0;
    end
  end

  assign s_axi_arready = ar_ready;
  assign s_axi_rvalid  = r_valid;
  assign s_axi_rdata   = r_data;
  assign s_axi_rresp   = {r_slverr, 1'b0};

endmodule
