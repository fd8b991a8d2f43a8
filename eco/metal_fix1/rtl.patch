--- a/rtl/beira_voq_axi_regs.sv
+++ b/rtl/beira_voq_axi_regs.sv
@@ -55,7 +55,7 @@
   localparam logic [9:0] WORD_GRANT_DROPS   = 10'h00C;
   localparam logic [9:0] WORD_FREE_CELLS    = 10'h00D;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4256_0001;
+  localparam logic [31:0] ID_VALUE     = 32'h4256_0002;
   localparam logic [31:0] CONFIG_VALUE = (32'(NUM_CELLS) << 16) | 32'(NUM_VOQ);
 
   localparam logic [AGE_BITS-1:0]    CLOSE_AGE_RESET     = AGE_BITS'(1024);
@@ -115,6 +115,8 @@
   logic [9:0]              write_word;
   logic [FIELD_BITS-1:0]   write_data;
   logic [FIELD_BITS/8-1:0] write_strobe;
+  logic                    write_unmapped;
+  logic                    b_slverr;
 
   assign aw_accept  = aw_offered && aw_valid_sample;
   assign w_accept   = w_offered && w_valid_sample;
@@ -163,21 +165,44 @@
   assign write_data   = w_held ? w_data_held : w_data_sample;
   assign write_strobe = w_held ? w_strobe_held : w_strobe_sample;
 
+  // WRITE DECODE
+  // Metal fix 1: a write of a word outside the register map is answered with
+  // SLVERR. Writes of the read-only words are ignored but answered OKAY.
+  always_comb begin
+    case (write_word)
+      WORD_ID,
+      WORD_CONFIG,
+      WORD_CLOSE_AGE,
+      WORD_REQ_THRESHOLD,
+      WORD_REQ_AGE,
+      WORD_ERR_BAD_VOQ,
+      WORD_ERR_SHORT,
+      WORD_ERR_TRUNCATED,
+      WORD_ERR_STRAY,
+      WORD_GRANT_DROPS,
+      WORD_FREE_CELLS: write_unmapped = 1'b0;
+      default:         write_unmapped = 1'b1;
+    endcase
+  end
+
   // WRITE RESPONSE
   // bready reaches the bvalid flop through one gate, so bvalid falls in the
-  // cycle after the handshake and a response is never repeated.
+  // cycle after the handshake and a response is never repeated. The SLVERR
+  // flop is set with bvalid, holds with it and is zero while bvalid is low.
   always_ff @(posedge clk_axi) begin
     if (!rst_logic_n) begin
-      b_valid <= 1'b0;
+      b_valid  <= 1'b0;
+      b_slverr <= 1'b0;
     end else begin
-      b_valid <= write_fire || (b_valid && !s_axi_bready);
+      b_valid  <= write_fire || (b_valid && !s_axi_bready);
+      b_slverr <= write_fire ? write_unmapped : (b_valid && !s_axi_bready && b_slverr);
     end
   end
 
   assign s_axi_awready = aw_ready;
   assign s_axi_wready  = w_ready;
   assign s_axi_bvalid  = b_valid;
-  assign s_axi_bresp   = 2'b00;
+  assign s_axi_bresp   = {b_slverr, 1'b0};
 
   // CONFIGURATION REGISTERS
   logic [FIELD_BITS-1:0]  write_mask;
@@ -216,6 +241,8 @@
   logic        r_valid;
   logic [31:0] r_data;
   logic [31:0] read_value;
+  logic        read_unmapped;
+  logic        r_slverr;
 
   assign ar_accept = ar_offered && ar_valid_sample;
 
@@ -257,26 +284,49 @@
     endcase
   end
 
+  // READ DECODE
+  // Metal fix 1: a read of a word outside the register map returns zero and
+  // is answered with SLVERR.
+  always_comb begin
+    case (ar_word_sample)
+      WORD_ID,
+      WORD_CONFIG,
+      WORD_CLOSE_AGE,
+      WORD_REQ_THRESHOLD,
+      WORD_REQ_AGE,
+      WORD_ERR_BAD_VOQ,
+      WORD_ERR_SHORT,
+      WORD_ERR_TRUNCATED,
+      WORD_ERR_STRAY,
+      WORD_GRANT_DROPS,
+      WORD_FREE_CELLS: read_unmapped = 1'b0;
+      default:         read_unmapped = 1'b1;
+    endcase
+  end
+
   // READ RESPONSE
   // rready reaches the rvalid and rdata flops through a few gates, so the
   // response is taken down in the cycle after its handshake. rdata is zero
-  // whenever rvalid is low.
+  // whenever rvalid is low, and so is the SLVERR flop, which loads with them.
   always_ff @(posedge clk_axi) begin
     if (!rst_logic_n) begin
-      r_valid <= 1'b0;
-      r_data  <= '0;
+      r_valid  <= 1'b0;
+      r_data   <= '0;
+      r_slverr <= 1'b0;
     end else if (ar_accept) begin
-      r_valid <= 1'b1;
-      r_data  <= read_value;
+      r_valid  <= 1'b1;
+      r_data   <= read_value;
+      r_slverr <= read_unmapped;
     end else if (s_axi_rready) begin
-      r_valid <= 1'b0;
-      r_data  <= '0;
+      r_valid  <= 1'b0;
+      r_data   <= '0;
+      r_slverr <= 1'b0;
     end
   end
 
   assign s_axi_arready = ar_ready;
   assign s_axi_rvalid  = r_valid;
   assign s_axi_rdata   = r_data;
-  assign s_axi_rresp   = 2'b00;
+  assign s_axi_rresp   = {r_slverr, 1'b0};
 
 endmodule
