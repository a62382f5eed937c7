--- a/rtl/top/dte_reg_axi.sv
+++ b/rtl/top/dte_reg_axi.sv
@@ -7,6 +7,7 @@
   input  logic        axi_clk,
   input  logic        rst_sample_n,
   input  logic        rst_n,
+  input  logic        clk_rst_sample_n,
   input  logic [11:0] s_axi_awaddr,
   input  logic        s_axi_awvalid,
   output logic        s_axi_awready,
@@ -41,6 +42,9 @@
   logic data_held;
   logic read_held;
   logic commit;
+  logic address_ctrl;
+  logic address_open;
+  logic data_open;
   logic address_next;
   logic data_next;
   logic response_next;
@@ -59,6 +63,17 @@
   assign data_next     = (data_held || (s_axi_wvalid && s_axi_wready)) && !commit;
   assign response_next = commit || (s_axi_bvalid && !s_axi_bready);
 
+  // Writes of clk registers wait while the clk side is in reset
+  // From the sample of rst_n the readies stay low, except for a CTRL write,
+  // whose address is taken one cycle after AWVALID shows it and its data
+  // once the address is held. A write taken earlier is in flight and may be
+  // lost. Every later one makes its clk pulse after the reset has ended.
+  assign address_ctrl = address_held ? write_address == CTRL
+                                      : s_axi_awvalid && s_axi_awready && s_axi_awaddr[11:2] == CTRL;
+  assign address_open = clk_rst_sample_n || (s_axi_awvalid && s_axi_awaddr[11:2] == CTRL);
+  assign data_open    = clk_rst_sample_n || address_ctrl;
+
+  // A response due when axi_rst_n is sampled low is dropped at once
   always_ff @(posedge axi_clk) begin
     if (!rst_n) begin
       address_held  <= 1'b0;
@@ -69,9 +84,9 @@
     end else begin
       address_held  <= address_next;
       data_held     <= data_next;
-      s_axi_bvalid  <= response_next;
-      s_axi_awready <= rst_sample_n && !address_next && !response_next;
-      s_axi_wready  <= rst_sample_n && !data_next && !response_next;
+      s_axi_bvalid  <= rst_sample_n && response_next;
+      s_axi_awready <= rst_sample_n && address_open && !address_next && !response_next;
+      s_axi_wready  <= rst_sample_n && data_open && !data_next && !response_next;
     end
   end
 
@@ -126,7 +141,7 @@
       s_axi_arready <= rst_sample_n;
     end else begin
       read_held     <= read_next;
-      s_axi_rvalid  <= read_response_next;
+      s_axi_rvalid  <= rst_sample_n && read_response_next;
       s_axi_arready <= rst_sample_n && !read_next && !read_response_next;
     end
   end
--- a/rtl/top/dte_reg_clk.sv
+++ b/rtl/top/dte_reg_clk.sv
@@ -60,16 +60,13 @@
   logic [31:0]       status;
 
   // Write pulse
-  // Both phase copies follow the toggle while in reset, so a write that
-  // lands during reset is never replayed when it ends.
+  // The phase copies have no reset, so a pulse is made in the cycle after
+  // the toggle whether or not rst_n is in effect. A pulse inside the reset
+  // is lost with the registers' state, and one in the first cycle after it
+  // acts as usual.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      phase_seen  <= write_toggle;
-      phase_acted <= write_toggle;
-    end else begin
-      phase_seen  <= write_toggle;
-      phase_acted <= phase_seen;
-    end
+    phase_seen  <= write_toggle;
+    phase_acted <= phase_seen;
   end
 
   assign write_pulse = phase_seen != phase_acted;
--- a/rtl/top/dte_reset.sv
+++ b/rtl/top/dte_reset.sv
@@ -10,17 +10,17 @@
   input  logic             axi_clk,
   input  logic             rst_n,
   input  logic             axi_rst_n,
+  output logic             rst_sample_n,
   output logic             rst_dist_n,
   output logic [UNITS-1:0] rst_unit_n,
   output logic             axi_rst_sample_n,
   output logic             axi_rst_unit_n
 );
 
-  logic rst_sample_n;
-
   // clk domain: sample, distribute, one unit register each
   // rst_dist_n also feeds the partitions, which register it once more, so
-  // every unit register must stay a single register behind it.
+  // every unit register must stay a single register behind it. The AXI
+  // write readies read rst_sample_n on axi_clk.
   always_ff @(posedge clk) begin
     rst_sample_n <= rst_n;
     rst_dist_n   <= rst_sample_n;
--- a/rtl/top/dte_top.sv
+++ b/rtl/top/dte_top.sv
@@ -69,6 +69,7 @@
 
   logic              rst_dist_n;
   logic [6:0]        rst_unit_n;
+  logic              rst_sample_n;
   logic              axi_rst_sample_n;
   logic              axi_rst_unit_n;
 
@@ -152,6 +153,7 @@
     .axi_clk          (axi_clk),
     .rst_n            (rst_n),
     .axi_rst_n        (axi_rst_n),
+    .rst_sample_n     (rst_sample_n),
     .rst_dist_n       (rst_dist_n),
     .rst_unit_n       (rst_unit_n),
     .axi_rst_sample_n (axi_rst_sample_n),
@@ -426,6 +428,7 @@
     .axi_clk            (axi_clk),
     .rst_sample_n       (axi_rst_sample_n),
     .rst_n              (axi_rst_unit_n),
+    .clk_rst_sample_n   (rst_sample_n),
     .s_axi_awaddr       (s_axi_awaddr),
     .s_axi_awvalid      (s_axi_awvalid),
     .s_axi_awready      (s_axi_awready),
