--- a/tb/dte_tb.sv
+++ b/tb/dte_tb.sv
@@ -327,6 +327,10 @@
   bit        axi_r_next  = 1'b0;
   bit        axi_hold_across_reset = 1'b0;
   bit        axi_offer_in_reset    = 1'b0;
+  bit        axi_hold_response     = 1'b0;
+  int        axi_lead              = 0;
+  int        aw_hs_cycle;
+  int        w_hs_cycle;
 
   // Resynchronization period and exact enable bounds
   bit [7:0]  ctrl_period  = '0;
@@ -360,8 +364,14 @@
   function automatic void step_axi();
     bit in_rst = axi_in_reset(acyc);
 
-    // Nothing is judged before the first reset has acted, which is at the end
-    // of its first cycle
+    // The response valids are judged from the first cycle of every
+    // axi_rst_n, power-up included
+    if (in_rst && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
+      fail($sformatf("AXI response valid (bvalid %b, rvalid %b) in axi_rst_n cycle %0d (first reset edge %0d)",
+                     s_axi_bvalid, s_axi_rvalid, acyc, axi_rst_k));
+
+    // Nothing else is judged before the first reset has acted, which is at
+    // the end of its first cycle
     if (!axi_acted) begin
       if (in_rst && acyc > axi_rst_k + 1) axi_acted = 1'b1;
       else return;
@@ -371,7 +381,6 @@
       if (s_axi_awready || s_axi_wready || s_axi_arready)
         fail($sformatf("AXI ready high in axi_rst_n cycle %0d (reset edges %0d..%0d)",
                        acyc, axi_rst_k, axi_rst_m));
-      if (s_axi_bvalid || s_axi_rvalid) fail("AXI response valid while axi_rst_n is in effect");
       // Pending responses are lost, and transfers restart afterwards
       case (axi_state)
         1: begin aw_done = 1'b0; w_done = 1'b0; end
@@ -427,6 +436,8 @@
           // Either channel may lead by a cycle or two
           aw_wait = (axi_plain || chance(70)) ? 0 : rnd_below(3);
           w_wait  = (axi_plain || chance(70)) ? 0 : rnd_below(3);
+          if (axi_lead > 0) w_wait = axi_lead;
+          if (axi_lead < 0) aw_wait = -axi_lead;
           axi_aw_next = (aw_wait == 0);
           axi_w_next  = (w_wait == 0);
         end else begin
@@ -435,8 +446,14 @@
         end
       end
       1: begin
-        if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
-        if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
+        if (s_axi_awvalid && s_axi_awready) begin
+          aw_done     = 1'b1;
+          aw_hs_cycle = cyc;
+        end
+        if (s_axi_wvalid && s_axi_wready) begin
+          w_done     = 1'b1;
+          w_hs_cycle = cyc;
+        end
         if (aw_wait > 0) aw_wait--;
         if (w_wait > 0) w_wait--;
         axi_aw_next = !aw_done && aw_wait == 0;
@@ -469,7 +486,7 @@
           if (rise_on_write) sb.rise(cyc);
           rise_on_write = 1'b0;
           axi_state    = 2;
-          axi_b_next   = axi_plain || chance(70);
+          axi_b_next   = !axi_hold_response && (axi_plain || chance(70));
         end
       end
       2: if (s_axi_bvalid && s_axi_bready) begin
@@ -477,13 +494,13 @@
         axi_b_next = 1'b0;
         axi_state  = 0;
         axi_done   = 1'b1;
-      end else axi_b_next = axi_plain || chance(70);
+      end else axi_b_next = !axi_hold_response && (axi_plain || chance(70));
       3: begin
         axi_ar_next = 1'b1;
         if (s_axi_arvalid && s_axi_arready) begin
           axi_hs_cycle = cyc;
           axi_ar_next  = 1'b0;
-          axi_r_next   = axi_plain || chance(70);
+          axi_r_next   = !axi_hold_response && (axi_plain || chance(70));
           axi_state    = 4;
         end
       end
@@ -493,7 +510,7 @@
         axi_r_next = 1'b0;
         axi_state  = 0;
         axi_done   = 1'b1;
-      end else axi_r_next = axi_plain || chance(70);
+      end else axi_r_next = !axi_hold_response && (axi_plain || chance(70));
       default: ;
     endcase
 
@@ -1263,6 +1280,9 @@
 
     resync_resets();
     metal_resets();
+    clk_reset_writes();
+    axi_reset_responses();
+    clk_reset_events();
   endtask
 
   // ==========================================================================
@@ -3245,15 +3265,19 @@
   endfunction
 
   // A write whose handshake completes in cycle h, issued from an idle
-  // master three cycles ahead
-  task automatic write_at(bit [11:0] addr, bit [31:0] data, int h, bit [3:0] strb = 4'hF);
-    while (now() < h - 3) cycles(1);
-    if (now() != h - 3 || axi_clk !== 1'b1 || axi_state != 0 || axi_req) begin
+  // master three cycles ahead. A positive lead lets AW lead W by that many
+  // axi_clk cycles, a negative one lets W lead, and h is then the later one.
+  task automatic write_at(bit [11:0] addr, bit [31:0] data, int h, bit [3:0] strb = 4'hF, int lead = 0);
+    int ahead = 3 + 2 * (lead < 0 ? -lead : lead);
+    while (now() < h - ahead) cycles(1);
+    if (now() != h - ahead || axi_clk !== 1'b1 || axi_state != 0 || axi_req) begin
       fail($sformatf("write of %03h planned for cycle %0d cannot start in time", addr, h));
       return;
     end
     axi_plain = 1'b1;
+    axi_lead  = lead;
     axi_write(addr, data, strb);
+    axi_lead  = 0;
     axi_plain = 1'b0;
     if (axi_hs_cycle != h)
       fail($sformatf("write of %03h planned for cycle %0d completed in %0d", addr, h, axi_hs_cycle));
@@ -3770,6 +3794,321 @@
   endtask
 
   // ==========================================================================
+  // Register port across resets (release 1.4)
+  // ==========================================================================
+
+  // A read whose address handshake completes in cycle h, issued from an idle
+  // master three cycles ahead
+  task automatic read_at(bit [11:0] addr, int h, output bit [31:0] data);
+    while (now() < h - 3) cycles(1);
+    if (now() != h - 3 || axi_clk !== 1'b1 || axi_state != 0 || axi_req) begin
+      fail($sformatf("read of %03h planned for cycle %0d cannot start in time", addr, h));
+      return;
+    end
+    axi_plain = 1'b1;
+    axi_read(addr, data);
+    axi_plain = 1'b0;
+    if (axi_hs_cycle != h)
+      fail($sformatf("read of %03h planned for cycle %0d completed in %0d", addr, h, axi_hs_cycle));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // axi_rst_n and the response valids
+  // --------------------------------------------------------------------------
+
+  // axi_rst_n first sampled low at the axi_clk edge that completes a read's
+  // address handshake or a write's later handshake. With held set the
+  // response ready stays low, so a response made at that edge would still
+  // be pending in the first cycle of the reset.
+  task automatic axi_reset_at_handshake(bit write, bit held, int lead, bit [31:0] value);
+    bit [31:0] d;
+    int        h;
+
+    wait_quiet();
+    if (!write) axi_write(R_ECC_CORR, value);
+    cycles(4);
+    h = handshake_cycle(now() + 8);
+    axi_hold_response = held;
+    fork
+      if (write) write_at(R_ECC_CORR, value, h, 4'hF, lead);
+      else read_at(R_ECC_CORR, h, d);
+      begin
+        while (now() < h - 1) cycles(1);
+        pulse_axi_reset(8);
+      end
+    join
+    axi_hold_response = 1'b0;
+
+    if (axi_rst_edge != h + 1)
+      fail($sformatf("axi_rst_n planned for the edge ending cycle %0d first sampled at edge %0d",
+                     h, axi_rst_edge));
+    expect_reg(R_ECC_CORR, value, 32'hFFFF_FFFF,
+               write ? "written at the first edge of axi_rst_n" : "read again after axi_rst_n");
+  endtask
+
+  // axi_rst_n first sampled low two axi_clk cycles after a response became
+  // pending, its ready held low
+  task automatic axi_reset_on_response(bit write, bit [31:0] value);
+    bit [31:0] d;
+    bit        pending = 1'b0;
+    int        h;
+
+    wait_quiet();
+    if (!write) axi_write(R_ECC_CORR, value);
+    cycles(4);
+    h = handshake_cycle(now() + 8);
+    axi_hold_response = 1'b1;
+    fork
+      if (write) write_at(R_ECC_CORR, value, h);
+      else read_at(R_ECC_CORR, h, d);
+      begin
+        while (now() < h + 4) cycles(1);
+        pending = write ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1;
+        cycles(1);
+        pulse_axi_reset(8);
+      end
+    join
+    axi_hold_response = 1'b0;
+
+    if (!pending || axi_rst_edge != h + 7)
+      fail($sformatf("%0s response not pending ahead of axi_rst_n (handshake in %0d, first edge %0d)",
+                     write ? "write" : "read", h, axi_rst_edge));
+    expect_reg(R_ECC_CORR, value, 32'hFFFF_FFFF,
+               write ? "written before axi_rst_n" : "read again after axi_rst_n");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // rst_n and register writes
+  // --------------------------------------------------------------------------
+
+  // A clk register write offered so that it would complete in cycle k + lag
+  // of a long rst_n waits with its readies low and acts after the reset
+  task automatic write_in_clk_reset(bit [11:0] addr, bit [31:0] value, int lag);
+    int edge_k;
+    int h;
+
+    wait_quiet();
+    cycles(4);
+    sync_mark = sb.syncs;
+    h      = handshake_cycle(now() + 6 + lag);
+    edge_k = h - lag;
+    fork
+      begin
+        while (now() < h - 3) cycles(1);
+        axi_plain = 1'b1;
+        axi_write(addr, value);
+        axi_plain = 1'b0;
+      end
+      begin
+        while (now() < edge_k - 2) cycles(1);
+        rst_n_next = 1'b0;
+        cycles(40);
+        rst_n_next = 1'b1;
+      end
+    join
+    cycles(2);
+    expect_sync();
+
+    if (rst_k != edge_k)
+      fail($sformatf("rst_n planned from edge %0d first sampled low at edge %0d", edge_k, rst_k));
+    if (aw_hs_cycle < rst_m + 2 || w_hs_cycle < rst_m + 2)
+      fail($sformatf("write of %03h taken in cycle %0d (AW) and %0d (W), rst_n from edge %0d to %0d",
+                     addr, aw_hs_cycle, w_hs_cycle, rst_k, rst_m));
+    expect_reg(addr, value, 32'hFFFF_FFFF, "offered while rst_n was in effect");
+  endtask
+
+  // A clk register write whose later handshake completes in cycle h, with
+  // rst_n first sampled low at edge h + offset and high again length edges
+  // later. Its pulse in cycle h + 4 acts unless it falls in the reset.
+  task automatic write_before_clk_reset(bit [11:0] addr, bit [31:0] value, int offset, int length,
+                                        int lead = 0);
+    int edge_k;
+    int edge_m;
+    int h;
+    bit acts;
+
+    wait_quiet();
+    cycles(4);
+    sync_mark = sb.syncs;
+    h      = handshake_cycle(now() + 10);
+    edge_k = h + offset;
+    edge_m = edge_k + length;
+    fork
+      write_at(addr, value, h, 4'hF, lead);
+      begin
+        // A level set after the sample of cycle c is first sampled at edge c + 2
+        while (now() < edge_k - 2) cycles(1);
+        rst_n_next = 1'b0;
+        while (now() < edge_m - 2) cycles(1);
+        rst_n_next = 1'b1;
+      end
+    join
+    cycles(2);
+    expect_sync();
+
+    if (rst_k != edge_k || rst_m != edge_m || axi_hs_cycle != h || aw_hs_cycle > rst_k + 1 ||
+        w_hs_cycle > rst_k + 1)
+      fail($sformatf("write of %03h in cycles %0d (AW) and %0d (W), rst_n from edge %0d to %0d, planned %0d, %0d to %0d",
+                     addr, aw_hs_cycle, w_hs_cycle, rst_k, rst_m, h, edge_k, edge_m));
+    acts = !clk_in_reset(h + 4);
+    expect_reg(addr, acts ? value : 32'h0, 32'hFFFF_FFFF,
+               $sformatf("with its pulse in cycle %0d and rst_n from edge %0d to %0d", h + 4, rst_k, rst_m));
+  endtask
+
+  // CTRL written and read back while rst_n is in effect
+  task automatic ctrl_write_in_clk_reset();
+    bit [31:0] value;
+    bit [31:0] kept;
+    int        written;
+    int        read;
+
+    value = {16'd0, 8'd42, 6'd0, 1'b1, ctrl_enable};
+    kept  = ctrl_value();
+
+    wait_quiet();
+    cycles(4);
+    sync_mark  = sb.syncs;
+    rst_n_next = 1'b0;
+    cycles(6);
+    axi_plain = 1'b1;
+    axi_write(R_CTRL, value);
+    written = axi_hs_cycle;
+    expect_reg(R_CTRL, value, 32'hFFFF_FFFF, "written while rst_n is in effect");
+    read = now();
+    axi_plain = 1'b0;
+    cycles(6);
+    rst_n_next = 1'b1;
+    cycles(2);
+    expect_sync();
+
+    if (!clk_in_reset(written) || !clk_in_reset(read))
+      fail($sformatf("CTRL write taken in cycle %0d and read back by %0d, rst_n from edge %0d to %0d",
+                     written, read, rst_k, rst_m));
+    expect_reg(R_CTRL, value, 32'hFFFF_FFFF, "written while rst_n was in effect");
+    axi_write(R_CTRL, kept);
+  endtask
+
+  task automatic clk_reset_writes();
+    bit [11:0] regs [2];
+
+    regs[0] = R_ECC_CORR;
+    regs[1] = r_rsvd(1);
+
+    // Ten cycles in, and due in the first two cycles of the reset
+    section("clk register writes offered while rst_n is in effect");
+    foreach (regs[r]) begin
+      write_in_clk_reset(regs[r], 32'h0000_E100 + 32'(16 * r), 12);
+      write_in_clk_reset(regs[r], 32'h0000_E101 + 32'(16 * r), 2);
+      write_in_clk_reset(regs[r], 32'h0000_E102 + 32'(16 * r), 3);
+    end
+
+    // Pulse in cycle m + 2, then pulse inside a long reset
+    section("clk register writes in flight at the start of rst_n");
+    foreach (regs[r]) begin
+      for (int offset = -1; offset <= 1; offset++)
+        write_before_clk_reset(regs[r], 32'h0000_E200 + 32'(16 * r + offset + 1), offset, 2 - offset);
+      write_before_clk_reset(regs[r], 32'h0000_E208 + 32'(16 * r), -1, 3, 1);
+      for (int offset = -1; offset <= 2; offset++)
+        write_before_clk_reset(regs[r], 32'h0000_E300 + 32'(16 * r + offset + 1), offset, 30);
+    end
+
+    section("CTRL written while rst_n is in effect");
+    ctrl_write_in_clk_reset();
+    axi_write(R_ECC_CORR, 32'h0);
+    axi_write(r_rsvd(1), 32'h0);
+  endtask
+
+  task automatic axi_reset_responses();
+    section("response valids at the first edge of axi_rst_n");
+    for (int held = 0; held < 2; held++) begin
+      axi_reset_at_handshake(1'b0, bit'(held), 0, 32'h0000_E400 + 32'(held));
+      for (int lead = -1; lead <= 1; lead++)
+        axi_reset_at_handshake(1'b1, bit'(held), lead, 32'h0000_E410 + 32'(4 * held + lead + 1));
+    end
+
+    section("response valids with a response pending at axi_rst_n");
+    axi_reset_on_response(1'b0, 32'h0000_E500);
+    axi_reset_on_response(1'b1, 32'h0000_E501);
+    axi_write(R_ECC_CORR, 32'h0);
+    set_enable(1'b1);
+    expect_sync();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // rst_n and the port events
+  // --------------------------------------------------------------------------
+
+  // A stall on each core set in stalled and a reserved handshake on
+  // every other core, in cycle k + 1, the last cycle before rst_n holds the
+  // clk domain in reset. Both reach their counters in k + 2 and are lost.
+  // Edge m is length edges after k and rises with axi_clk when rising is set.
+  task automatic events_before_clk_reset(int length, bit rising, bit [3:0] stalled);
+    int       edge_k;
+    int       edge_m;
+    bit [3:0] valid_seen;
+    bit [3:0] ready_seen;
+
+    wait_quiet();
+    cycles(4);
+    sync_mark = sb.syncs;
+    edge_k = now() + 12;
+    if ((axi_clk ^ 1'((edge_k + length - now()) & 1)) != rising) edge_k++;
+    edge_m = edge_k + length;
+
+    // A store taken in k - 4 holds ready low in k + 1. The stalled reserved
+    // operation stays offered through the reset.
+    for (int k = 0; k < 4; k++) begin
+      if (stalled[k]) st(k, make_addr(28'h0_C600 + 28'(k), 8 + k, k), rnd64(), edge_k - 4);
+      offer(mk(k, 2'd2 + 2'(k & 1), make_addr(28'h0_C700, k, 1), rnd64()), edge_k + 1);
+      offer(mk(k, 2'd3 - 2'(k & 1), make_addr(28'h0_C700, k, 2), rnd64()), edge_m + 2);
+    end
+
+    while (now() <= edge_m + 2) begin
+      if (now() == edge_k - 2) rst_n_next = 1'b0;
+      if (now() == edge_m - 2) rst_n_next = 1'b1;
+      if (now() == edge_k + 1) begin
+        valid_seen = ret_valid;
+        ready_seen = ret_ready;
+      end
+      cycles(1);
+    end
+
+    if (rst_k != edge_k || rst_m != edge_m)
+      fail($sformatf("rst_n planned from edge %0d to %0d, sampled low from %0d to %0d",
+                     edge_k, edge_m, rst_k, rst_m));
+    for (int k = 0; k < 4; k++)
+      if (valid_seen[k] !== 1'b1 || ready_seen[k] !== !stalled[k])
+        fail($sformatf("core %0d shows valid %b and ready %b in cycle %0d, planned as a %0s",
+                       k, valid_seen[k], ready_seen[k], edge_k + 1, stalled[k] ? "stall" : "handshake"));
+
+    // Counting again: a stall and a reserved handshake once tracing is back
+    expect_sync();
+    wait_accepted();
+    for (int k = 0; k < 4; k++) begin
+      st(k, make_addr(28'h0_C800 + 28'(k), 12 + k, k), rnd64(), now() + 2);
+      offer(mk(k, 2'd2, make_addr(28'h0_C800, k, 3), rnd64()), now() + 7);
+    end
+    wait_quiet();
+
+    for (int k = 0; k < 4; k++)
+      if (stall_count[k] == 0 || rsvd_count[k] < 2)
+        fail($sformatf("core %0d made %0d stall cycles and %0d reserved handshakes after rst_n",
+                       k, stall_count[k], rsvd_count[k]));
+    check_counters($sformatf("after rst_n from edge %0d to %0d (axi_clk %0s at m, stall mask %b)",
+                             rst_k, rst_m, rising ? "rising" : "falling", stalled));
+  endtask
+
+  task automatic clk_reset_events();
+    int lengths [4] = '{1, 2, 3, 9};
+
+    // Each core has a stall at one parity and a handshake at the other
+    section("reserved handshakes and stalls in the last cycle before rst_n");
+    foreach (lengths[i])
+      for (int rising = 0; rising < 2; rising++)
+        events_before_clk_reset(lengths[i], bit'(rising), ((i + rising) % 2 == 1) ? 4'b1010 : 4'b0101);
+  endtask
+
+  // ==========================================================================
   // Counter saturation and writes (DR-20)
   // ==========================================================================
 
