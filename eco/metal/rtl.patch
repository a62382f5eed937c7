--- a/rtl/top/dte_reg_axi.sv
+++ b/rtl/top/dte_reg_axi.sv
@@ -25,6 +25,7 @@
   output logic        s_axi_rvalid,
   input  logic        s_axi_rready,
   output logic        ctrl_enable,
+  output logic        ctrl_freeze,
   output logic [7:0]  ctrl_resync_period,
   output logic        write_toggle,
   output logic [11:2] write_address,
@@ -96,12 +97,14 @@
   always_ff @(posedge axi_clk) begin
     if (!rst_n) begin
       ctrl_enable        <= 1'b0;
+      ctrl_freeze        <= 1'b0;
       ctrl_resync_period <= 8'd0;
       write_toggle       <= 1'b0;
     end else if (commit) begin
       if (write_address == CTRL) begin
         if (write_strobe[0]) begin
           ctrl_enable <= write_data[0];
+          ctrl_freeze <= write_data[1];
         end
         if (write_strobe[1]) begin
           ctrl_resync_period <= write_data[15:8];
@@ -137,7 +140,7 @@
         read_address <= s_axi_araddr[11:2];
       end
       if (read_held) begin
-        s_axi_rdata <= read_address == CTRL ? {16'd0, ctrl_resync_period, 7'd0, ctrl_enable} : clk_read_data;
+        s_axi_rdata <= read_address == CTRL ? {16'd0, ctrl_resync_period, 6'd0, ctrl_freeze, ctrl_enable} : clk_read_data;
       end
     end
   end
--- a/rtl/top/dte_reg_clk.sv
+++ b/rtl/top/dte_reg_clk.sv
@@ -21,6 +21,8 @@
   input  logic [1:0]  ecc_uncorrectable,
   input  logic        ecc_error,
   input  logic [13:0] ecc_syndrome,
+  input  logic        uncorrectable_word,
+  input  logic        freeze,
   input  logic [11:0] level,
   input  logic        enabled,
   input  logic        holdoff,
@@ -39,6 +41,14 @@
   logic              phase_seen;
   logic              phase_acted;
   logic              write_pulse;
+  logic              synd_release;
+  logic              synd_hold;
+  logic              counting_freeze;
+  logic [1:0]        corrected_event;
+  logic [1:0]        uncorrectable_event;
+  logic [3:0]        push_event;
+  logic [3:0]        stall_event;
+  logic [3:0]        reserved_event;
   logic [3:0]        stall;
   logic [3:0]        reserved;
   logic [31:0]       corrected_count;
@@ -75,6 +85,19 @@
     end
   end
 
+  // Counter freeze
+  // The counters take CTRL.FREEZE through one clk register, which follows
+  // it in every cycle and so needs no reset of its own.
+  always_ff @(posedge clk) begin
+    counting_freeze <= freeze;
+  end
+
+  assign corrected_event     = counting_freeze ? 2'd0 : ecc_corrected;
+  assign uncorrectable_event = counting_freeze ? 2'd0 : ecc_uncorrectable;
+  assign push_event          = counting_freeze ? 4'd0 : push;
+  assign stall_event         = counting_freeze ? 4'd0 : stall;
+  assign reserved_event      = counting_freeze ? 4'd0 : reserved;
+
   // ECC counters
   dte_counter u_corrected (
     .clk          (clk),
@@ -83,7 +106,7 @@
     .write        (write_pulse && write_address == ECC_CORR),
     .write_data   (write_data),
     .write_strobe (write_strobe),
-    .increment    (ecc_corrected),
+    .increment    (corrected_event),
     .count        (corrected_count)
   );
 
@@ -94,14 +117,27 @@
     .write        (write_pulse && write_address == ECC_UNCORR),
     .write_data   (write_data),
     .write_strobe (write_strobe),
-    .increment    (ecc_uncorrectable),
+    .increment    (uncorrectable_event),
     .count        (uncorrectable_count)
   );
 
+  // Syndrome hold
+  // A write of ECC_UNCORR releases the hold in its own pulse cycle, where
+  // an uncorrectable word loads its syndrome and sets the hold again.
+  assign synd_release = write_pulse && write_address == ECC_UNCORR;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      synd_hold <= 1'b0;
+    end else begin
+      synd_hold <= uncorrectable_word || (synd_hold && !synd_release);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       last_syndrome <= 14'd0;
-    end else if (ecc_error) begin
+    end else if (ecc_error && (!synd_hold || synd_release)) begin
       last_syndrome <= ecc_syndrome;
     end
   end
@@ -119,7 +155,7 @@
       .write        (write_pulse && write_address == PACKETS),
       .write_data   (write_data),
       .write_strobe (write_strobe),
-      .increment    ({1'b0, push[k]}),
+      .increment    ({1'b0, push_event[k]}),
       .count        (packet_count[k])
     );
 
@@ -130,7 +166,7 @@
       .write        (write_pulse && write_address == STALLS),
       .write_data   (write_data),
       .write_strobe (write_strobe),
-      .increment    ({1'b0, stall[k]}),
+      .increment    ({1'b0, stall_event[k]}),
       .count        (stall_count[k])
     );
 
@@ -141,7 +177,7 @@
       .write        (write_pulse && write_address == RESERVED),
       .write_data   (write_data),
       .write_strobe (write_strobe),
-      .increment    ({1'b0, reserved[k]}),
+      .increment    ({1'b0, reserved_event[k]}),
       .count        (reserved_count[k])
     );
   end
--- a/rtl/top/dte_top.sv
+++ b/rtl/top/dte_top.sv
@@ -130,6 +130,7 @@
   logic              inject_done;
 
   logic              ctrl_enable;
+  logic              ctrl_freeze;
   logic [7:0]        ctrl_resync_period;
   logic              write_toggle;
   logic [11:2]       write_address;
@@ -443,6 +444,7 @@
     .s_axi_rvalid       (s_axi_rvalid),
     .s_axi_rready       (s_axi_rready),
     .ctrl_enable        (ctrl_enable),
+    .ctrl_freeze        (ctrl_freeze),
     .ctrl_resync_period (ctrl_resync_period),
     .write_toggle       (write_toggle),
     .write_address      (write_address),
@@ -470,6 +472,8 @@
     .ecc_uncorrectable (ecc_uncorrectable),
     .ecc_error         (ecc_error),
     .ecc_syndrome      (ecc_syndrome),
+    .uncorrectable_word (uncorrectable_word),
+    .freeze            (ctrl_freeze),
     .level             (level),
     .enabled           (enable),
     .holdoff           (holdoff),
