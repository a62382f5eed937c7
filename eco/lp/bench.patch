--- a/tb/dte_tb.sv
+++ b/tb/dte_tb.sv
@@ -137,6 +137,7 @@
   prng       rng = new(1);
 
   string   test_name  = "workload";
+  string   then_name  = "";
   int      seed       = 1;
   real     period_ns  = 1.111;
   real     high_ns    = 0.555;
@@ -3769,6 +3770,456 @@
   endtask
 
   // ==========================================================================
+  // Counter saturation and writes (DR-20)
+  // ==========================================================================
+
+  localparam int COUNTERS   = 14;
+  localparam int BOUNDARIES = 34;
+
+  // ECC_CORR and ECC_UNCORR, then CORE_PKTS, CORE_STALLS and CORE_RSVD by core
+  function automatic bit [11:0] counter_offset(int r);
+    return (r == 0) ? R_ECC_CORR : (r == 1) ? R_ECC_UNCORR :
+           (r < 6) ? r_pkts(r - 2) : (r < 10) ? r_stalls(r - 6) : r_rsvd(r - 10);
+  endfunction
+
+  // Every value with one bit clear, then 2^32 - 3 and 2^32 - 1. Bit 0
+  // gives 2^32 - 2, which saturates on its second event.
+  function automatic bit [31:0] boundary_value(int i);
+    return (i < 32) ? ~(32'd1 << i) : (i == 32) ? 32'hFFFF_FFFD : 32'hFFFF_FFFF;
+  endfunction
+
+  function automatic bit [31:0] saturating_add(bit [31:0] value, int n);
+    bit [32:0] sum = 33'(value) + 33'(n);
+    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
+  endfunction
+
+  // Every per-core counter preset to one value, then six stores and a
+  // reserved operation on each core. The fifth store meets the low ready
+  // behind the first, so each core stalls as well.
+  task automatic core_boundary(bit [31:0] value);
+    wait_quiet();
+    cycles(4);
+    for (int k = 0; k < 4; k++) begin
+      axi_write(r_pkts(k), value);
+      axi_write(r_stalls(k), value);
+      axi_write(r_rsvd(k), value);
+    end
+
+    for (int k = 0; k < 4; k++) begin
+      for (int i = 0; i < 6; i++) st(k, make_addr(28'h0_C400 + 28'(k), 24 + k, i), rnd64(), now() + 1);
+      offer(make_op(k, 2'(2 + k % 2), make_addr(28'h0_C500 + 28'(k), 28 + k, 0), rnd64(), 8'hFF, next_ts(k)),
+            now() + 1);
+    end
+    wait_quiet();
+
+    if (!sb.pkts_exact) fail("CORE_PKTS not exact in the boundary sweep");
+    check_counters($sformatf("from %08h", value));
+    if (value != 32'hFFFF_FFFF)
+      for (int k = 0; k < 4; k++)
+        if (sb.pkts[k] == value || stall_count[k] == value || rsvd_count[k] == value)
+          fail($sformatf("core %0d: a counter preset to %08h saw no event", k, value));
+  endtask
+
+  // ECC_CORR and ECC_UNCORR preset to one value, then a word with one
+  // corrected half, a word with both halves corrected and a word with one
+  // uncorrectable half. The preset of ECC_UNCORR releases the hold, so
+  // every word loads ECC_SYND. Only ECC_CORR can count two events in one
+  // cycle, so only its saturating sum is reached from 2^32 - 2.
+  task automatic ecc_boundary(bit [31:0] value);
+    wait_quiet();
+    cycles(4);
+    axi_write(R_ECC_CORR, value);
+    axi_write(R_ECC_UNCORR, value);
+
+    axi_write(R_INJECT, {16'd0, 8'h80 | 8'd5});
+    lone_store(now() + 1);
+    wait_quiet();
+    sb.regs.drained(synd_low(5), 1'b0);
+    expect_reg(R_ECC_CORR, saturating_add(value, 1), 32'hFFFF_FFFF, $sformatf("one half from %08h", value));
+
+    axi_write(R_ECC_CORR, value);
+    axi_write(R_INJECT, {16'd0, 1'b1, 7'd57, 1'b1, 7'd14});
+    lone_store(now() + 1);
+    wait_quiet();
+    sb.regs.drained(synd_low(14) | synd_high(57), 1'b0);
+    expect_reg(R_ECC_CORR, saturating_add(value, 2), 32'hFFFF_FFFF, $sformatf("both halves from %08h", value));
+    expect_reg(R_ECC_SYND, {17'd0, sb.regs.synd}, 32'h0000_7F7F, $sformatf("both halves from %08h", value));
+
+    sb.markers_expected++;
+    sync_mark = sb.syncs;
+    axi_write(R_INJECT, {16'd0, 1'b1, 7'd10, 1'b1, 7'd3});
+    lone_store(now() + 1);
+    expect_sync();
+    wait_quiet();
+    sb.regs.drained(synd_double_low(3, 10), 1'b1);
+
+    expect_reg(R_ECC_CORR, saturating_add(value, 2), 32'hFFFF_FFFF, $sformatf("from %08h", value));
+    expect_reg(R_ECC_UNCORR, saturating_add(value, 1), 32'hFFFF_FFFF, $sformatf("from %08h", value));
+    expect_reg(R_ECC_SYND, {17'd0, sb.regs.synd}, 32'h0000_7F7F, $sformatf("from %08h", value));
+  endtask
+
+  // Each byte strobe alone, then none, on a saturated counter. The data's
+  // unstrobed bytes differ from both the kept and the cleared bytes.
+  task automatic strobe_walk(int r);
+    bit [11:0] a     = counter_offset(r);
+    bit [31:0] value = 32'hFFFF_FFFF;
+    axi_write(a, value);
+    expect_reg(a, value, 32'hFFFF_FFFF, "saturated by a write");
+    for (int j = 0; j < 4; j++) begin
+      axi_write(a, 32'h5A5A_5A5A & ~(32'hFF << (8 * j)), 4'(1 << j));
+      value[8*j +: 8] = 8'h00;
+      expect_reg(a, value, 32'hFFFF_FFFF, $sformatf("byte %0d alone", j));
+    end
+    axi_write(a, 32'hA5A5_A5A5, 4'b0000);
+    expect_reg(a, value, 32'hFFFF_FFFF, "no strobe");
+  endtask
+
+  // Writes of the stall counters, each meeting a stall, from saturation: a
+  // partial write releases the count, a write with no strobe holds it for
+  // the pulse cycle, and a full one saturates it again.
+  task automatic stall_writes();
+    set_freeze(1'b1);
+    stall_all();
+    for (int k = 0; k < 4; k++) axi_write(r_stalls(k), 32'hFFFF_FFF0 + 32'(k));
+    set_freeze(1'b0);
+    cycles(24);
+    set_freeze(1'b1);
+    check_stalls("saturated with a stall in every cycle");
+    for (int k = 0; k < 4; k++)
+      if (stall_count[k] != 32'hFFFF_FFFF) fail($sformatf("CORE_STALLS[%0d] short of saturation", k));
+
+    set_freeze(1'b0);
+    for (int k = 0; k < 4; k++) axi_write(r_stalls(k), 32'h0000_0000, 4'(1 << k));
+    for (int k = 0; k < 4; k++) axi_write(r_stalls(k), 32'h1234_5678, 4'b0000);
+    set_freeze(1'b1);
+    check_stalls("released from saturation by a byte");
+
+    set_freeze(1'b0);
+    for (int k = 0; k < 4; k++) axi_write(r_stalls(k), 32'hFFFF_FFFF);
+    cycles(8);
+    set_freeze(1'b1);
+    check_stalls("saturated again by a write");
+    set_freeze(1'b0);
+    end_stall();
+    check_counters("after the stall writes");
+  endtask
+
+  // rst_n alone with every counter saturated and FREEZE at 1, so that the
+  // reset alone loads them
+  task automatic reset_from_saturation();
+    set_freeze(1'b1);
+    for (int r = 0; r < COUNTERS; r++) axi_write(counter_offset(r), 32'hFFFF_FFFF);
+    for (int r = 0; r < COUNTERS; r++) expect_reg(counter_offset(r), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "before rst_n");
+    pulse_clk_reset(4);
+    expect_sync();
+    wait_quiet();
+    check_zero_counters("saturated and frozen through rst_n");
+    set_freeze(1'b0);
+    traffic(200, 60);
+    wait_quiet();
+    check_counters("counting after rst_n");
+  endtask
+
+  task automatic test_counters();
+    start_up();
+
+    section("per-core counters from every value with one bit clear");
+    for (int i = 0; i < BOUNDARIES; i++) core_boundary(boundary_value(i));
+
+    section("ECC counters from every value with one bit clear");
+    for (int i = 0; i < BOUNDARIES; i++) ecc_boundary(boundary_value(i));
+
+    section("byte strobes on saturated counters, frozen");
+    wait_quiet();
+    set_freeze(1'b1);
+    for (int r = 0; r < COUNTERS; r++) strobe_walk(r);
+
+    section("stall counter writes meeting a stall, from saturation");
+    stall_writes();
+
+    section("rst_n alone with every counter saturated and frozen");
+    reset_from_saturation();
+  endtask
+
+  // ==========================================================================
+  // Gated clocks of release 1.3 (P-1, P-3, P-4, P-5)
+  // ==========================================================================
+
+  // --------------------------------------------------------------------------
+  // rst_n with the funnel stalled and words in the buffer
+  // --------------------------------------------------------------------------
+
+  // LEVEL once two reads 24 cycles apart agree, which leaves nothing
+  // upstream of the buffer and the packer's partial word flushed
+  task automatic settled_level(output int level);
+    bit [31:0] status;
+    int        last = -1;
+    axi_read(R_STATUS, status);
+    level = int'(status[11:0]);
+    while (level != last) begin
+      last = level;
+      cycles(24);
+      axi_read(R_STATUS, status);
+      level = int'(status[11:0]);
+    end
+  endtask
+
+  // Stores behind a stopped funnel, four at a time, until the buffer holds
+  // the given number of words
+  task automatic fill_stalled(int words, output int level);
+    int n = 0;
+    fnl_mode = 1;
+    level    = 0;
+    while (level < words) begin
+      for (int i = 0; i < 4; i++) begin
+        st(n % 4, make_addr(28'h0_7100 + 28'(n % 4), 8 + n % 4, (n / 4) % 8), rnd64(), now() + 1);
+        n++;
+      end
+      wait_accepted();
+      settled_level(level);
+    end
+  endtask
+
+  // The buffer's pointers and level see no macro access in this reset,
+  // since the funnel holds three words and nothing comes from the packer
+  task automatic stalled_reset(int length, int offset);
+    bit [31:0] status;
+    int        level;
+    int        t0;
+    fill_stalled(40, level);
+    cycles(offset);
+    if (fnl_valid !== 1'b1) fail("no word held at the stalled funnel ahead of the reset");
+    axi_read(R_STATUS, status);
+    if (int'(status[11:0]) != level)
+      fail($sformatf("LEVEL moved from %0d to %0d with the funnel stalled and nothing upstream", level,
+                     status[11:0]));
+    $display("rst_n of %0d edges with %0d words buffered behind the stalled funnel", length, level);
+    pulse_clk_reset(length);
+    while (now() <= rst_m + 1) cycles(1);
+
+    // Sync word alone at the stalled funnel
+    t0 = now();
+    while (fnl_valid !== 1'b1 && now() - t0 < 200) cycles(1);
+    if (fnl_valid !== 1'b1) fail($sformatf("rst_n of %0d edges: no word reached the stalled funnel", length));
+    else if (fnl_data !== 64'h8)
+      fail($sformatf("rst_n of %0d edges: funnel offers %016h first, expected the sync word", length, fnl_data));
+    cycles(20);
+    axi_read(R_STATUS, status);
+    if (status[11:0] !== 12'd0)
+      fail($sformatf("rst_n of %0d edges: LEVEL %0d after the reset, expected 0", length, status[11:0]));
+
+    // Release, sync word first
+    fnl_mode = 0;
+    t0 = now();
+    while (!(fnl_valid === 1'b1 && fnl_ready) && now() - t0 < 100) cycles(1);
+    if (fnl_data !== 64'h8)
+      fail($sformatf("rst_n of %0d edges: first word taken is %016h, expected the sync word", length, fnl_data));
+    expect_sync();
+    wait_quiet();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // New N across idle cycles of stage D
+  // --------------------------------------------------------------------------
+
+  // Hitting loads on every core bring the count to n_old - 1 with the last
+  // one accepted in cycle h + stop - 1, h being the handshake of the CTRL
+  // write, and resume in cycle h + resume. The write is taken at e = h + 3,
+  // so a load accepted in h + 2 is in D in e + 3.
+  task automatic period_idle(bit [7:0] n_old, bit [7:0] n_new, int stop, int resume);
+    int        accepted [$];
+    int        outcomes [$];
+    int        offered [4][$];
+    int        from [$];
+    bit [7:0]  value [$];
+    int        ahead = (n_old > 1) ? int'(n_old) - 1 : 3;
+    int        after = 2 * ((n_new > 0) ? int'(n_new) : 4) + 2;
+    int        base;
+    int        h;
+    int        e;
+    int        w;
+    op_t       op;
+    set_period(n_old);
+    settle(base);
+    for (int k = 0; k < 4; k++) restart_count(k, base);
+    h = handshake_cycle(base + 8 + ahead - stop);
+    for (int k = 0; k < 4; k++) begin
+      resync_loads[k].delete();
+      for (int i = 0; i < ahead + after; i++) begin
+        w  = (i + k) % 8;
+        op = mk(k, OP_LOAD, resync_addr(k, 0, w), resync_value[k][0][w]);
+        offered[k].push_back((i < ahead) ? h + stop - ahead + i : h + resume + i - ahead);
+        offer(op, offered[k][i]);
+        resync_loads[k].push_back(op);
+      end
+    end
+    write_at(R_CTRL, {16'd0, n_new, 6'd0, ctrl_freeze, 1'b1}, h);
+    e = h + 3;
+    check_planned("count restart");
+
+    from.push_back(e - 1);
+    value.push_back(n_new);
+    for (int k = 0; k < 4; k++) begin
+      accepted.delete();
+      foreach (resync_loads[k][i]) accepted.push_back(accepted_in(resync_loads[k][i]));
+      resync_expect(accepted, from, value, n_old, outcomes);
+      foreach (resync_loads[k][i]) begin
+        if (accepted[i] != offered[k][i])
+          fail($sformatf("N %0d to %0d: core %0d load offered in %0d accepted in %0d", n_old, n_new, k,
+                         offered[k][i], accepted[i]));
+        if (outcome_of(resync_loads[k][i]) != outcomes[i])
+          fail($sformatf("N %0d to %0d taken at edge %0d, D idle from %0d to %0d: core %0d load in D in %0d was %s, expected %s",
+                         n_old, n_new, e, h + stop + 4, h + resume + 3, k, accepted[i] + 4,
+                         outcome_text(outcome_of(resync_loads[k][i])), outcome_text(outcomes[i])));
+      end
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Resynchronized load beside a same-line store, FIFO ring in use
+  // --------------------------------------------------------------------------
+
+  // Core i completes its count at N = 3 on a line that core j stores to in
+  // the same cycle. A burst of core i's stores ahead of it wraps the FIFO
+  // ring and leaves packets queued, so the push of the pair and the pushes
+  // behind it are ring writes.
+  task automatic same_line_pair(int i, int j, int round, bit [7:0] be);
+    bit [27:0] tag   = 28'h0_7400 + 28'(16 * round + i);
+    int        set   = 2 + round;
+    bit [39:0] addr  = make_addr(tag, set, 1);
+    bit [63:0] value = rnd64();
+    int        base;
+
+    settle(base);
+    void'(plan(i, OP_LOAD, addr, value, base, OUT_PACKET));
+    check_planned("line of the pair");
+
+    base = now() + 1;
+    for (int n = 0; n < 40; n++) st(i, make_addr(28'h0_7480 + 28'(i), 40 + i, n % 8), rnd64(), base);
+    wait_accepted();
+
+    base = now() + 6;
+    void'(plan(i, OP_LOAD, addr, hit_data(value, be), base, OUT_NONE, be));
+    void'(plan(i, OP_LOAD, addr, hit_data(value, be), base + 1, OUT_NONE, be));
+    void'(plan(j, OP_STORE, make_addr(tag, set, 6), rnd64(), base + 2, OUT_PACKET));
+    void'(plan(i, OP_LOAD, addr, hit_data(value, be), base + 2, (j > i) ? OUT_RESYNC : OUT_PACKET, be));
+    for (int n = 0; n < 8; n++)
+      void'(plan(i, OP_STORE, make_addr(28'h0_7480 + 28'(i), 40 + i, n), rnd64(), base + 8 + 2 * n, OUT_PACKET));
+    check_planned($sformatf("load of core %0d and store of core %0d to one line, be %02h", i, j, be));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Order FIFO filled and its write index wrapped
+  // --------------------------------------------------------------------------
+
+  // Four partitions of 32 + 2 packets and the pending sync entry
+  localparam int ORDER_ENTRIES = 4 * (32 + 2) + 1;
+
+  // Stores of 64'h0 with small deltas make packets of 4 bytes, so the
+  // order FIFO takes close to a write a cycle while the packer is the limit
+  function automatic op_t short_store(int core, int n);
+    return mk(core, OP_STORE, make_addr(28'h0_7600 + 28'(core), 16 + (n / 8) % 4, n % 8), 64'h0);
+  endfunction
+
+  task automatic order_traffic(int span, int pct, ref op_t sent [$]);
+    op_t op;
+    for (int t = 0; t < span; t++) begin
+      for (int k = 0; k < 4; k++)
+        if (offers[k].size() < 2 && chance(pct)) begin
+          op = short_store(k, sent.size());
+          offer(op, now() + 1);
+          sent.push_back(op);
+        end
+      cycles(1);
+    end
+  endtask
+
+  task automatic order_wrap();
+    op_t       sent [$];
+    op_t       op;
+    bit [63:0] d;
+    int        push_cycles [int];
+    int        start;
+    int        blocked = 0;
+
+    // Longest packets, one core a cycle: every partition reaches its credit
+    // limit with one mask an entry
+    wait_quiet();
+    start = now();
+    for (int i = 0; i < 36; i++)
+      for (int k = 0; k < 4; k++) begin
+        d = rnd64() | 64'h0101_0101_0101_0101;
+        ts_next[k] += 32'h0100_0001;
+        op = make_op(k, OP_STORE, make_addr((i % 2) ? 28'hF00_0000 + 28'(k) : 28'h000_1000 + 28'(k),
+                                            i % 64, i % 8), d, 8'hFF, ts_next[k]);
+        offer(op, start + 2 + 4 * i + k);
+        sent.push_back(op);
+      end
+
+    // Short packets behind them, the funnel stopping and starting
+    ts_plain = 1'b1;
+    wait_accepted();
+    order_traffic(600, 80, sent);
+    fnl_mode = 2;
+    fnl_pct  = 50;
+    order_traffic(200, 80, sent);
+    fnl_mode = 1;
+    order_traffic(150, 80, sent);
+    fnl_mode = 0;
+    order_traffic(200, 60, sent);
+    wait_quiet(30000);
+    ts_plain = 1'b0;
+
+    // Every accepted store pushes six cycles later, one order write a cycle
+    foreach (sent[i]) begin
+      if (accepted_in(sent[i]) == NEVER) fail($sformatf("order FIFO: store never accepted: %s", op_text(sent[i])));
+      else push_cycles[accepted_in(sent[i])] = 1;
+    end
+    for (int c = start; c < now() && c < sb.ready_hist.size(); c++) if (sb.ready_hist[c] == 4'b0) blocked++;
+    $display("order FIFO: %0d stores in %0d writes, %0d cycles with every core held", sent.size(),
+             push_cycles.num(), blocked);
+    if (push_cycles.num() < 4 * ORDER_ENTRIES)
+      fail($sformatf("order FIFO: %0d writes, short of four passes of its %0d entries", push_cycles.num(),
+                     ORDER_ENTRIES));
+    if (blocked < 200) fail($sformatf("order FIFO: only %0d cycles with every core held by credit", blocked));
+  endtask
+
+  task automatic test_gating();
+    int idle_resume [4] = '{2, 1, 3, 6};
+
+    start_up();
+
+    section("lp_reset_stalled: rst_n of 1, 2 and 3 edges, funnel stalled, words buffered");
+    for (int length = 1; length <= 3; length++)
+      for (int offset = 0; offset < 2; offset++) stalled_reset(length, offset);
+
+    section("lp_resync_period_idle: new N with stage D idle in e+1 and e+2");
+    resync_fill(0);
+    sb.resync_ready = 1'b1;
+    for (int stop = 0; stop >= -2; stop -= 2)
+      foreach (idle_resume[r]) period_idle(8'd13, 8'd8, stop, idle_resume[r]);
+    period_idle(8'd8, 8'd13, 0, 2);
+    period_idle(8'd8, 8'd13, -1, 4);
+    period_idle(8'd5, 8'd0, 0, 2);
+    period_idle(8'd0, 8'd4, 0, 2);
+    period_idle(8'd13, 8'd13, 0, 2);
+    set_period(8'd0);
+
+    section("lp_resync_same_line: resynchronized load and a same-line store in one cycle");
+    set_period(8'd3);
+    same_line_pair(1, 2, 0, 8'hFF);
+    same_line_pair(2, 1, 1, 8'hFF);
+    same_line_pair(1, 2, 2, 8'h0F);
+    same_line_pair(2, 1, 3, 8'h0F);
+    same_line_pair(1, 2, 4, 8'h00);
+    sb.resync_ready = 1'b0;
+    set_period(8'd0);
+
+    section("lp_order_wrap: order FIFO full, write index past its last entry");
+    order_wrap();
+  endtask
+
+  // ==========================================================================
   // Replay of the directed trace cases
   // ==========================================================================
 
@@ -4070,7 +4521,20 @@
     $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
     started = 1'b1;
 
-    case (test_name)
+    run_test(test_name);
+
+    // A second test may follow in the same run, since the sign-off takes
+    // twelve runs at most. It starts from both resets of its own.
+    if ($value$plusargs("then=%s", then_name)) begin
+      $display("run %s after %s", then_name, test_name);
+      run_test(then_name);
+    end
+
+    finish_run();
+  end
+
+  task automatic run_test(string name);
+    case (name)
       "workload":  test_workload();
       "resets":    test_resets();
       "ordering":  test_ordering();
@@ -4081,11 +4545,11 @@
       "registers": test_registers();
       "random":    test_random();
       "cases":     test_cases();
-      default:     fail($sformatf("unknown test %s", test_name));
+      "counters":  test_counters();
+      "gating":    test_gating();
+      default:     fail($sformatf("unknown test %s", name));
     endcase
-
-    finish_run();
-  end
+  endtask
 
   task automatic finish_run();
     bit [31:0] status;
