--- a/rtl/encoder/dte_enc_fifo.sv
+++ b/rtl/encoder/dte_enc_fifo.sv
@@ -87,12 +87,23 @@
   // Ring entries, one clock gate each
   // ------------------------------------------------------------------------
 
+  // The entry gates sit behind one gate of their own, which opens only for
+  // a ring write, so that they and their branch idle between pushes
+  logic ring_clock;
+
+  dte_clock_gate u_gate_ring (
+    .clk         (clk),
+    .enable      (ring_write),
+    .test_enable (test_enable),
+    .gated_clk   (ring_clock)
+  );
+
   for (genvar entry = 0; entry < RingDepth; entry++) begin : g_entry
     logic             entry_clock;
     logic [WIDTH-1:0] entry_q;
 
     dte_clock_gate u_gate (
-      .clk         (clk),
+      .clk         (ring_clock),
       .enable      (ring_write & (write_pointer == PointerBits'(entry))),
       .test_enable (test_enable),
       .gated_clk   (entry_clock)
--- a/rtl/encoder/dte_enc_lookup.sv
+++ b/rtl/encoder/dte_enc_lookup.sv
@@ -50,6 +50,7 @@
   // Stage D result
   output logic          d_valid,
   output logic          d_emit,
+  output logic          d_may_emit,
   output logic          d_store,
   output logic          d_full,
   output logic [7:0]    d_be,
@@ -73,9 +74,22 @@
   logic [3:0]  lane_on;
   logic [3:0]  lane_lower;
 
+  logic        lane_clock;
+
   always_ff @(posedge clk) begin
     lane_valid_q <= inv_rx_valid;
-    lane_set_q   <= inv_rx_set;
+  end
+
+  // Every use of a lane's set is qualified by its valid
+  dte_clock_gate u_gate_lane (
+    .clk         (clk),
+    .enable      (|inv_rx_valid),
+    .test_enable (test_enable),
+    .gated_clk   (lane_clock)
+  );
+
+  always_ff @(posedge lane_clock) begin
+    lane_set_q <= inv_rx_set;
   end
 
   // The core index is static, but registering it keeps its port budget
@@ -355,7 +369,20 @@
     d_equal   <= c_equal;
     d_replace <= c_replace;
     d_merged  <= c_merged;
-    d_xor     <= c_xor;
+  end
+
+  // Only a store's payload reads the XOR words
+  logic xor_clock;
+
+  dte_clock_gate u_gate_xor (
+    .clk         (clk),
+    .enable      (c_valid & c_store),
+    .test_enable (test_enable),
+    .gated_clk   (xor_clock)
+  );
+
+  always_ff @(posedge xor_clock) begin
+    d_xor <= c_xor;
   end
 
   // Landing stores of lower cores come first in the merged order
@@ -445,7 +472,13 @@
     assign next_merged[stage]    = wr_merged[stage+1];
   end
 
-  // E loads on every valid D, W and H only behind a writer
+  // E loads on a valid D that may emit, W and H only behind a writer.
+  // Emit and write are decided late in D, so E's gate takes a superset of
+  // both from the D flops and the landing compare alone: a store, a load
+  // that the flops do not suppress, or one whose set lands.
+  assign d_may_emit = d_valid & (d_store | d_absent
+                    | ~(|d_present & (d_present[0] ? d_equal[0] : d_equal[1])));
+
   for (genvar stage = H; stage <= E; stage++) begin : g_record
     logic         record_clock;
     logic         writes_q;
@@ -459,7 +492,7 @@
 
     dte_clock_gate u_gate (
       .clk         (clk),
-      .enable      ((stage == E) ? d_valid : next_writes[stage]),
+      .enable      ((stage == E) ? d_may_emit : next_writes[stage]),
       .test_enable (test_enable),
       .gated_clk   (record_clock)
     );
--- a/rtl/encoder/dte_enc_packet.sv
+++ b/rtl/encoder/dte_enc_packet.sv
@@ -11,7 +11,7 @@
   input  logic [1:0]    core_id,
 
   // Stage D
-  input  logic          d_valid,
+  input  logic          d_may_push,
   input  logic          d_emit,
   input  logic          d_store,
   input  logic          d_full,
@@ -63,9 +63,11 @@
   logic [1:0]  e_addr_size;
   logic        e_clock;
 
+  // Stage E is read only behind e_push, so it loads only for a D that may
+  // push, a superset that the D flops give early
   dte_clock_gate u_gate_e (
     .clk         (clk),
-    .enable      (d_valid),
+    .enable      (d_may_push),
     .test_enable (test_enable),
     .gated_clk   (e_clock)
   );
--- a/rtl/encoder/dte_enc_resync.sv
+++ b/rtl/encoder/dte_enc_resync.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic                        clk,
   input  logic                        reset_n,
+  input  logic                        test_enable,
   input  logic                        enable_rise,
   input  logic [7:0]                  cfg_resync_period,
 
@@ -15,6 +16,7 @@
   input  logic                        d_valid,
   input  logic                        d_emit,
   output logic                        d_push,
+  output logic                        resync_armed,
 
   // Credit
   input  logic [$clog2(DEPTH+1)-1:0]  fifo_count,
@@ -29,17 +31,23 @@
   logic       period_changed;
   logic       resync_on;
   logic       suppressed;
-  logic       resync_armed;
   logic       resync;
-
-  // These flops run on the plain clock, because a new clock gate would need
-  // a branch of the partition's frozen clock tree.
+  logic       period_clock;
+  logic       count_clock;
 
   // ------------------------------------------------------------------------
   // Period
   // ------------------------------------------------------------------------
 
-  always_ff @(posedge clk) begin
+  // The period is static between register writes
+  dte_clock_gate u_gate_period (
+    .clk         (clk),
+    .enable      (!reset_n || cfg_resync_period != resync_period_port_q || period_changed),
+    .test_enable (test_enable),
+    .gated_clk   (period_clock)
+  );
+
+  always_ff @(posedge period_clock) begin
     if (!reset_n) begin
       resync_period_port_q <= 8'd0;
       resync_period_q      <= 8'd0;
@@ -62,7 +70,17 @@
   assign resync       = resync_armed & ~d_emit;
   assign d_push       = d_emit | resync;
 
-  always_ff @(posedge clk) begin
+  // Without a valid D the count can only clear, so every cycle that
+  // changes it has reset, a rise, a new period or d_valid. The gate reads
+  // d_valid from its flop, which keeps d_emit off the gate's enable.
+  dte_clock_gate u_gate_count (
+    .clk         (clk),
+    .enable      (!reset_n || enable_rise || period_changed || d_valid),
+    .test_enable (test_enable),
+    .gated_clk   (count_clock)
+  );
+
+  always_ff @(posedge count_clock) begin
     if (!reset_n || enable_rise || period_changed || d_push) begin
       resync_count_q <= 8'd0;
     end else if (suppressed && resync_on) begin
--- a/rtl/encoder/dte_enc_shadow.sv
+++ b/rtl/encoder/dte_enc_shadow.sv
@@ -54,6 +54,17 @@
   // One clock gate per set
   // ------------------------------------------------------------------------
 
+  // The set gates sit behind one gate of their own, which opens only for an
+  // update, so that the 64 gates and their branch idle with the shadow
+  logic update_clock;
+
+  dte_clock_gate u_gate_update (
+    .clk         (clk),
+    .enable      (write_enable | clear_all | (|clear_sets)),
+    .test_enable (test_enable),
+    .gated_clk   (update_clock)
+  );
+
   for (genvar set = 0; set < 64; set++) begin : g_set
     logic        write_here;
     logic        clear_here;
@@ -65,7 +76,7 @@
     assign clear_here = clear_all | clear_sets[set];
 
     dte_clock_gate u_gate (
-      .clk         (clk),
+      .clk         (update_clock),
       .enable      (write_here | clear_here),
       .test_enable (test_enable),
       .gated_clk   (set_clock)
--- a/rtl/encoder/dte_encoder.sv
+++ b/rtl/encoder/dte_encoder.sv
@@ -54,6 +54,8 @@
   logic [31:0]          a_ts;
   logic                 d_emit;
   logic                 d_push;
+  logic                 d_may_emit;
+  logic                 resync_armed;
   logic                 e_push;
   logic                 w_push;
   logic [CountBits-1:0] fifo_count;
@@ -155,6 +157,7 @@
     .shadow_clear_sets      (shadow_clear_sets),
     .d_valid                (d_valid),
     .d_emit                 (d_emit),
+    .d_may_emit             (d_may_emit),
     .d_store                (d_store),
     .d_full                 (d_full),
     .d_be                   (d_be),
@@ -172,11 +175,13 @@
   ) u_resync (
     .clk               (clk),
     .reset_n           (reset_n),
+    .test_enable       (scan_en),
     .enable_rise       (enable_rise),
     .cfg_resync_period (cfg_resync_period),
     .d_valid           (d_valid),
     .d_emit            (d_emit),
     .d_push            (d_push),
+    .resync_armed      (resync_armed),
     .fifo_count        (fifo_count),
     .credit_count      (credit_count)
   );
@@ -186,39 +191,43 @@
   // ------------------------------------------------------------------------
 
   dte_tag_ram u_tag_way0 (
-    .clk        (clk),
-    .enable     (tag_enable[0]),
-    .write      (tag_write[0]),
-    .address    (tag_address),
-    .write_data (tag_write_data),
-    .read_data  (tag_read_data[0])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (tag_enable[0]),
+    .write       (tag_write[0]),
+    .address     (tag_address),
+    .write_data  (tag_write_data),
+    .read_data   (tag_read_data[0])
   );
 
   dte_tag_ram u_tag_way1 (
-    .clk        (clk),
-    .enable     (tag_enable[1]),
-    .write      (tag_write[1]),
-    .address    (tag_address),
-    .write_data (tag_write_data),
-    .read_data  (tag_read_data[1])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (tag_enable[1]),
+    .write       (tag_write[1]),
+    .address     (tag_address),
+    .write_data  (tag_write_data),
+    .read_data   (tag_read_data[1])
   );
 
   dte_value_ram u_val_way0 (
-    .clk        (clk),
-    .enable     (value_enable[0]),
-    .write      (value_write[0]),
-    .address    (value_address),
-    .write_data (value_write_data),
-    .read_data  (value_read_data[0])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (value_enable[0]),
+    .write       (value_write[0]),
+    .address     (value_address),
+    .write_data  (value_write_data),
+    .read_data   (value_read_data[0])
   );
 
   dte_value_ram u_val_way1 (
-    .clk        (clk),
-    .enable     (value_enable[1]),
-    .write      (value_write[1]),
-    .address    (value_address),
-    .write_data (value_write_data),
-    .read_data  (value_read_data[1])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (value_enable[1]),
+    .write       (value_write[1]),
+    .address     (value_address),
+    .write_data  (value_write_data),
+    .read_data   (value_read_data[1])
   );
 
   dte_enc_shadow u_shadow (
@@ -250,7 +259,7 @@
     .enable_rise (enable_rise),
     .test_enable (scan_en),
     .core_id     (core_id),
-    .d_valid     (d_valid),
+    .d_may_push  (d_may_emit | resync_armed),
     .d_emit      (d_push),
     .d_store     (d_store),
     .d_full      (d_full),
--- a/rtl/encoder/dte_tag_ram.sv
+++ b/rtl/encoder/dte_tag_ram.sv
@@ -5,6 +5,7 @@
 
 module dte_tag_ram (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        enable,
   input  logic        write,
   input  logic [5:0]  address,
@@ -12,12 +13,24 @@
   output logic [27:0] read_data
 );
 
+  logic macro_clk;
+
+  // The macro's clock pin draws its full energy on every edge, whatever
+  // ce_in reads, so the clock runs only in cycles that access the macro.
+  // Read data holds while the clock is stopped, as it does while disabled.
+  dte_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_64x28 u_macro (
     .rd_out  (read_data),
     .addr_in (address),
     .we_in   (write),
     .wd_in   (write_data),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable)
   );
 
--- a/rtl/encoder/dte_value_ram.sv
+++ b/rtl/encoder/dte_value_ram.sv
@@ -5,6 +5,7 @@
 
 module dte_value_ram (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
@@ -12,12 +13,24 @@
   output logic [127:0] read_data
 );
 
+  logic macro_clk;
+
+  // The macro's clock pin draws its full energy on every edge, whatever
+  // ce_in reads, so the clock runs only in cycles that access the macro.
+  // Read data holds while the clock is stopped, as it does while disabled.
+  dte_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
     .rd_out  (read_data),
     .addr_in (address),
     .we_in   (write),
     .wd_in   (write_data),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable)
   );
 
--- a/rtl/top/dte_merge.sv
+++ b/rtl/top/dte_merge.sv
@@ -39,13 +39,14 @@
   dte_order_fifo #(
     .ENTRIES (ORDER_ENTRIES)
   ) u_order (
-    .clk        (clk),
-    .rst_n      (rst_n),
-    .write      (push_mask != 4'd0 || sync_write),
-    .write_mask (push_mask),
-    .head_valid (head_valid),
-    .head_mask  (head_mask),
-    .head_pop   (head_pop)
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .test_enable (scan_en),
+    .write       (push_mask != 4'd0 || sync_write),
+    .write_mask  (push_mask),
+    .head_valid  (head_valid),
+    .head_mask   (head_mask),
+    .head_pop    (head_pop)
   );
 
   // Lowest marked partition not yet taken
--- a/rtl/top/dte_order_fifo.sv
+++ b/rtl/top/dte_order_fifo.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic       clk,
   input  logic       rst_n,
+  input  logic       test_enable,
   input  logic       write,
   input  logic [3:0] write_mask,
   output logic       head_valid,
@@ -60,10 +61,36 @@
   end
 
   // Storage
-  always_ff @(posedge clk) begin
-    for (int e = 0; e < STORED; e++) begin
-      if (to_storage && write_index == INDEX_WIDTH'(e)) begin
-        storage[e] <= write_mask;
+  // The entries are clocked in groups of GROUP, each group only when the
+  // write lands in it, so that the idle entries draw no clock power.
+  localparam int GROUP  = 8;
+  localparam int GROUPS = (STORED + GROUP - 1) / GROUP;
+
+  for (genvar g = 0; g < GROUPS; g++) begin : g_group
+    localparam int FIRST = g * GROUP;
+    localparam int SIZE  = STORED - FIRST < GROUP ? STORED - FIRST : GROUP;
+
+    logic            group_clk;
+    logic [SIZE-1:0] hit;
+    logic [3:0]      slot [SIZE];
+
+    for (genvar i = 0; i < SIZE; i++) begin : g_slot
+      assign hit[i] = to_storage && write_index == INDEX_WIDTH'(FIRST + i);
+      assign storage[FIRST + i] = slot[i];
+    end
+
+    dte_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (|hit),
+      .test_enable (test_enable),
+      .gated_clk   (group_clk)
+    );
+
+    always_ff @(posedge group_clk) begin
+      for (int i = 0; i < SIZE; i++) begin
+        if (hit[i]) begin
+          slot[i] <= write_mask;
+        end
       end
     end
   end
--- a/rtl/top/dte_packer.sv
+++ b/rtl/top/dte_packer.sv
@@ -28,6 +28,7 @@
   logic [3:0]        write_slot;
   logic [1:0]        read_index;
   logic [2:0]        count;
+  logic              partial_clk;
 
   logic              take;
   logic              take_packet;
@@ -108,19 +109,32 @@
   // Partial word and idle count
   // A packet held back by a full queue is not idle time, so that a stalled
   // stream is never cut into partial words.
-  always_ff @(posedge clk) begin
+  // The gate opens only for these cases, so the last arm is the clear of
+  // a synchronization or a flush
+  dte_clock_gate u_partial_gate (
+    .clk         (clk),
+    .enable      (!rst_n || take_packet || take_sync || flush),
+    .test_enable (scan_en),
+    .gated_clk   (partial_clk)
+  );
+
+  always_ff @(posedge partial_clk) begin
     if (!rst_n) begin
       partial <= 56'd0;
       fill    <= 3'd0;
-      idle    <= 4'd0;
+    end else if (take_packet) begin
+      partial <= next_partial;
+      fill    <= next_fill;
+    end else begin
+      partial <= 56'd0;
+      fill    <= 3'd0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      idle <= 4'd0;
     end else begin
-      if (take_packet) begin
-        partial <= next_partial;
-        fill    <= next_fill;
-      end else if (take_sync || flush) begin
-        partial <= 56'd0;
-        fill    <= 3'd0;
-      end
       if (item_valid) begin
         idle <= 4'd0;
       end else if (idle != IDLE_LIMIT) begin
--- a/rtl/top/dte_spine.sv
+++ b/rtl/top/dte_spine.sv
@@ -26,6 +26,8 @@
   output logic [3:0]        push_mask
 );
 
+  logic set_clk;
+
   // Packet lanes
   for (genvar k = 0; k < 4; k++) begin : g_lane
     dte_spine_lane u_lane (
@@ -50,10 +52,24 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       inv_rx_valid <= 4'd0;
-      inv_rx_set   <= 24'd0;
     end else begin
       inv_rx_valid <= inv_tx_valid;
-      inv_rx_set   <= inv_tx_set;
+    end
+  end
+
+  // The partitions read a lane's set only with its valid
+  dte_clock_gate u_set_gate (
+    .clk         (clk),
+    .enable      (!rst_n || inv_tx_valid != 4'd0),
+    .test_enable (scan_en),
+    .gated_clk   (set_clk)
+  );
+
+  always_ff @(posedge set_clk) begin
+    if (!rst_n) begin
+      inv_rx_set <= 24'd0;
+    end else begin
+      inv_rx_set <= inv_tx_set;
     end
   end
 
--- a/rtl/top/dte_tbuf.sv
+++ b/rtl/top/dte_tbuf.sv
@@ -60,6 +60,7 @@
   logic        uncorrectable_lo;
   logic        uncorrectable_hi;
   logic        drain_clk;
+  logic        pointer_clk;
   logic [1:0]  corrected_count;
   logic [1:0]  uncorrectable_count;
   logic        error_seen;
@@ -140,14 +141,21 @@
   // Pointers and level
   // Empty and full are kept as flops beside the level, to keep the 12-bit
   // compares off the macro enable path.
-  always_ff @(posedge clk) begin
+  // Pointers and level move only with a macro access
+  dte_clock_gate u_pointer_gate (
+    .clk         (clk),
+    .enable      (!rst_n || ram_enable),
+    .test_enable (scan_en),
+    .gated_clk   (pointer_clk)
+  );
+
+  always_ff @(posedge pointer_clk) begin
     if (!rst_n) begin
       write_pointer <= 11'd0;
       read_pointer  <= 11'd0;
       level         <= 12'd0;
       empty         <= 1'b1;
       full          <= 1'b0;
-      read_capture  <= 1'b0;
     end else begin
       if (write_now) begin
         write_pointer <= write_pointer + 11'd1;
@@ -161,6 +169,13 @@
         empty        <= level == 12'd1;
         full         <= 1'b0;
       end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      read_capture <= 1'b0;
+    end else begin
       read_capture <= read_now;
     end
   end
--- a/rtl/top/dte_tbuf_bank.sv
+++ b/rtl/top/dte_tbuf_bank.sv
@@ -18,13 +18,24 @@
   logic [38:0] macro_data;
   logic [6:0]  macro_syndrome;
   logic        capture_clk;
+  logic        macro_clk;
+
+  // The macro's clock pin draws its full energy on every edge, whatever
+  // ce_in reads, so the clock runs only in cycles that access the macro.
+  // Read data holds while the clock is stopped, as it does while disabled.
+  dte_clock_gate u_macro_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
 
   fakeram7_2048x39 u_ram (
     .rd_out  (macro_data),
     .addr_in (address),
     .we_in   (write),
     .wd_in   (write_data),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable)
   );
 
