--- a/tb/dte_model_pkg.sv
+++ b/tb/dte_model_pkg.sv
@@ -369,6 +369,59 @@
   endclass
 
   // ==========================================================================
+  // CTRL.FREEZE and the ECC_SYND hold
+  // ==========================================================================
+
+  class register_model;
+    int        freeze_from [$];
+    bit        freeze_value [$];
+    bit [14:0] synd;
+    bit        hold;
+
+    function new();
+      synd = '0;
+      hold = 1'b0;
+    endfunction
+
+    // The counters see FREEZE at the value from cycle c on. A later entry
+    // for the same cycle wins, so that a reset recorded after a write
+    // overrides it.
+    function void set_freeze(int c, bit value);
+      int i = freeze_from.size();
+      while (i > 0 && freeze_from[i-1] > c) i--;
+      freeze_from.insert(i, c);
+      freeze_value.insert(i, value);
+    endfunction
+
+    // FREEZE as the counters see it in cycle c, which decides the events
+    // reaching a counter in that cycle
+    function bit frozen(int c);
+      bit value = 1'b0;
+      foreach (freeze_from[i]) begin
+        if (freeze_from[i] > c) break;
+        value = freeze_value[i];
+      end
+      return value;
+    endfunction
+
+    // A drained word with an error, none of whose cycles holds an
+    // ECC_UNCORR write pulse
+    function void drained(bit [14:0] s, bit uncorrectable);
+      if (s != 0 && !hold) synd = s;
+      hold = hold || uncorrectable;
+    endfunction
+
+    function void release_hold();
+      hold = 1'b0;
+    endfunction
+
+    function void clk_reset();
+      synd = '0;
+      hold = 1'b0;
+    endfunction
+  endclass
+
+  // ==========================================================================
   // Stream scoreboard
   // ==========================================================================
 
@@ -391,6 +444,7 @@
 
   class scoreboard;
     shadow_model m;
+    register_model regs;
     op_t         ops [$];
     bound_t      bounds [$];
     bit [7:0]    rx [$];
@@ -401,6 +455,7 @@
     int          epoch_sync_cycle;
     int          epoch_rise_after;
     bit [31:0]   pkts [4];
+    int          pkts_from [4];
     int          pkts_total;
     int          bytes_total;
     int          words;
@@ -431,6 +486,7 @@
 
     function new();
       m                = new();
+      regs             = new();
       state            = SB_HUNT_RESET;
       now              = 0;
       errors           = 0;
@@ -449,6 +505,7 @@
       case_syncs       = 0;
       for (int k = 0; k < 4; k++) begin
         pkts[k]         = '0;
+        pkts_from[k]    = 0;
         period_taken[k] = 0;
         last_taken[k]   = -1;
       end
@@ -529,22 +586,33 @@
       b.rise_after = rise_after;
       bounds.push_back(b);
       for (int k = 0; k < 4; k++) begin
-        pkts[k]     = '0;
-        m.count[k]  = '0;
+        pkts[k]      = '0;
+        pkts_from[k] = now;
+        m.count[k]   = '0;
       end
       pkts_exact = 1'b1;
+      regs.clk_reset();
     endfunction
 
     // ------------------------------------------------------------------------
     // Matching
     // ------------------------------------------------------------------------
 
+    // CORE_PKTS[K] loaded by a write pulse in cycle c. Packets that reach
+    // the counter up to that cycle are part of the written value.
+    function void pkts_write(int k, bit [31:0] value, int c);
+      pkts[k]      = value;
+      pkts_from[k] = c + 1;
+    endfunction
+
     // A traced operation that emitted: ready low at the port in cycle a+4,
-    // except behind a resynchronized load
+    // except behind a resynchronized load. Its push, six cycles after
+    // acceptance, reaches CORE_PKTS in the cycle after.
     function void consumed(op_t op, bit resync);
-      int rc = op.cycle + 5;
+      int rc    = op.cycle + 5;
+      int reach = op.cycle + 7;
       seen_emitted[op_key(op)] = 1'b1;
-      if (pkts[op.core] != '1) pkts[op.core]++;
+      if (pkts[op.core] != '1 && reach >= pkts_from[op.core] && !regs.frozen(reach)) pkts[op.core]++;
       pkts_total++;
       bytes_total += m.len;
       if (resync) begin
--- a/tb/dte_tb.sv
+++ b/tb/dte_tb.sv
@@ -12,9 +12,9 @@
 
   localparam int FALL_MAX = 24;
 
-  // Cases are read from the patched copy, which alone holds those of the
-  // periodic resynchronization
-  localparam string CASE_ROOT = "build/eco/src/";
+  // Cases are read from the patched copy of release 1.2, which alone holds
+  // those of the periodic resynchronization and of CTRL.FREEZE
+  localparam string CASE_ROOT = "build/metal/src/";
 
   // Register offsets
   localparam bit [11:0] R_CTRL       = 12'h000;
@@ -227,6 +227,17 @@
   // Accepted operations in merged order, still to be matched with the stream
   op_t     ops [$];
 
+  // Writes of the per-core counters, applied at their clk pulse, e + 1 for
+  // a write taken at edge e
+  typedef struct {
+    int        pulse;
+    bit [11:0] addr;
+    bit [31:0] data;
+    bit [3:0]  strb;
+  } reg_write_t;
+
+  reg_write_t pending_writes [$];
+
   function automatic void offer(op_t op, int at);
     op.cycle = at;
     offers[op.core].push_back(op);
@@ -318,18 +329,28 @@
 
   // Resynchronization period and exact enable bounds
   bit [7:0]  ctrl_period  = '0;
+  bit        ctrl_freeze  = 1'b0;
   bit        exact_fall   = 1'b0;
   bit        axi_fall_due = 1'b0;
 
+  // Read of CTRL on the read channels beside a write of the master
+  bit        side_req     = 1'b0;
+  int        side_at      = 0;
+  int        side_state   = 0;   // 0 idle, 1 address, 2 data
+  bit        side_ar_next = 1'b0;
+  bit        side_r_next  = 1'b0;
+  bit [31:0] side_data;
+  int        side_hs_cycle;
+
   // Buses carry junk while their valid is low
   function automatic void drive_axi();
     s_axi_awvalid = axi_aw_next;
     s_axi_wvalid  = axi_w_next;
     s_axi_bready  = axi_b_next;
-    s_axi_arvalid = axi_ar_next;
-    s_axi_rready  = axi_r_next;
+    s_axi_arvalid = axi_ar_next || side_ar_next;
+    s_axi_rready  = axi_r_next || side_r_next;
     s_axi_awaddr  = axi_aw_next ? axi_req_addr : 12'(rnd());
-    s_axi_araddr  = axi_ar_next ? axi_req_addr : 12'(rnd());
+    s_axi_araddr  = axi_ar_next ? axi_req_addr : side_ar_next ? 12'h000 : 12'(rnd());
     s_axi_wdata   = axi_w_next ? axi_req_data : rnd();
     s_axi_wstrb   = axi_w_next ? axi_req_strb : 4'(rnd());
   endfunction
@@ -385,7 +406,7 @@
 
     // Responses only when owed, held until taken
     if (s_axi_bvalid && axi_state != 2) fail("write response with no write outstanding");
-    if (s_axi_rvalid && axi_state != 4) fail("read data with no read outstanding");
+    if (s_axi_rvalid && axi_state != 4 && side_state != 2) fail("read data with no read outstanding");
     if (b_prev_valid && !b_prev_taken && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_prev_resp))
       fail("write response changed before it was taken");
     if (r_prev_valid && !r_prev_taken && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== r_prev_data))
@@ -428,6 +449,21 @@
             ctrl_period = axi_req_data[15:8];
             sb.set_period(cyc + 2, axi_req_data[15:8]);
           end
+          // FREEZE is loaded at e with the rest of CTRL, and the counters
+          // see it through a clk register from e + 1
+          if (axi_req_addr[11:2] == 10'd0 && axi_req_strb[0]) begin
+            ctrl_freeze = axi_req_data[1];
+            sb.regs.set_freeze(cyc + 4, axi_req_data[1]);
+          end
+          if (axi_req_addr[11:2] == R_ECC_UNCORR[11:2] && !clk_in_reset(cyc + 4)) sb.regs.release_hold();
+          if (axi_req_addr[11:5] != 7'd0 && axi_req_addr[11:2] < 10'h18 && axi_req_addr[3:2] != 2'd3) begin
+            reg_write_t w;
+            w.pulse = cyc + 4;
+            w.addr  = {axi_req_addr[11:2], 2'b00};
+            w.data  = axi_req_data;
+            w.strb  = axi_req_strb;
+            pending_writes.push_back(w);
+          end
           // A rise may follow before the response does
           if (rise_on_write) sb.rise(cyc);
           rise_on_write = 1'b0;
@@ -459,6 +495,28 @@
       end else axi_r_next = axi_plain || chance(70);
       default: ;
     endcase
+
+    // The read beside a write offers its address two cycles after the
+    // request, so that its handshake can complete in cycle side_at
+    case (side_state)
+      0: if (side_req && cyc >= side_at - 2) begin
+        side_req     = 1'b0;
+        side_state   = 1;
+        side_ar_next = 1'b1;
+      end
+      1: if (s_axi_arvalid && s_axi_arready) begin
+        side_hs_cycle = cyc;
+        side_ar_next  = 1'b0;
+        side_r_next   = 1'b1;
+        side_state    = 2;
+      end
+      default: if (s_axi_rvalid && s_axi_rready) begin
+        if (s_axi_rresp !== 2'b00) fail($sformatf("read response %0d from CTRL", s_axi_rresp));
+        side_data   = s_axi_rdata;
+        side_r_next = 1'b0;
+        side_state  = 0;
+      end
+    endcase
   endfunction
 
   // ==========================================================================
@@ -490,12 +548,45 @@
     end
   endfunction
 
+  function automatic bit [31:0] strobed(bit [31:0] old, bit [31:0] data, bit [3:0] strb);
+    bit [31:0] m;
+    for (int i = 0; i < 4; i++) m[8*i +: 8] = strb[i] ? 8'hFF : 8'h00;
+    return (old & ~m) | (data & m);
+  endfunction
+
+  // Writes whose pulse is in cycle c win over the events reaching their
+  // counter in c, so the bytes kept are those from before the event. A
+  // pulse in a cycle of rst_n has no effect.
+  function automatic void apply_writes(int c, output bit [3:0] stalls_written, output bit [3:0] rsvd_written);
+    int k;
+    stalls_written = '0;
+    rsvd_written   = '0;
+    while (pending_writes.size() > 0 && pending_writes[0].pulse <= c) begin
+      reg_write_t w = pending_writes.pop_front();
+      if (w.pulse < c || clk_in_reset(w.pulse)) continue;
+      k = int'(w.addr[6:4]) - 2;
+      case (w.addr[3:2])
+        2'd0: sb.pkts_write(k, strobed(sb.pkts[k], w.data, w.strb), c);
+        2'd1: begin
+          stall_count[k]    = strobed(stall_count[k], w.data, w.strb);
+          stalls_written[k] = 1'b1;
+        end
+        default: begin
+          rsvd_count[k]   = strobed(rsvd_count[k], w.data, w.strb);
+          rsvd_written[k] = 1'b1;
+        end
+      endcase
+    end
+  endfunction
+
   // ==========================================================================
   // Cycle loop
   // ==========================================================================
 
   function automatic void sample();
-    bit judge = rst_acted;
+    bit       judge = rst_acted;
+    bit [3:0] stalls_written;
+    bit [3:0] rsvd_written;
 
     sb.now = cyc;
     if (!rst_acted && cyc >= rst_k + 2) begin
@@ -527,18 +618,23 @@
         ret_ready !== 4'hF)
       fail($sformatf("ready %b while tracing is off", ret_ready));
 
-    // Retirement ports
+    // Retirement ports. A stall or a reserved handshake reaches its counter
+    // in the next cycle, which FREEZE and a write pulse in it decide.
     sb.ready_hist.push_back(judge ? ret_ready : 4'b0);
+    apply_writes(cyc + 1, stalls_written, rsvd_written);
     for (int k = 0; k < 4; k++) begin
       if (!judge) continue;
       if (clk_in_reset(cyc)) stall_count[k] = 0;
-      else if (ret_valid[k] && ret_ready[k] !== 1'b1 && stall_count[k] != '1) stall_count[k]++;
+      else if (ret_valid[k] && ret_ready[k] !== 1'b1 && stall_count[k] != '1 && !sb.regs.frozen(cyc + 1) &&
+               !stalls_written[k])
+        stall_count[k]++;
       if (ret_valid[k] && ret_ready[k] === 1'b1) begin
         cur_op[k].cycle = cyc;
         sb.accept(cur_op[k]);
         cur_busy[k] = 1'b0;
         if (phase_log) phase_acc[k].push_back(cyc);
-        if (cur_op[k].kind[1] && rsvd_count[k] != '1) rsvd_count[k]++;
+        if (cur_op[k].kind[1] && rsvd_count[k] != '1 && !sb.regs.frozen(cyc + 1) && !rsvd_written[k])
+          rsvd_count[k]++;
       end
     end
 
@@ -581,6 +677,8 @@
           // CTRL is 0 from axi_clk edge k+2, four clk edges after edge k
           axi_rst_edge = cyc + (axi_clk ? 2 : 1);
           ctrl_period  = '0;
+          ctrl_freeze  = 1'b0;
+          sb.regs.set_freeze(axi_rst_edge + 5, 1'b0);
           sb.set_period(axi_rst_edge + 3, 8'd0);
           if (axi_fall_due) sb.fall(axi_rst_edge + 8, axi_rst_edge + 8);
           axi_fall_due = 1'b0;
@@ -689,7 +787,7 @@
     ctrl_busy     = 1'b1;
     rise_on_write = en && !ctrl_enable;
     if (rise_on_write) sync_mark = sb.syncs;
-    axi_write(R_CTRL, {16'd0, ctrl_period, 7'd0, en});
+    axi_write(R_CTRL, {16'd0, ctrl_period, 6'd0, ctrl_freeze, en});
     $display("CTRL.ENABLE %0d written in cycle %0d", en, axi_hs_cycle);
     // With exact bounds, operations accepted up to e+3 are traced, e being
     // the edge at which CTRL takes the write
@@ -757,7 +855,7 @@
 
   // New N with ENABLE kept
   task automatic set_period(bit [7:0] n);
-    axi_write(R_CTRL, {16'd0, n, 7'd0, ctrl_enable});
+    axi_write(R_CTRL, {16'd0, n, 6'd0, ctrl_freeze, ctrl_enable});
   endtask
 
   // ==========================================================================
@@ -1069,7 +1167,7 @@
       end
     join
     wait_quiet();
-    expect_reg(R_CTRL, 32'h0, 32'h0000_FF01, "after axi_rst_n");
+    expect_reg(R_CTRL, 32'h0, 32'hFFFF_FFFF, "after axi_rst_n");
     cycles(30);
     expect_reg(R_STATUS, 32'h0, 32'h0001_0000, "ENABLED after axi_rst_n");
     traffic(100, 50);
@@ -1095,7 +1193,7 @@
         expect_reg(R_ECC_CORR, value, 32'hFFFF_FFFF, "write held across axi_rst_n");
       else
         note($sformatf("write held across axi_rst_n accepted in axi cycle %0d", axi_hs_acyc));
-      expect_reg(R_CTRL, 32'h0, 32'h1, "after axi_rst_n");
+      expect_reg(R_CTRL, 32'h0, 32'h3, "after axi_rst_n");
       set_enable(1'b1);
       expect_sync();
     end
@@ -1163,6 +1261,7 @@
     traffic(200, 50);
 
     resync_resets();
+    metal_resets();
   endtask
 
   // ==========================================================================
@@ -1923,23 +2022,27 @@
   // ==========================================================================
 
   task automatic inject_single(int pos_a, int pos_b, bit en_b, int expect_corr,
-                               bit [14:0] expect_synd);
+                               bit [14:0] expect_synd, bit [3:0] strb = 4'hF);
     bit [31:0] count_before;
     bit [31:0] count_after;
+    bit [32:0] count_expected;
     bit [31:0] synd;
     bit [31:0] inj;
     axi_read(R_ECC_CORR, count_before);
-    axi_write(R_INJECT, {16'd0, en_b, 7'(pos_b), 1'b1, 7'(pos_a)});
+    axi_write(R_INJECT, {16'd0, en_b, 7'(pos_b), 1'b1, 7'(pos_a)}, strb);
     store_burst(8);
+    if (ctrl_freeze) expect_corr = 0;
+    count_expected = 33'(count_before) + 33'(expect_corr);
+    if (count_expected[32]) count_expected = 33'hFFFF_FFFF;
     axi_read(R_ECC_CORR, count_after);
-    if (count_after - count_before != 32'(expect_corr))
-      fail($sformatf("INJECT %0d/%0d: ECC_CORR went from %0d to %0d, expected +%0d",
-                     pos_a, pos_b, count_before, count_after, expect_corr));
-    if (expect_corr > 0) begin
-      axi_read(R_ECC_SYND, synd);
-      if (synd[14:0] !== expect_synd)
-        fail($sformatf("INJECT %0d/%0d: ECC_SYND %04h, expected %04h", pos_a, pos_b, synd[14:0], expect_synd));
-    end
+    if (count_after !== count_expected[31:0])
+      fail($sformatf("INJECT %0d/%0d: ECC_CORR went from %0d to %0d, expected %0d",
+                     pos_a, pos_b, count_before, count_after, count_expected[31:0]));
+    sb.regs.drained(expect_synd, 1'b0);
+    axi_read(R_ECC_SYND, synd);
+    if (synd[14:0] !== sb.regs.synd)
+      fail($sformatf("INJECT %0d/%0d: ECC_SYND %04h, expected %04h%s", pos_a, pos_b, synd[14:0],
+                     sb.regs.synd, sb.regs.hold ? " (held)" : ""));
     axi_read(R_INJECT, inj);
     if (inj[7] !== 1'b0 || inj[15] !== 1'b0) fail($sformatf("INJECT still armed: %08h", inj));
   endtask
@@ -1958,12 +2061,14 @@
     expect_sync();
     wait_quiet();
     axi_read(R_ECC_UNCORR, count_after);
-    if (count_after - count_before != ((count_before == '1) ? 32'd0 : 32'd1))
+    if (count_after - count_before != ((count_before == '1 || ctrl_freeze) ? 32'd0 : 32'd1))
       fail($sformatf("double injection %0d/%0d: ECC_UNCORR went from %0d to %0d", pos_a, pos_b, count_before, count_after));
+    sb.regs.drained(expect_synd, 1'b1);
     axi_read(R_ECC_SYND, synd);
-    if (synd[14:0] !== expect_synd)
-      fail($sformatf("double injection %0d/%0d: ECC_SYND %04h, expected %04h", pos_a, pos_b, synd[14:0], expect_synd));
-    expect_reg(R_STATUS, 32'h0004_0000, 32'h0004_0000, "UNCORR");
+    if (synd[14:0] !== sb.regs.synd)
+      fail($sformatf("double injection %0d/%0d: ECC_SYND %04h, expected %04h%s", pos_a, pos_b, synd[14:0],
+                     sb.regs.synd, sb.regs.hold ? " (held)" : ""));
+    if (count_after != 0) expect_reg(R_STATUS, 32'h0004_0000, 32'h0004_0000, "UNCORR");
     // Decoding after the resynchronization
     traffic(150, 50);
     wait_quiet();
@@ -2039,6 +2144,8 @@
         expect_reg(r_pkts(k), sb.pkts[k], 32'hFFFF_FFFF, $sformatf("CORE_PKTS[%0d], parity %0d", k, parity));
     end
     traffic(200, 50);
+
+    metal_ecc();
   endtask
 
   // ==========================================================================
@@ -2092,7 +2199,7 @@
     start_up(1'b0);
 
     // Reset values
-    expect_reg(R_CTRL, 32'h0, 32'h0000_FF01, "CTRL reset");
+    expect_reg(R_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset");
     expect_reg(R_STATUS, 32'h0, 32'h0005_0FFF, "STATUS reset");
     expect_reg(R_ECC_CORR, 32'h0);
     expect_reg(R_ECC_UNCORR, 32'h0);
@@ -2102,10 +2209,10 @@
 
     // CTRL fields and strobes, with ENABLE kept 0
     axi_write(R_CTRL, 32'hFFFF_FE00, 4'b0010);
-    expect_reg(R_CTRL, 32'h0000_FE00, 32'h0000_FF01, "RESYNC_PERIOD by strobe");
+    expect_reg(R_CTRL, 32'h0000_FE00, 32'hFFFF_FFFF, "RESYNC_PERIOD by strobe");
     axi_write(R_CTRL, 32'h0000_0000, 4'b0001);
-    expect_reg(R_CTRL, 32'h0000_FE00, 32'h0000_FF01, "strobe of byte 0 only");
-    expect_reg(12'h002, 32'h0000_FE00, 32'h0000_FF01, "bits 1:0 of the address");
+    expect_reg(R_CTRL, 32'h0000_FE00, 32'hFFFF_FFFF, "strobe of byte 0 only");
+    expect_reg(12'h002, 32'h0000_FE00, 32'hFFFF_FFFF, "bits 1:0 of the address");
     axi_write(R_CTRL, 32'h0, 4'b0010);
 
     // Unmapped offsets and read-only registers
@@ -2201,6 +2308,8 @@
     resync_period_change(8'd4, 8'd4, 1);
     resync_period_change(8'd4, 8'd7, 2);
     check_counters("after the resynchronization");
+
+    metal_registers();
   endtask
 
   // ==========================================================================
@@ -2399,9 +2508,9 @@
       while (now() < write_at) cycles(1);
       axi_plain = 1'b1;
       case (keep)
-        0: axi_write(R_CTRL, {16'd0, n_new, 7'd0, 1'b1});
-        1: axi_write(R_CTRL, {16'd0, n_old, 7'd0, 1'b1});
-        default: axi_write(R_CTRL, {16'd0, n_new, 7'd0, 1'b1}, 4'b0001);
+        0: axi_write(R_CTRL, {16'd0, n_new, 6'd0, ctrl_freeze, 1'b1});
+        1: axi_write(R_CTRL, {16'd0, n_old, 6'd0, ctrl_freeze, 1'b1});
+        default: axi_write(R_CTRL, {16'd0, n_new, 6'd0, ctrl_freeze, 1'b1}, 4'b0001);
       endcase
       axi_plain = 1'b0;
       e = axi_hs_cycle + 3;
@@ -3116,6 +3225,550 @@
   endtask
 
   // ==========================================================================
+  // CTRL.FREEZE and the ECC_SYND hold (release 1.2)
+  // ==========================================================================
+
+  // FREEZE with ENABLE and RESYNC_PERIOD kept
+  task automatic set_freeze(bit freeze);
+    axi_write(R_CTRL, {16'd0, ctrl_period, 6'd0, freeze, ctrl_enable});
+  endtask
+
+  function automatic bit [31:0] ctrl_value();
+    return {16'd0, ctrl_period, 6'd0, ctrl_freeze, ctrl_enable};
+  endfunction
+
+  // A cycle at or after c whose sample sees a rising edge of axi_clk next,
+  // so that an AXI handshake can complete at its end
+  function automatic int handshake_cycle(int c);
+    return (axi_clk ^ 1'((c - now()) & 1)) ? c + 1 : c;
+  endfunction
+
+  // A write whose handshake completes in cycle h, issued from an idle
+  // master three cycles ahead
+  task automatic write_at(bit [11:0] addr, bit [31:0] data, int h, bit [3:0] strb = 4'hF);
+    while (now() < h - 3) cycles(1);
+    if (now() != h - 3 || axi_clk !== 1'b1 || axi_state != 0 || axi_req) begin
+      fail($sformatf("write of %03h planned for cycle %0d cannot start in time", addr, h));
+      return;
+    end
+    axi_plain = 1'b1;
+    axi_write(addr, data, strb);
+    axi_plain = 1'b0;
+    if (axi_hs_cycle != h)
+      fail($sformatf("write of %03h planned for cycle %0d completed in %0d", addr, h, axi_hs_cycle));
+  endtask
+
+  task automatic check_stalls(string when);
+    for (int k = 0; k < 4; k++)
+      expect_reg(r_stalls(k), stall_count[k], 32'hFFFF_FFFF, $sformatf("CORE_STALLS[%0d] %s", k, when));
+  endtask
+
+  task automatic check_ecc(bit [31:0] corr, bit [31:0] uncorr, string when);
+    expect_reg(R_ECC_CORR, corr, 32'hFFFF_FFFF, when);
+    expect_reg(R_ECC_UNCORR, uncorr, 32'hFFFF_FFFF, when);
+    expect_reg(R_ECC_SYND, {17'd0, sb.regs.synd}, 32'h0000_7F7F, when);
+  endtask
+
+  // Every core stalled behind a stopped funnel, with stores still offered
+  task automatic stall_all();
+    int base = now() + 2;
+    fnl_mode = 1;
+    for (int i = 0; i < 1500; i++)
+      for (int k = 0; k < 4; k++)
+        st(k, make_addr(28'h0_F000 + 28'(k), 16 * k + (i % 16), (i / 16) % 8), rnd64(), base + 4 * i + k);
+    wait_all_stalled(40, 9000);
+  endtask
+
+  task automatic end_stall();
+    for (int k = 0; k < 4; k++) offers[k].delete();
+    fnl_mode = 0;
+    wait_quiet(30000);
+  endtask
+
+  // CTRL fields together, with ENABLE as it stands
+  task automatic freeze_readback();
+    bit [31:0] en = {31'd0, ctrl_enable};
+    section("CTRL read-back of FREEZE with ENABLE and RESYNC_PERIOD");
+    axi_write(R_CTRL, 32'hFFFF_FFFE | en);
+    expect_reg(R_CTRL, 32'h0000_FF02 | en, 32'hFFFF_FFFF, "reserved bits written 1");
+    axi_write(R_CTRL, 32'hFFFF_A502 | en, 4'b0011);
+    expect_reg(R_CTRL, 32'h0000_A502 | en, 32'hFFFF_FFFF, "FREEZE and RESYNC_PERIOD");
+    axi_write(R_CTRL, 32'h0000_3C00, 4'b0010);
+    expect_reg(R_CTRL, 32'h0000_3C02 | en, 32'hFFFF_FFFF, "RESYNC_PERIOD alone");
+    axi_write(R_CTRL, 32'h0000_0000, 4'b1100);
+    expect_reg(12'h001, 32'h0000_3C02 | en, 32'hFFFF_FFFF, "no strobe of bytes 0 and 1");
+    axi_write(R_CTRL, 32'h0000_FF00 | en, 4'b0001);
+    expect_reg(R_CTRL, 32'h0000_3C00 | en, 32'hFFFF_FFFF, "FREEZE cleared by byte 0");
+    axi_write(R_CTRL, 32'h0000_0002 | en, 4'b0001);
+    expect_reg(12'h003, 32'h0000_3C02 | en, 32'hFFFF_FFFF, "FREEZE set by byte 0");
+    set_period(8'd0);
+    expect_reg(R_CTRL, 32'h0000_0002 | en, 32'hFFFF_FFFF, "RESYNC_PERIOD written with FREEZE kept");
+    set_freeze(1'b0);
+    expect_reg(R_CTRL, en, 32'hFFFF_FFFF, "FREEZE cleared");
+  endtask
+
+  // Stalls in every cycle, so that each count is exact at the edges
+  // of the windows in which FREEZE reads 0. The counts are read frozen.
+  task automatic freeze_stall_edges();
+    section("FREEZE against stalls in every cycle");
+    stall_all();
+    set_freeze(1'b1);
+    check_stalls("frozen");
+    cycles(30);
+    check_stalls("frozen for 30 cycles");
+    for (int gap = 0; gap < 5; gap++) begin
+      set_freeze(1'b0);
+      cycles(gap);
+      set_freeze(1'b1);
+      check_stalls($sformatf("after a window with a gap of %0d", gap));
+    end
+
+    // Writes load while frozen, and nothing counts on top
+    axi_write(r_stalls(1), 32'h0102_0304);
+    axi_write(r_stalls(2), 32'hFFFF_FFFF, 4'b0110);
+    cycles(20);
+    check_stalls("written while frozen");
+
+    // Writes while counting, saturation included
+    set_freeze(1'b0);
+    axi_write(r_stalls(3), 32'h0000_0500);
+    axi_write(r_stalls(0), 32'hFFFF_FFF8);
+    cycles(9);
+    set_freeze(1'b1);
+    check_stalls("written while counting");
+    expect_reg(r_stalls(0), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "saturated");
+    set_freeze(1'b0);
+    end_stall();
+    check_counters("after stalls in every cycle");
+  endtask
+
+  // Traffic while frozen, then counting again
+  task automatic freeze_traffic();
+    section("traffic with FREEZE at 1, then at 0");
+    set_freeze(1'b1);
+    fnl_mode = 2;
+    fnl_pct  = 40;
+    traffic(400, 60, 4, 2);
+    fnl_mode = 0;
+    wait_quiet();
+    check_counters("frozen through traffic");
+    for (int k = 0; k < 4; k++) begin
+      axi_write(r_rsvd(k), 32'h0000_0100 * (k + 1));
+      rsvd_count[k] = 32'h0000_0100 * (k + 1);
+    end
+    fork
+      traffic(400, 60, 4, 2);
+      begin
+        for (int t = 0; t < 6; t++) begin
+          cycles(20 + 7 * t);
+          set_freeze(t % 2 == 0);
+        end
+      end
+    join
+    wait_quiet();
+    check_counters("FREEZE toggled through traffic");
+    set_freeze(1'b0);
+  endtask
+
+  // A CTRL read whose address handshake is swept across that of a CTRL
+  // write, which flips FREEZE and RESYNC_PERIOD and writes the reserved
+  // bits 1. Each read returns CTRL whole from before the write or after it.
+  task automatic freeze_read_beside_write();
+    bit [31:0] old_value;
+    bit [31:0] new_value;
+    int        h;
+    int        turned = NEVER;
+    int        same_edge = -1;
+    section("CTRL read beside a CTRL write that flips FREEZE");
+    for (int offset = -6; offset <= 6; offset += 2) begin
+      old_value = ctrl_value();
+      new_value = {16'd0, ~ctrl_period, 6'd0, !ctrl_freeze, ctrl_enable};
+      h         = handshake_cycle(now() + 8);
+      side_at   = h + offset;
+      side_req  = 1'b1;
+      write_at(R_CTRL, new_value | 32'hFFFF_00FC, h);
+      wait (!side_req && side_state == 0);
+      @(tick);
+      $display("CTRL read handshake at %0d cycles from the write's: %08h (before %08h, after %08h)",
+               side_hs_cycle - h, side_data, old_value, new_value);
+      if (side_data !== old_value && side_data !== new_value)
+        fail($sformatf("CTRL read at %0d cycles from a CTRL write: %08h is neither %08h nor %08h",
+                       side_hs_cycle - h, side_data, old_value, new_value));
+      else if (side_data === new_value && turned == NEVER) turned = side_hs_cycle - h;
+      else if (side_data === old_value && turned != NEVER)
+        fail($sformatf("CTRL read at %0d cycles returns the value from before a write that one at %0d returned",
+                       side_hs_cycle - h, turned));
+      if (side_hs_cycle == h) same_edge = (side_data === new_value);
+    end
+    if (turned == NEVER || turned <= -6) fail("CTRL reads beside a write never returned both values");
+    if (same_edge < 0) fail("no CTRL read had its handshake with the write's");
+    else $display("CTRL read with its handshake at the write's returns the value %0s it", same_edge ? "after" : "before");
+    set_freeze(1'b0);
+    set_period(8'd0);
+  endtask
+
+  task automatic metal_registers();
+    freeze_readback();
+    freeze_read_beside_write();
+    freeze_stall_edges();
+    freeze_traffic();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // ECC_SYND hold
+  // --------------------------------------------------------------------------
+
+  function automatic bit [14:0] synd_double_low(int pos_a, int pos_b);
+    return {8'd0, 1'b0, position_code(pos_a) ^ position_code(pos_b)};
+  endfunction
+
+  function automatic bit [14:0] synd_double_high(int pos_a, int pos_b);
+    return {1'b0, position_code(pos_a - 39) ^ position_code(pos_b - 39), 8'd0};
+  endfunction
+
+  // One store, alone. Repeated on one word, its packet is the same each
+  // time, and the first after a sync word is as long as a word.
+  function automatic void lone_store(int at);
+    ts_next[0] += 32'd1;
+    offer(make_op(0, OP_STORE, make_addr(28'h0_F800, 9, 0), 64'h0, 8'hFF, ts_next[0]), at);
+  endfunction
+
+  // Offsets of the writes from the store, which cover the drain of its word.
+  // A word of a full packet leaves at once, a partial one after the idle flush.
+  localparam int SWEEP_FROM    = 6;
+  localparam int SWEEP_TO      = 22;
+  localparam int SWEEP_LATE    = 18;
+
+  // An uncorrectable word drained around an ECC_UNCORR write. The hold is
+  // set beforehand with syndrome s0, the word has s1, and a corrected word
+  // afterwards tells whether the hold is set. Outcome 0: the word drained
+  // after the pulse, so loaded, counted and held. 1: in the pulse cycle,
+  // so loaded, uncounted and held again. 2: before it, so kept out by the
+  // hold and counted before the write, which then releases the hold.
+  task automatic uncorr_write_point(int parity, int offset, output int outcome, output int pulse_base);
+    bit [14:0] s0 = synd_double_low(3, 10);
+    bit [14:0] s1 = synd_double_high(45, 60);
+    bit [31:0] w  = 32'h0000_0100 + 32'(offset);
+    bit [31:0] u;
+    bit [31:0] y;
+    int        base;
+
+    axi_write(R_ECC_UNCORR, 32'h0);
+    inject_double(3, 10, s0);
+    settle(base);
+    sb.markers_expected++;
+    sync_mark = sb.syncs;
+    axi_write(R_INJECT, {16'd0, 1'b1, 7'd60, 1'b1, 7'd45});
+    base = handshake_cycle(now() + 6);
+    pulse_base = base;
+    lone_store(base + parity);
+    write_at(R_ECC_UNCORR, w, base + offset);
+    expect_sync();
+    wait_quiet();
+    axi_read(R_ECC_UNCORR, u);
+    axi_read(R_ECC_SYND, y);
+
+    outcome = -1;
+    if (y[14:0] == s1 && u == w + 1) outcome = 0;
+    else if (y[14:0] == s1 && u == w) outcome = 1;
+    else if (y[14:0] == s0 && u == w) outcome = 2;
+    if (outcome < 0) begin
+      fail($sformatf("ECC_UNCORR write %0d cycles on, parity %0d: ECC_UNCORR %08h, ECC_SYND %04h", offset,
+                     parity, u, y[14:0]));
+      outcome = 2;
+    end
+    // A word in the pulse cycle loads and holds again, as does one after it
+    sb.regs.synd = (outcome == 2) ? s0 : s1;
+    sb.regs.hold = (outcome != 2);
+    inject_single(5, 0, 1'b0, 1, synd_low(5));
+  endtask
+
+  // The three outcomes in order along the offsets, with outcome 1 at one
+  // offset at most of each parity of the store, and at one at least
+  task automatic uncorr_write_sweep(output int met [2]);
+    int outcome;
+    int last;
+    int ones;
+    int base;
+    section("ECC_UNCORR write and an uncorrectable word drained in one cycle");
+    for (int parity = 0; parity < 2; parity++) begin
+      met[parity] = NEVER;
+      last = 0;
+      ones = 0;
+      for (int offset = SWEEP_FROM; offset <= SWEEP_TO; offset += 2) begin
+        uncorr_write_point(parity, offset, outcome, base);
+        $display("ECC_UNCORR write at +%0d, store at +%0d: outcome %0d", offset, parity, outcome);
+        if (outcome < last) fail($sformatf("outcome %0d after %0d at offset %0d", outcome, last, offset));
+        if (outcome == 1) begin
+          ones++;
+          met[parity] = offset;
+        end
+        if (offset == SWEEP_FROM && outcome != 0) fail("sweep starts after the drain");
+        if (offset == SWEEP_TO && outcome != 2) fail("sweep ends before the drain");
+        last = outcome;
+      end
+      if (ones > 1) fail($sformatf("write pulse met the drain at %0d offsets, store at +%0d", ones, parity));
+    end
+    if (met[0] == NEVER && met[1] == NEVER) fail("write pulse never met the drain");
+  endtask
+
+  // A word drained around a CTRL write that sets FREEZE: counted when it
+  // drains before the counters see FREEZE at 1. The last uncounted offset
+  // is that of the ECC_UNCORR write that met the drain.
+  task automatic freeze_ecc_sweep(int met [2], bit uncorrectable);
+    bit [31:0] prior;
+    bit [31:0] after;
+    bit [31:0] corr0;
+    bit [31:0] corr1;
+    int        base;
+    int        last_frozen [2];
+    bit        counted;
+    bit [11:0] counter = uncorrectable ? R_ECC_UNCORR : R_ECC_CORR;
+    int        from    = uncorrectable ? SWEEP_FROM : SWEEP_FROM + SWEEP_LATE;
+    int        to      = uncorrectable ? SWEEP_TO : SWEEP_TO + SWEEP_LATE;
+    section($sformatf("FREEZE set around the drain of a %0s word",
+                      uncorrectable ? "uncorrectable" : "corrected"));
+    settle(base);
+    lone_store(base);
+    for (int parity = 0; parity < 2; parity++) begin
+      last_frozen[parity] = -NEVER;
+      counted = 1'b0;
+      for (int offset = from; offset <= to; offset += 2) begin
+        axi_write(R_ECC_UNCORR, 32'h0);
+        settle(base);
+        axi_read(counter, prior);
+        axi_read(R_ECC_CORR, corr0);
+        if (uncorrectable) begin
+          sb.markers_expected++;
+          sync_mark = sb.syncs;
+          axi_write(R_INJECT, {16'd0, 1'b1, 7'd60, 1'b1, 7'd45});
+        end else
+          axi_write(R_INJECT, {16'd0, 1'b1, 7'd50, 1'b1, 7'd4});
+        base = handshake_cycle(now() + 6);
+        lone_store(base + parity);
+        write_at(R_CTRL, {16'd0, ctrl_period, 6'd0, 1'b1, ctrl_enable}, base + offset);
+        if (uncorrectable) expect_sync();
+        wait_quiet();
+        axi_read(counter, after);
+        axi_read(R_ECC_CORR, corr1);
+        if (after == prior) begin
+          last_frozen[parity] = offset;
+          if (counted) fail($sformatf("FREEZE at +%0d stops a word that one set earlier did not", offset));
+          if (offset == to) fail("FREEZE sweep ends before the drain");
+        end else if (after != prior + (uncorrectable ? 1 : 2))
+          fail($sformatf("FREEZE at +%0d: %03h went from %0d to %0d", offset, counter, prior, after));
+        else begin
+          counted = 1'b1;
+          if (offset == from) fail("FREEZE sweep starts after the drain");
+        end
+        if (uncorrectable && corr1 != corr0) fail("uncorrectable word changed ECC_CORR");
+        // Loaded since the hold was clear, and held whatever FREEZE reads
+        sb.regs.drained(uncorrectable ? synd_double_high(45, 60) : synd_low(4) | synd_high(50), uncorrectable);
+        expect_reg(R_ECC_SYND, {17'd0, sb.regs.synd}, 32'h0000_7F7F, "word drained around FREEZE");
+        set_freeze(1'b0);
+      end
+    end
+    $display("FREEZE sweep: last uncounted at +%0d and +%0d", last_frozen[0], last_frozen[1]);
+
+    // The uncorrectable word drains as in the ECC_UNCORR sweep. The
+    // counters see FREEZE in the cycle of a counter write's pulse, so the
+    // write at the offset whose pulse met the drain is the last to stop it.
+    if (uncorrectable)
+      for (int parity = 0; parity < 2; parity++)
+        if (met[parity] != NEVER && last_frozen[parity] != met[parity])
+          fail($sformatf("store at +%0d: FREEZE written at +%0d is the last to stop the word drained in cycle +%0d, expected +%0d",
+                         parity, last_frozen[parity], met[parity] + 4, met[parity]));
+  endtask
+
+  task automatic metal_ecc();
+    int met [2];
+
+    // Releases: a nonzero value, no strobe at all, and other registers
+    section("writes that release the hold");
+    axi_write(R_ECC_UNCORR, 32'h0);
+    inject_double(20, 38, synd_double_low(20, 38));
+    axi_write(R_ECC_CORR, 32'h0);
+    axi_write(r_pkts(0), sb.pkts[0]);
+    inject_single(6, 0, 1'b0, 1, synd_low(6));
+    axi_write(R_ECC_UNCORR, 32'h0000_0055);
+    expect_reg(R_STATUS, 32'h0004_0000, 32'h0004_0000, "UNCORR after a nonzero write");
+    inject_single(7, 0, 1'b0, 1, synd_low(7));
+    inject_double(39, 71, synd_double_high(39, 71));
+    inject_single(8, 0, 1'b0, 1, synd_low(8));
+    axi_write(R_ECC_UNCORR, 32'hFFFF_FFFF, 4'b0000);
+    expect_reg(R_ECC_UNCORR, 32'h0000_0056, 32'hFFFF_FFFF, "kept by a write with no strobe");
+    inject_single(9, 0, 1'b0, 1, synd_low(9));
+    inject_double(3, 10, synd_double_low(3, 10));
+
+    // The hold does not depend on FREEZE
+    section("hold and FREEZE");
+    set_freeze(1'b1);
+    axi_write(R_ECC_CORR, 32'h0);
+    axi_write(R_ECC_UNCORR, 32'h0000_0010);
+    inject_double(45, 60, synd_double_high(45, 60));
+    inject_single(40, 0, 1'b0, 1, synd_high(40));
+    check_ecc(32'h0, 32'h0000_0010, "frozen with the hold set");
+    axi_write(R_ECC_UNCORR, 32'h0000_0020);
+    inject_single(41, 0, 1'b0, 1, synd_high(41));
+    check_ecc(32'h0, 32'h0000_0020, "frozen after a release");
+    set_freeze(1'b0);
+
+    uncorr_write_sweep(met);
+    freeze_ecc_sweep(met, 1'b1);
+    freeze_ecc_sweep(met, 1'b0);
+    axi_write(R_ECC_UNCORR, 32'h0);
+
+    // One byte of INJECT at a time, the other keeping its cleared enable
+    section("INJECT written a byte at a time");
+    inject_single(9, 60, 1'b1, 1, synd_low(9), 4'b0001);
+    inject_single(20, 45, 1'b1, 1, synd_high(45), 4'b0010);
+
+    // Two corrected halves carry ECC_CORR past 2^32 - 1
+    section("ECC_CORR saturating on a word with two corrected halves");
+    axi_write(R_ECC_CORR, 32'hFFFF_FFFE);
+    inject_single(4, 50, 1'b1, 2, synd_low(4) | synd_high(50));
+    axi_write(R_ECC_CORR, 32'h0);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Resets alone with FREEZE and the hold set
+  // --------------------------------------------------------------------------
+
+  task automatic check_zero_counters(string when);
+    expect_reg(R_ECC_CORR, 32'h0, 32'hFFFF_FFFF, when);
+    expect_reg(R_ECC_UNCORR, 32'h0, 32'hFFFF_FFFF, when);
+    for (int k = 0; k < 4; k++) begin
+      expect_reg(r_pkts(k), 32'h0, 32'hFFFF_FFFF, when);
+      expect_reg(r_stalls(k), 32'h0, 32'hFFFF_FFFF, when);
+      expect_reg(r_rsvd(k), 32'h0, 32'hFFFF_FFFF, when);
+    end
+  endtask
+
+  // A counter write offered in the last cycles of rst_n, which waits for the
+  // end of the reset and acts, or one whose handshake completes in the first
+  // cycle after it
+  task automatic write_at_reset_end(bit first_after);
+    bit [31:0] value = first_after ? 32'h0000_0A01 : 32'h0000_0A02;
+    int        h;
+    wait_quiet();
+    cycles(4);
+    sync_mark  = sb.syncs;
+    rst_n_next = 1'b0;
+    cycles(6);
+    h = handshake_cycle(now() + 6);
+    fork
+      if (first_after) begin
+        write_at(R_ECC_CORR, value, h);
+      end else begin
+        while (now() < h - 3) cycles(1);
+        axi_plain = 1'b1;
+        axi_write(R_ECC_CORR, value);
+        axi_plain = 1'b0;
+      end
+      begin
+        // Released by edge m = h + 3, or m = h - 2 with the handshake in m + 2
+        while (now() < h + (first_after ? -4 : 1)) cycles(1);
+        rst_n_next = 1'b1;
+      end
+    join
+    cycles(2);
+    expect_sync();
+    if (first_after ? (rst_m + 2 != h) : (rst_m != h + 3)) fail("rst_n released at the wrong edge");
+    if (!first_after && axi_hs_cycle < rst_m + 2)
+      fail($sformatf("counter write taken in cycle %0d, before the end of rst_n at edge %0d", axi_hs_cycle, rst_m));
+    expect_reg(R_ECC_CORR, value, 32'hFFFF_FFFF,
+               first_after ? "written in the first cycle after rst_n" : "offered in the last cycles of rst_n");
+    axi_write(R_ECC_CORR, 32'h0);
+  endtask
+
+  task automatic metal_resets();
+    bit [31:0] uncorr;
+
+    // rst_n alone: counters, ECC_SYND and the hold cleared, FREEZE kept
+    section("rst_n alone in mid-traffic with FREEZE and the hold set");
+    axi_write(R_ECC_UNCORR, 32'h0);
+    inject_double(3, 10, synd_double_low(3, 10));
+    set_freeze(1'b1);
+    axi_write(R_ECC_CORR, 32'h0000_0055);
+    axi_write(r_stalls(1), 32'h0000_0077);
+    fork
+      traffic(300, 60);
+      begin
+        cycles(100);
+        pulse_clk_reset(4);
+      end
+    join
+    expect_sync();
+    wait_quiet();
+    expect_reg(R_CTRL, ctrl_value(), 32'hFFFF_FFFF, "FREEZE kept through rst_n");
+    if (!ctrl_freeze) fail("FREEZE not set before rst_n");
+    check_zero_counters("frozen after rst_n");
+    expect_reg(R_ECC_SYND, 32'h0, 32'h0000_7F7F, "after rst_n");
+    inject_single(12, 0, 1'b0, 1, synd_low(12));
+    traffic(200, 60);
+    wait_quiet();
+    check_zero_counters("frozen through traffic after rst_n");
+
+    // Accesses at the end of rst_n, frozen so that no event counts
+    section("counter writes at the end of rst_n");
+    write_at_reset_end(1'b0);
+    write_at_reset_end(1'b1);
+
+    // CTRL is written while rst_n is in effect, and FREEZE takes it
+    section("FREEZE written while rst_n is in effect");
+    sync_mark  = sb.syncs;
+    rst_n_next = 1'b0;
+    cycles(6);
+    set_freeze(1'b0);
+    if (!clk_in_reset(axi_hs_cycle + 3)) fail("CTRL write not taken while rst_n is in effect");
+    cycles(4);
+    rst_n_next = 1'b1;
+    cycles(2);
+    expect_sync();
+    expect_reg(R_CTRL, ctrl_value(), 32'hFFFF_FFFF, "FREEZE written during rst_n");
+    traffic(200, 60);
+    wait_quiet();
+    check_counters("counting after rst_n");
+
+    // axi_rst_n alone with every core stalled: the counters see FREEZE at
+    // 0 from one clk cycle after CTRL clears, and a CTRL write in the first
+    // cycle after the reset sets FREEZE again. Counters and the hold stay.
+    section("axi_rst_n alone with FREEZE and the hold set, every core stalled");
+    inject_double(45, 60, synd_double_high(45, 60));
+    axi_read(R_ECC_UNCORR, uncorr);
+    set_freeze(1'b1);
+    stall_all();
+    check_stalls("frozen before axi_rst_n");
+    exact_fall = 1'b1;
+    fork
+      pulse_axi_reset(8);
+      begin
+        wait (axi_rst_n_next == 1'b0);
+        cycles(3);
+        axi_offer_in_reset    = 1'b1;
+        axi_hold_across_reset = 1'b1;
+        axi_plain             = 1'b1;
+        ctrl_freeze           = 1'b1;
+        set_enable(1'b1);
+        axi_offer_in_reset    = 1'b0;
+        axi_hold_across_reset = 1'b0;
+        axi_plain             = 1'b0;
+      end
+    join
+    exact_fall = 1'b0;
+    if (axi_hs_acyc != axi_rst_m + 1) fail("CTRL write held across axi_rst_n not taken in the first cycle");
+    expect_reg(R_CTRL, 32'h0000_0003, 32'hFFFF_FFFF, "FREEZE written in the first cycle after axi_rst_n");
+    check_stalls("frozen again after axi_rst_n");
+    end_stall();
+    check_counters("after axi_rst_n");
+    check_ecc(32'h0, uncorr, "after axi_rst_n");
+    inject_single(13, 0, 1'b0, 1, synd_low(13));
+    set_freeze(1'b0);
+    axi_write(R_ECC_UNCORR, 32'h0);
+    inject_single(14, 0, 1'b0, 1, synd_low(14));
+  endtask
+
+  // ==========================================================================
   // Replay of the directed trace cases
   // ==========================================================================
 
@@ -3150,7 +3803,7 @@
     return line.substr(0, 1) == "//";
   endfunction
 
-  task automatic replay_case(string name);
+  task automatic replay_case(string name, string folder = "tests/cases/");
     int        fd;
     string     line;
     int        n;
@@ -3173,11 +3826,23 @@
     bit        has_period = 1'b0;
     bit [7:0]  period = '0;
 
+    // Register writes at planned cycles and values expected at the end
+    int        reg_at [$];
+    bit [11:0] reg_addr [$];
+    bit [31:0] reg_data [$];
+    bit [3:0]  reg_strb [$];
+    bit [11:0] expect_addr [$];
+    bit [31:0] expect_value [$];
+    int        at;
+    bit [11:0] a;
+    bit [31:0] v;
+    bit [3:0]  strb;
+
     section($sformatf("case %s", name));
 
-    fd = $fopen({CASE_ROOT, "tests/cases/", name, ".pkts"}, "r");
+    fd = $fopen({CASE_ROOT, folder, name, ".pkts"}, "r");
     if (fd == 0) begin
-      fail($sformatf("cannot read tests/cases/%s.pkts", name));
+      fail($sformatf("cannot read %s%s.pkts", folder, name));
       return;
     end
     sb.case_pkts.delete();
@@ -3191,9 +3856,9 @@
     $fclose(fd);
 
     // A period line sets N, which is written together with ENABLE
-    fd = $fopen({CASE_ROOT, "tests/cases/", name, ".ops"}, "r");
+    fd = $fopen({CASE_ROOT, folder, name, ".ops"}, "r");
     if (fd == 0) begin
-      fail($sformatf("cannot read tests/cases/%s.ops", name));
+      fail($sformatf("cannot read %s%s.ops", folder, name));
       return;
     end
     while (!$feof(fd)) begin
@@ -3205,6 +3870,29 @@
         has_period = 1'b1;
         continue;
       end
+      if (line.substr(0, 5) == "freeze") begin
+        if ($sscanf(line, "freeze %h %h", at, v) != 2) fail($sformatf("%s.ops: unreadable line %s", name, line));
+        reg_at.push_back(at - 4);
+        reg_addr.push_back(R_CTRL);
+        reg_data.push_back({30'd0, v[0], 1'b1});
+        reg_strb.push_back(4'b0001);
+        continue;
+      end
+      if (line.substr(0, 4) == "write") begin
+        if ($sscanf(line, "write %h %h %h %h", at, a, v, strb) != 4)
+          fail($sformatf("%s.ops: unreadable line %s", name, line));
+        reg_at.push_back(at - 4);
+        reg_addr.push_back(a);
+        reg_data.push_back(v);
+        reg_strb.push_back(strb);
+        continue;
+      end
+      if (line.substr(0, 5) == "expect") begin
+        if ($sscanf(line, "expect %h %h", a, v) != 2) fail($sformatf("%s.ops: unreadable line %s", name, line));
+        expect_addr.push_back(a);
+        expect_value.push_back(v);
+        continue;
+      end
       n = $sscanf(line, "%h %h %h %h %h %h %h", core, offer_cycle, kind, addr, data, be, ts);
       if (n != 7) begin
         fail($sformatf("%s.ops: unreadable line %s", name, line));
@@ -3217,6 +3905,7 @@
 
     start_up(1'b1, period);
     cycle0 = now() + 1;
+    if (reg_at.size() > 0) cycle0 = handshake_cycle(cycle0);
     sb.seen_emitted.delete();
     sb.seen_resync.delete();
     foreach (case_ops[i]) begin
@@ -3231,9 +3920,15 @@
     sb.case_syncs  = 1;
     clear_phase_log();
     phase_log = 1'b1;
+    fork
+      foreach (reg_at[i]) write_at(reg_addr[i], reg_data[i], cycle0 + reg_at[i], reg_strb[i]);
+      wait_quiet();
+    join
     wait_quiet();
     phase_log = 1'b0;
     sb.case_active = 1'b0;
+    foreach (expect_addr[i])
+      expect_reg(expect_addr[i], expect_value[i], 32'hFFFF_FFFF, $sformatf("case %s", name));
 
     // Accepted as the case intends: from the offer cycle, or the cycle after
     // the previous acceptance, and later only behind emitting operations'
@@ -3260,7 +3955,8 @@
         prev = phase_acc[k][i];
       end
     end
-    if (late > 0 && has_period) fail($sformatf("case %s: %0d operations accepted late", name, late));
+    if (late > 0 && (has_period || reg_at.size() > 0))
+      fail($sformatf("case %s: %0d operations accepted late", name, late));
     else if (late > 0) note($sformatf("case %s: %0d operations accepted later than the case intends", name, late));
     if (sb.case_pkts.size() != 0)
       fail($sformatf("case %s: %0d expected packets never came, first %s", name,
@@ -3285,6 +3981,23 @@
     end
     $fclose(fd);
     if (count == 0) fail("no trace case was replayed");
+
+    // Cases of CTRL.FREEZE
+    fd = $fopen({CASE_ROOT, "tests/cases/metal/cases.txt"}, "r");
+    if (fd == 0) begin
+      fail("cannot read tests/cases/metal/cases.txt");
+      return;
+    end
+    count = 0;
+    while (!$feof(fd)) begin
+      name = "";
+      if ($fscanf(fd, "%s", name) != 1) break;
+      if (name.len() == 0) continue;
+      replay_case(name, "tests/cases/metal/");
+      count++;
+    end
+    $fclose(fd);
+    if (count == 0) fail("no case of CTRL.FREEZE was replayed");
   endtask
 
   // ==========================================================================
@@ -3301,7 +4014,15 @@
         2: begin fnl_mode = 1; end
         default: begin fnl_mode = 2; fnl_pct = 90; end
       endcase
-      traffic(250 + rnd_below(250), 20 + rnd_below(80), 1 + rnd_below(4), 1 + rnd_below(4));
+      fork
+        traffic(250 + rnd_below(250), 20 + rnd_below(80), 1 + rnd_below(4), 1 + rnd_below(4));
+        if (chance(50)) begin
+          cycles(rnd_below(120));
+          set_freeze(1'b1);
+          cycles(rnd_below(120));
+          set_freeze(1'b0);
+        end
+      join
       if (fnl_mode == 1) fnl_mode = 0;
       if (toggles && chance(40)) begin
         fork
@@ -3379,6 +4100,8 @@
     // Counters and status against the bench's own counts
     for (int k = 0; k < 4; k++) offers[k].delete();
     check_counters("at the end");
+    expect_reg(R_ECC_SYND, {17'd0, sb.regs.synd}, 32'h0000_7F7F, "at the end");
+    expect_reg(R_CTRL, ctrl_value(), 32'hFFFF_FFFF, "at the end");
     axi_read(R_STATUS, status);
     if (status[11:0] !== 12'd0 || status[16] !== ctrl_enable || status[17] !== 1'b0)
       fail($sformatf("STATUS %08h at the end, expected LEVEL 0, ENABLED %0d, HOLDOFF 0", status, ctrl_enable));
