// ==========================================================================
// dte_tb.sv
// Top-level testbench of the trace encoder
// ==========================================================================

module dte_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dte_model_pkg::*;

  localparam int FALL_MAX = 24;

  // Register offsets
  localparam bit [11:0] R_CTRL       = 12'h000;
  localparam bit [11:0] R_STATUS     = 12'h004;
  localparam bit [11:0] R_ECC_CORR   = 12'h008;
  localparam bit [11:0] R_ECC_UNCORR = 12'h00C;
  localparam bit [11:0] R_ECC_SYND   = 12'h010;
  localparam bit [11:0] R_INJECT     = 12'h014;

  function automatic bit [11:0] r_pkts(int k);   return 12'h020 + 12'(16 * k); endfunction
  function automatic bit [11:0] r_stalls(int k); return 12'h024 + 12'(16 * k); endfunction
  function automatic bit [11:0] r_rsvd(int k);   return 12'h028 + 12'(16 * k); endfunction

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         axi_clk   = 1'b0;
  logic         rst_n     = 1'b0;
  logic         axi_rst_n = 1'b0;

  logic [3:0]   ret_valid = '0;
  logic [3:0]   ret_ready;
  logic [1:0]   ret_type [4];
  logic [39:0]  ret_addr [4];
  logic [63:0]  ret_data [4];
  logic [7:0]   ret_be   [4];
  logic [31:0]  ret_ts   [4];

  logic         fnl_valid;
  logic         fnl_ready = 1'b0;
  logic [63:0]  fnl_data;

  logic [11:0]  s_axi_awaddr  = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [11:0]  s_axi_araddr  = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;

  logic         scan_en = 1'b0;
  logic [71:0]  scan_in = '0;
  logic [71:0]  scan_out;

  dte_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .ret0_valid    (ret_valid[0]),
    .ret0_ready    (ret_ready[0]),
    .ret0_type     (ret_type[0]),
    .ret0_addr     (ret_addr[0]),
    .ret0_data     (ret_data[0]),
    .ret0_be       (ret_be[0]),
    .ret0_ts       (ret_ts[0]),
    .ret1_valid    (ret_valid[1]),
    .ret1_ready    (ret_ready[1]),
    .ret1_type     (ret_type[1]),
    .ret1_addr     (ret_addr[1]),
    .ret1_data     (ret_data[1]),
    .ret1_be       (ret_be[1]),
    .ret1_ts       (ret_ts[1]),
    .ret2_valid    (ret_valid[2]),
    .ret2_ready    (ret_ready[2]),
    .ret2_type     (ret_type[2]),
    .ret2_addr     (ret_addr[2]),
    .ret2_data     (ret_data[2]),
    .ret2_be       (ret_be[2]),
    .ret2_ts       (ret_ts[2]),
    .ret3_valid    (ret_valid[3]),
    .ret3_ready    (ret_ready[3]),
    .ret3_type     (ret_type[3]),
    .ret3_addr     (ret_addr[3]),
    .ret3_data     (ret_data[3]),
    .ret3_be       (ret_be[3]),
    .ret3_ts       (ret_ts[3]),
    .fnl_valid     (fnl_valid),
    .fnl_ready     (fnl_ready),
    .fnl_data      (fnl_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  scoreboard sb  = new();
  prng       rng = new(1);

  string   test_name  = "workload";
  int      seed       = 1;
  real     period_ns  = 1.111;
  real     high_ns    = 0.555;
  real     low_ns     = 0.556;
  int      max_cycles = 100000;

  int      cyc        = 0;
  int      acyc       = 0;
  int      errors     = 0;
  int      notes      = 0;
  bit      started    = 1'b0;
  event    tick;

  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cyc, msg);
    if (errors + sb.errors >= 20) begin
      $display("BENCH FAIL too many errors, run stopped");
      $error("bench errors");
      $finish;
    end
  endfunction

  function automatic void section(string name);
    $display("-- cycle %0d: %s", cyc, name);
  endfunction

  function automatic void note(string msg);
    notes++;
    $display("note cycle %0d: %s", cyc, msg);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axi_clk toggles on every rising edge of clk, from the same process
  initial begin
    wait (started);
    forever begin
      #(low_ns);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      cyc++;
      if (axi_clk) acyc++;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Edge k samples the reset low, edge m samples it high again
  bit rst_n_next     = 1'b0;
  bit axi_rst_n_next = 1'b0;
  int rst_k          = 1;
  int rst_m          = NEVER;
  int axi_rst_k      = 1;
  int axi_rst_m      = NEVER;
  bit rst_acted      = 1'b0;

  function automatic bit clk_in_reset(int c);
    return c >= rst_k + 2 && c <= rst_m + 1;
  endfunction

  function automatic bit axi_in_reset(int a);
    return a >= axi_rst_k + 1 && a <= axi_rst_m;
  endfunction

  // ==========================================================================
  // Retirement drivers
  // ==========================================================================

  op_t     offers   [4][$];
  op_t     cur_op   [4];
  bit      cur_busy [4];
  bit [31:0] ts_next [4];
  bit      ts_plain = 1'b0;
  bit [31:0] stall_count [4];
  bit [31:0] rsvd_count [4];
  bit [3:0] ready_hist [$];
  bit      phase_log = 1'b0;
  int      phase_acc [4][$];

  // Accepted operations in merged order, still to be matched with the stream
  op_t     ops [$];

  function automatic void offer(op_t op, int at);
    op.cycle = at;
    offers[op.core].push_back(op);
  endfunction

  function automatic bit [31:0] next_ts(int core);
    ts_next[core] += 32'(1 + rnd_below(3));
    if (ts_plain) return ts_next[core];
    if (chance(2)) ts_next[core] += 32'(rnd_below(200000));
    if (chance(1)) ts_next[core] += 32'h0100_0000 + rnd();
    return ts_next[core];
  endfunction

  function automatic void drive_cores();
    for (int k = 0; k < 4; k++) begin
      if (!cur_busy[k] && offers[k].size() > 0 && offers[k][0].cycle <= cyc) begin
        cur_op[k]   = offers[k].pop_front();
        cur_busy[k] = 1'b1;
      end
      ret_valid[k] = cur_busy[k];
      if (cur_busy[k]) begin
        ret_type[k] = cur_op[k].kind;
        ret_addr[k] = cur_op[k].addr;
        ret_data[k] = cur_op[k].data;
        ret_be[k]   = cur_op[k].be;
        ret_ts[k]   = cur_op[k].ts;
      end else begin
        ret_type[k] = 2'(rnd());
        ret_addr[k] = 40'(rnd64());
        ret_data[k] = rnd64();
        ret_be[k]   = 8'(rnd());
        ret_ts[k]   = rnd();
      end
    end
  endfunction

  // ==========================================================================
  // Funnel
  // ==========================================================================

  int        fnl_mode  = 0;   // 0 ready, 1 stalled, 2 random
  int        fnl_pct   = 100;
  bit        fnl_prev_valid = 1'b0;
  bit        fnl_prev_ready = 1'b0;
  bit [63:0] fnl_prev_data  = '0;

  function automatic void drive_funnel();
    case (fnl_mode)
      0: fnl_ready = 1'b1;
      1: fnl_ready = 1'b0;
      default: fnl_ready = chance(fnl_pct);
    endcase
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  int        axi_state = 0;   // 0 idle, 1 write, 2 response, 3 read, 4 data
  bit        axi_req   = 1'b0;
  bit        axi_req_write;
  bit [11:0] axi_req_addr;
  bit [31:0] axi_req_data;
  bit [3:0]  axi_req_strb;
  bit        axi_done  = 1'b0;
  bit [31:0] axi_rdata;
  int        axi_hs_cycle;
  int        axi_hs_acyc;
  bit        axi_plain     = 1'b0;
  bit        axi_acted     = 1'b0;
  bit        rise_on_write = 1'b0;
  bit        ctrl_busy     = 1'b0;
  int        aw_wait = 0;
  int        w_wait  = 0;
  bit        b_prev_valid = 1'b0;
  bit        b_prev_taken = 1'b0;
  bit [1:0]  b_prev_resp  = '0;
  bit        r_prev_valid = 1'b0;
  bit        r_prev_taken = 1'b0;
  bit [31:0] r_prev_data  = '0;
  bit        aw_done, w_done;
  bit        axi_aw_next = 1'b0;
  bit        axi_w_next  = 1'b0;
  bit        axi_b_next  = 1'b0;
  bit        axi_ar_next = 1'b0;
  bit        axi_r_next  = 1'b0;
  bit        axi_hold_across_reset = 1'b0;

  // Buses carry junk while their valid is low
  function automatic void drive_axi();
    s_axi_awvalid = axi_aw_next;
    s_axi_wvalid  = axi_w_next;
    s_axi_bready  = axi_b_next;
    s_axi_arvalid = axi_ar_next;
    s_axi_rready  = axi_r_next;
    s_axi_awaddr  = axi_aw_next ? axi_req_addr : 12'(rnd());
    s_axi_araddr  = axi_ar_next ? axi_req_addr : 12'(rnd());
    s_axi_wdata   = axi_w_next ? axi_req_data : rnd();
    s_axi_wstrb   = axi_w_next ? axi_req_strb : 4'(rnd());
  endfunction

  // Called at every sample point that precedes a rising edge of axi_clk
  function automatic void step_axi();
    bit in_rst = axi_in_reset(acyc);

    // Nothing is judged before the first reset has acted, which is at the end
    // of its first cycle
    if (!axi_acted) begin
      if (in_rst && acyc > axi_rst_k + 1) axi_acted = 1'b1;
      else return;
    end

    if (in_rst) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail($sformatf("AXI ready high in axi_rst_n cycle %0d (reset edges %0d..%0d)",
                       acyc, axi_rst_k, axi_rst_m));
      if (s_axi_bvalid || s_axi_rvalid) fail("AXI response valid while axi_rst_n is in effect");
      // Pending responses are lost, and transfers restart afterwards
      case (axi_state)
        1: begin aw_done = 1'b0; w_done = 1'b0; end
        2, 4: begin
          axi_state   = 0;
          axi_done    = 1'b1;
          axi_b_next  = 1'b0;
          axi_r_next  = 1'b0;
        end
        default: ;
      endcase
      if (!axi_hold_across_reset) begin
        axi_aw_next = 1'b0;
        axi_w_next  = 1'b0;
        axi_ar_next = 1'b0;
      end
      aw_wait      = 0;
      w_wait       = 0;
      b_prev_valid = 1'b0;
      r_prev_valid = 1'b0;
      return;
    end

    // Responses only when owed, held until taken
    if (s_axi_bvalid && axi_state != 2) fail("write response with no write outstanding");
    if (s_axi_rvalid && axi_state != 4) fail("read data with no read outstanding");
    if (b_prev_valid && !b_prev_taken && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_prev_resp))
      fail("write response changed before it was taken");
    if (r_prev_valid && !r_prev_taken && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== r_prev_data))
      fail("read data changed before it was taken");
    b_prev_valid = s_axi_bvalid;
    b_prev_taken = s_axi_bready;
    b_prev_resp  = s_axi_bresp;
    r_prev_valid = s_axi_rvalid;
    r_prev_taken = s_axi_rready;
    r_prev_data  = s_axi_rdata;

    case (axi_state)
      0: if (axi_req) begin
        axi_req     = 1'b0;
        if (axi_req_write) begin
          axi_state = 1; aw_done = 1'b0; w_done = 1'b0;
          // Either channel may lead by a cycle or two
          aw_wait = (axi_plain || chance(70)) ? 0 : rnd_below(3);
          w_wait  = (axi_plain || chance(70)) ? 0 : rnd_below(3);
          axi_aw_next = (aw_wait == 0);
          axi_w_next  = (w_wait == 0);
        end else begin
          axi_state = 3;
          axi_ar_next = 1'b1;
        end
      end
      1: begin
        if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
        if (aw_wait > 0) aw_wait--;
        if (w_wait > 0) w_wait--;
        axi_aw_next = !aw_done && aw_wait == 0;
        axi_w_next  = !w_done && w_wait == 0;
        if (aw_done && w_done) begin
          axi_hs_cycle = cyc;
          axi_hs_acyc  = acyc;
          // A rise may follow before the response does
          if (rise_on_write) sb.rise(cyc);
          rise_on_write = 1'b0;
          axi_state    = 2;
          axi_b_next   = axi_plain || chance(70);
        end
      end
      2: if (s_axi_bvalid && s_axi_bready) begin
        if (s_axi_bresp !== 2'b00) fail($sformatf("write response %0d to %03h", s_axi_bresp, axi_req_addr));
        axi_b_next = 1'b0;
        axi_state  = 0;
        axi_done   = 1'b1;
      end else axi_b_next = axi_plain || chance(70);
      3: begin
        axi_ar_next = 1'b1;
        if (s_axi_arvalid && s_axi_arready) begin
          axi_hs_cycle = cyc;
          axi_ar_next  = 1'b0;
          axi_r_next   = axi_plain || chance(70);
          axi_state    = 4;
        end
      end
      4: if (s_axi_rvalid && s_axi_rready) begin
        if (s_axi_rresp !== 2'b00) fail($sformatf("read response %0d from %03h", s_axi_rresp, axi_req_addr));
        axi_rdata  = s_axi_rdata;
        axi_r_next = 1'b0;
        axi_state  = 0;
        axi_done   = 1'b1;
      end else axi_r_next = axi_plain || chance(70);
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  bit        ctrl_enable = 1'b0;
  int        sync_mark   = 0;

  function automatic bit [31:0] rnd();          return rng.next();       endfunction
  function automatic bit [63:0] rnd64();        return rng.next64();     endfunction
  function automatic int        rnd_below(int n); return rng.below(n);   endfunction
  function automatic bit        chance(int pct);  return rng.chance(pct); endfunction

  int        enable_changed = 0;

  function automatic void set_ctrl_enable(bit en);
    ctrl_enable    = en;
    sb.enable_on   = en;
    enable_changed = cyc;
  endfunction

  // rst_n has reached the funnel
  function automatic void clk_reset_seen();
    sb.clk_reset((ctrl_enable && rst_m != NEVER) ? rst_m : NEVER);
    for (int k = 0; k < 4; k++) begin
      stall_count[k] = 0;
      rsvd_count[k]  = 0;
    end
  endfunction

  // ==========================================================================
  // Cycle loop
  // ==========================================================================

  function automatic void sample();
    bit judge = rst_acted;

    sb.now = cyc;
    if (!rst_acted && cyc >= rst_k + 2) begin
      rst_acted = 1'b1;
      judge     = 1'b1;
    end
    if (cyc > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      $error("bench watchdog");
      $finish;
    end

    // Reset windows
    if (cyc == rst_k + 2) clk_reset_seen();
    if (judge && clk_in_reset(cyc)) begin
      if (ret_ready !== 4'b0) fail($sformatf("ready %b while rst_n is in effect", ret_ready));
      if (fnl_valid !== 1'b0) fail("fnl_valid high while rst_n is in effect");
    end

    // Four-state outputs out of reset
    if (judge && !clk_in_reset(cyc)) begin
      if ($isunknown(ret_ready)) fail($sformatf("ready %b unknown", ret_ready));
      if ($isunknown(fnl_valid) || (fnl_valid === 1'b1 && $isunknown(fnl_data)))
        fail("funnel output unknown");
    end

    // With tracing off every operation is taken at once
    if (judge && !ctrl_enable && !ctrl_busy && cyc > enable_changed + 40 && cyc >= rst_m + 2 &&
        ret_ready !== 4'hF)
      fail($sformatf("ready %b while tracing is off", ret_ready));

    // Retirement ports
    sb.ready_hist.push_back(judge ? ret_ready : 4'b0);
    for (int k = 0; k < 4; k++) begin
      if (!judge) continue;
      if (clk_in_reset(cyc)) stall_count[k] = 0;
      else if (ret_valid[k] && ret_ready[k] !== 1'b1 && stall_count[k] != '1) stall_count[k]++;
      if (ret_valid[k] && ret_ready[k] === 1'b1) begin
        cur_op[k].cycle = cyc;
        sb.accept(cur_op[k]);
        cur_busy[k] = 1'b0;
        if (phase_log) phase_acc[k].push_back(cyc);
        if (cur_op[k].kind[1] && rsvd_count[k] != '1) rsvd_count[k]++;
      end
    end

    // Funnel
    if (judge && !clk_in_reset(cyc) && !clk_in_reset(cyc - 1)) begin
      if (fnl_prev_valid && !fnl_prev_ready) begin
        if (fnl_valid !== 1'b1) fail("fnl_valid fell before the word left");
        else if (fnl_data !== fnl_prev_data)
          fail($sformatf("fnl_data changed from %016h to %016h while stalled", fnl_prev_data, fnl_data));
      end
      if (fnl_valid === 1'b1 && fnl_ready) sb.on_word(fnl_data);
    end
    fnl_prev_valid = judge && fnl_valid === 1'b1;
    fnl_prev_ready = fnl_ready;
    fnl_prev_data  = fnl_data;

    // AXI at the rising edges of axi_clk
    if (!axi_clk) step_axi();
  endfunction

  initial begin : cycle_loop
    wait (started);
    forever begin
      @(negedge clk);
      if (rst_n != rst_n_next) begin
        if (!rst_n_next) begin rst_k = cyc + 1; rst_m = NEVER; end
        else begin
          rst_m = cyc + 1;
          enable_changed = rst_m;
          $display("rst_n low from edge %0d to edge %0d, released %0s", rst_k, rst_m,
                   axi_clk ? "with axi_clk falling" : "with axi_clk rising");
          if (cyc >= rst_k + 3 && ctrl_enable) sb.rise(rst_m);
        end
        rst_n = rst_n_next;
      end
      if (axi_rst_n != axi_rst_n_next) begin
        if (!axi_rst_n_next) begin axi_rst_k = acyc + 1; axi_rst_m = NEVER; end
        else begin
          axi_rst_m = acyc + 1;
          $display("axi_rst_n low from axi edge %0d to %0d", axi_rst_k, axi_rst_m);
        end
        axi_rst_n = axi_rst_n_next;
      end
      drive_cores();
      drive_funnel();
      if (!axi_clk) drive_axi();
      #(low_ns * 0.5);
      sample();
      -> tick;
    end
  end

  // ==========================================================================
  // Test tasks
  // ==========================================================================

  task automatic cycles(int n);
    repeat (n) @(tick);
  endtask

  function automatic int now();
    return cyc;
  endfunction

  function automatic bit offers_done();
    for (int k = 0; k < 4; k++) if (offers[k].size() > 0 || cur_busy[k]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_accepted(int timeout = 20000);
    int t0 = cyc;
    while (!offers_done()) begin
      if (cyc - t0 > timeout) begin
        fail("operations not accepted in time");
        return;
      end
      @(tick);
    end
  endtask

  // Waits until every accepted operation is accounted for in the stream
  task automatic wait_quiet(int timeout = 20000);
    int t0 = cyc;
    int still = 0;
    wait_accepted(timeout);
    while (still < 24) begin
      if (sb.idle()) still++;
      else still = 0;
      if (cyc - t0 > timeout) begin
        fail($sformatf("after %0d cycles: %s", timeout, sb.owed()));
        return;
      end
      @(tick);
    end
  endtask

  task automatic axi_access(bit write, bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
    wait (axi_state == 0 && !axi_req);
    axi_req_write = write;
    axi_req_addr  = addr;
    axi_req_data  = data;
    axi_req_strb  = strb;
    axi_done      = 1'b0;
    axi_req       = 1'b1;
    wait (axi_done);
    @(tick);
  endtask

  task automatic axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    axi_access(1'b1, addr, data, strb);
  endtask

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data);
    axi_access(1'b0, addr, 32'd0, 4'h0);
    data = axi_rdata;
  endtask

  task automatic expect_reg(bit [11:0] addr, bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF,
                            string what = "");
    bit [31:0] d;
    axi_read(addr, d);
    if ((d & mask) !== (value & mask))
      fail($sformatf("register %03h %s reads %08h, expected %08h (mask %08h)", addr, what, d, value, mask));
  endtask

  // Software enable and disable. A disable is a fall only while the effective
  // enable is 1, so a rise still held back is waited for first, up to a limit
  // (a stalled funnel can hold it back for good).
  task automatic set_enable(bit en, int rise_wait = 6000);
    bit [31:0] st = '0;
    int        t0 = cyc;
    if (!en && ctrl_enable) begin
      axi_read(R_STATUS, st);
      while (!st[16] && cyc - t0 < rise_wait) begin
        cycles(8);
        axi_read(R_STATUS, st);
      end
    end
    ctrl_busy     = 1'b1;
    rise_on_write = en && !ctrl_enable;
    if (rise_on_write) sync_mark = sb.syncs;
    axi_write(R_CTRL, {31'd0, en});
    $display("CTRL.ENABLE %0d written in cycle %0d", en, axi_hs_cycle);
    if (!en && ctrl_enable && st[16]) sb.fall(axi_hs_cycle, axi_hs_cycle + FALL_MAX);
    set_ctrl_enable(en);
    ctrl_busy = 1'b0;
  endtask

  task automatic pulse_clk_reset(int length, int parity = -1);
    sync_mark  = sb.syncs;
    rst_n_next = 1'b0;
    cycles(length);
    if (parity >= 0) begin
      // Parity 0 makes edge m a rising edge of axi_clk, parity 1 a falling one
      while (((axi_clk == 1'b0) ? 1 : 0) != parity) @(tick);
    end
    rst_n_next = 1'b1;
    cycles(2);
  endtask

  task automatic pulse_axi_reset(int length);
    axi_rst_n_next = 1'b0;
    if (ctrl_enable) sb.fall(cyc, cyc + FALL_MAX + 4);
    set_ctrl_enable(1'b0);
    cycles(length);
    axi_rst_n_next = 1'b1;
    cycles(4);
  endtask

  // A sync word after the mark, which the action that causes a rise sets. A
  // full buffer takes 4096 cycles to drain ahead of it.
  task automatic expect_sync(int timeout = 6000);
    int t0 = cyc;
    while (sb.syncs <= sync_mark) begin
      if (cyc - t0 > timeout) begin
        fail("sync word did not follow");
        return;
      end
      @(tick);
    end
    sync_mark = sb.syncs;
  endtask

  // Power-up: both resets, then tracing on
  task automatic start_up(bit enable = 1'b1);
    sync_mark      = sb.syncs;
    rst_n_next     = 1'b0;
    axi_rst_n_next = 1'b0;
    cycles(8);
    rst_n_next     = 1'b1;
    axi_rst_n_next = 1'b1;
    cycles(6);
    if (enable) begin
      set_enable(1'b1);
      expect_sync();
    end
  endtask

  // ==========================================================================
  // Operation tasks
  // ==========================================================================

  function automatic op_t mk(int core, bit [1:0] kind, bit [39:0] addr, bit [63:0] data,
                             bit [7:0] be = 8'hFF);
    return make_op(core, kind, addr, data, be, next_ts(core));
  endfunction

  function automatic void ld(int core, bit [39:0] addr, bit [63:0] data, int at,
                             bit [7:0] be = 8'hFF);
    offer(mk(core, OP_LOAD, addr, data, be), at);
  endfunction

  function automatic void st(int core, bit [39:0] addr, bit [63:0] data, int at,
                             bit [7:0] be = 8'hFF);
    offer(mk(core, OP_STORE, addr, data, be), at);
  endfunction

  // ==========================================================================
  // Program memory for loads that hit
  // ==========================================================================

  bit [63:0] prog_mem [bit [36:0]];

  function automatic bit [63:0] mem_value(bit [39:0] addr);
    if (!prog_mem.exists(addr[39:3])) prog_mem[addr[39:3]] = rnd64();
    return prog_mem[addr[39:3]];
  endfunction

  function automatic void mem_store(bit [39:0] addr, bit [63:0] data, bit [7:0] be);
    bit [63:0] m = byte_mask(be);
    prog_mem[addr[39:3]] = (mem_value(addr) & ~m) | (data & m);
  endfunction

  // Random operation on few sets and words to make collisions
  function automatic op_t random_op(int core, int nsets);
    bit [27:0] tags [3] = '{28'h00A_5001, 28'h00A_5002, 28'h0F0_0003};
    int        sets [4] = '{5, 6, 40, 63};
    bit [39:0] addr;
    bit [7:0]  be;
    bit [63:0] data;
    bit [1:0]  kind;
    int        r = rnd_below(100);
    int        word;

    word = chance(40) ? 2 + rnd_below(2) : rnd_below(8);
    addr = make_addr(tags[rnd_below(3)], chance(90) ? sets[rnd_below(nsets)] : rnd_below(64), word);
    if (chance(3)) addr = 40'(rnd64());
    case (rnd_below(20))
      0:       be = 8'h00;
      1, 2, 3: be = 8'h01 << rnd_below(8);
      4, 5, 6, 7, 8, 9: be = 8'(rnd());
      default: be = 8'hFF;
    endcase
    if (r < 52) begin
      kind = OP_LOAD;
      data = chance(75) ? mem_value(addr) : rnd64();
      if (chance(20)) data = data ^ (64'hFF << (8 * rnd_below(8)));
    end else if (r < 95) begin
      kind = OP_STORE;
      data = chance(30) ? mem_value(addr) ^ (64'(rnd_below(256)) << (8 * rnd_below(8))) : rnd64();
      if (chance(5)) data = chance(50) ? 64'h8 : 64'h10;
      mem_store(addr, data, be);
    end else begin
      kind = 2'(2 + rnd_below(2));
      data = rnd64();
    end
    if (kind == OP_LOAD && chance(5)) data = chance(50) ? 64'h8 : 64'h10;
    return make_op(core, kind, addr, data, be, next_ts(core));
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic traffic(int n, int pct, int nsets = 4, int depth = 3);
    for (int i = 0; i < n; i++) begin
      for (int k = 0; k < 4; k++)
        if (offers[k].size() < depth && chance(pct)) offer(random_op(k, nsets), now() + 1);
      cycles(1);
    end
  endtask

  // Stores on every core so that some words are written
  task automatic store_burst(int n);
    for (int i = 0; i < n; i++)
      st(i % 4, make_addr(28'h0_2200 + 28'(i % 4), 20 + (i % 4), i % 8), rnd64(), now() + 1 + i);
    wait_quiet();
  endtask

  // Quiet, then the first cycle of a directed sequence
  task automatic settle(output int base);
    wait_quiet();
    cycles(4);
    base = now() + 3;
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  function automatic void clear_phase_log();
    for (int k = 0; k < 4; k++) phase_acc[k].delete();
  endfunction

  // Operations a cycle, all cores, between two fractions of the phase's
  // acceptances, past the start where the FIFOs fill
  function automatic real steady_rate(real lo, real hi);
    int all [$];
    int a;
    int b;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < phase_acc[k].size(); i++) all.push_back(phase_acc[k][i]);
    all.sort();
    if (all.size() < 10) return 0.0;
    a = $rtoi(lo * all.size());
    b = $rtoi(hi * all.size()) - 1;
    if (all[b] == all[a]) return 0.0;
    return real'(b - a) / real'(all[b] - all[a]);
  endfunction

  function automatic int count_in(int k, int from, int to);
    int n = 0;
    for (int i = 0; i < phase_acc[k].size(); i++)
      if (phase_acc[k][i] >= from && phase_acc[k][i] < to) n++;
    return n;
  endfunction

  task automatic test_workload();
    bit [63:0] value [4][16];
    bit [63:0] cur   [4][8];
    int        base;
    int        nload  = 2400;
    int        nstore = 260;
    int        nmiss  = 150;
    real       rate;
    real       min_rate;
    real       store_rate;
    real       miss_rate;

    start_up();

    // Mixed phase
    fnl_mode = 2;
    fnl_pct  = 90;
    traffic(1500, 45, 4);
    fnl_mode = 0;

    ts_plain = 1'b1;

    // Lines for the hitting loads, two sets per core
    for (int k = 0; k < 4; k++)
      for (int w = 0; w < 16; w++) begin
        value[k][w] = rnd64();
        ld(k, make_addr(28'h0_3000 + 28'(k), 8 + 2 * k + w / 8, w % 8), value[k][w], now() + 1 + w);
      end
    settle(base);

    // Back-to-back loads that hit on all four cores (DR-8)
    clear_phase_log();
    phase_log = 1'b1;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < nload; i++)
        ld(k, make_addr(28'h0_3000 + 28'(k), 8 + 2 * k + (i % 16) / 8, i % 8), value[k][i % 16], base);
    wait_accepted();
    phase_log = 1'b0;
    min_rate = 100.0;
    for (int k = 0; k < 4; k++) begin
      rate = 100.0 * count_in(k, base, base + nload) / nload;
      if (rate < min_rate) min_rate = rate;
    end
    $display("FIGURE load_rate_pct %0.1f", min_rate);
    if (min_rate < 100.0) fail($sformatf("loads that hit accepted at %0.1f%% on the slowest core", min_rate));

    // Lines for the stores, one set per core
    for (int k = 0; k < 4; k++)
      for (int w = 0; w < 8; w++) begin
        cur[k][w] = rnd64();
        st(k, make_addr(28'h0_4000 + 28'(k), 24 + k, w), cur[k][w], now() + 1 + w);
      end
    settle(base);

    // Full stores that change one byte, back to back on all cores
    clear_phase_log();
    phase_log = 1'b1;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < nstore; i++) begin
        int w = i % 8;
        cur[k][w][8 * ((i / 8) % 8) +: 8] = cur[k][w][8 * ((i / 8) % 8) +: 8] + 8'd1;
        st(k, make_addr(28'h0_4000 + 28'(k), 24 + k, w), cur[k][w], base);
      end
    wait_accepted();
    phase_log = 1'b0;
    // Five-byte packets: 3.5 / 5 a cycle for the cluster
    store_rate = steady_rate(0.3, 0.95);
    $display("FIGURE store_rate %0.3f", store_rate);
    if (store_rate < 0.95 * 3.5 / 5) fail($sformatf("stores sustained at %0.3f a cycle", store_rate));
    settle(base);

    // Full loads that miss on the same words, back to back
    clear_phase_log();
    phase_log = 1'b1;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < nmiss; i++)
        ld(k, make_addr(28'h0_4000 + 28'(k), 24 + k, i % 8), rnd64(), base);
    wait_accepted();
    phase_log = 1'b0;
    // Eleven-byte packets: 3.5 / 11 a cycle
    miss_rate = steady_rate(0.4, 0.95);
    $display("FIGURE miss_rate %0.3f", miss_rate);
    if (miss_rate < 0.95 * 3.5 / 11) fail($sformatf("misses sustained at %0.3f a cycle", miss_rate));

    wait_quiet();
    if (sb.pkts_total > 0)
      $display("FIGURE mean_packet_bytes %0.2f", real'(sb.bytes_total) / sb.pkts_total);
    $display("FIGURE cycles %0d", now());
  endtask

  // ==========================================================================
  // Resets (DR-4, DR-6, DR-9, DR-13)
  // ==========================================================================

  // Four loads that leave stale tags, then the same lines again (DR-6)
  task automatic four_loads_before(int core, int set);
    int base;
    settle(base);
    ld(core, make_addr(28'h0_6A00, set, 1), 64'h1111_0000_0000_0001, base);
    ld(core, make_addr(28'h0_6B00, set, 1), 64'h2222_0000_0000_0002, base + 2);
    wait_quiet();
  endtask

  task automatic four_loads_after(int core, int set);
    int base;
    settle(base);
    ld(core, make_addr(28'h0_6B00, set, 1), 64'h2222_0000_0000_0002, base);
    ld(core, make_addr(28'h0_6A00, set, 1), 64'h1111_0000_0000_0001, base + 2);
    ld(core, make_addr(28'h0_6C00, set, 1), 64'h3333_0000_0000_0003, base + 4);
    ld(core, make_addr(28'h0_6B00, set, 1), 64'h2222_0000_0000_0002, base + 6);
    ld(core, make_addr(28'h0_6A00, set, 1), 64'h1111_0000_0000_0001, base + 8);
    ld(core, make_addr(28'h0_6C00, set, 1), 64'h3333_0000_0000_0003, base + 10);
    wait_quiet();
  endtask

  task automatic test_resets();
    int s0;
    bit [31:0] d;

    start_up();
    traffic(200, 40);

    // rst_n alone in mid-traffic with the enable at 1: a sync word follows (DR-13)
    section("DR-13 rst_n alone in mid-traffic");
    s0 = sb.syncs;
    fork
      traffic(300, 60);
      begin
        cycles(120);
        pulse_clk_reset(5);
      end
    join
    if (sb.syncs == s0) fail("no sync word after rst_n alone (DR-13)");
    wait_quiet();

    // Stale tags after rst_n alone (DR-6)
    section("DR-6 stale tags after rst_n alone");
    four_loads_before(2, 33);
    s0 = sb.syncs;
    pulse_clk_reset(3);
    expect_sync();
    four_loads_after(2, 33);

    // Valid held high on every core across entry and exit, one-cycle rst_n (DR-4)
    section("DR-4 valid held across rst_n, pulses of 1 to 3 cycles");
    for (int len = 1; len <= 3; len++) begin
      fork
        traffic(120, 100, 4, 2);
        begin
          cycles(50);
          pulse_clk_reset(len);
        end
      join
      wait_quiet();
    end

    // Release on both parities of axi_clk (DR-9)
    section("DR-9 rst_n release on both parities");
    for (int parity = 0; parity < 2; parity++) begin
      fork
        traffic(100, 70);
        begin
          cycles(40);
          pulse_clk_reset(4, parity);
        end
      join
      wait_quiet();
    end

    // axi_rst_n alone: CTRL returns to 0 and tracing stops
    section("axi_rst_n alone in mid-traffic");
    fork
      traffic(200, 50);
      begin
        cycles(60);
        pulse_axi_reset(6);
      end
    join
    wait_quiet();
    expect_reg(R_CTRL, 32'h0, 32'h0000_FF01, "after axi_rst_n");
    cycles(30);
    expect_reg(R_STATUS, 32'h0, 32'h0001_0000, "ENABLED after axi_rst_n");
    traffic(100, 50);
    wait_quiet();
    set_enable(1'b1);
    expect_sync();
    traffic(100, 50);

    // One-cycle axi_rst_n with a write held across it, and a write at once after (DR-4)
    section("DR-4 axi_rst_n of one and two edges with a write held across it");
    for (int len = 2; len <= 4; len += 2) begin
      bit [31:0] value = 32'h0000_0070 + 32'(len);
      axi_hold_across_reset = 1'b1;
      fork
        pulse_axi_reset(len);
        begin
          cycles(len / 2);
          axi_write(R_ECC_CORR, value);
        end
      join
      axi_hold_across_reset = 1'b0;
      if (axi_hs_acyc > axi_rst_m || axi_hs_acyc <= axi_rst_k)
        expect_reg(R_ECC_CORR, value, 32'hFFFF_FFFF, "write held across axi_rst_n");
      else
        note($sformatf("write held across axi_rst_n accepted in axi cycle %0d", axi_hs_acyc));
      expect_reg(R_CTRL, 32'h0, 32'h1, "after axi_rst_n");
      set_enable(1'b1);
      expect_sync();
    end

    // A write toggles the phase bit, which axi_rst_n clears: nothing is replayed
    section("axi_rst_n after odd and even numbers of writes");
    for (int parity = 0; parity < 2; parity++) begin
      wait_quiet();
      axi_write(r_stalls(0), 32'h0000_0100);
      stall_count[0] = 32'h0000_0100;
      if (parity) axi_write(12'h018, 32'h0);
      for (int i = 0; i < 12; i++) st(0, make_addr(28'h0_B000, 3, i % 8), rnd64(), now() + 1);
      wait_quiet();
      pulse_axi_reset(4);
      cycles(20);
      expect_reg(r_stalls(0), stall_count[0], 32'hFFFF_FFFF, "CORE_STALLS[0] after axi_rst_n");
      set_enable(1'b1);
      expect_sync();
    end

    // rst_n alone: a read returns the reset value, and a register write
    // offered while rst_n is in effect waits for its end, then acts once
    section("register writes while rst_n is in effect");
    sync_mark  = sb.syncs;
    rst_n_next = 1'b0;
    cycles(6);
    axi_read(R_ECC_CORR, d);
    if (d !== 32'h0) fail($sformatf("ECC_CORR reads %08h while rst_n is in effect", d));
    fork
      begin
        axi_write(R_ECC_CORR, 32'h0000_0055);
        axi_write(R_INJECT, 32'h0000_0003);
      end
      begin
        cycles(30);
        rst_n_next = 1'b1;
      end
    join
    cycles(2);
    expect_sync();
    store_burst(12);
    expect_reg(R_ECC_CORR, 32'h0000_0055, 32'hFFFF_FFFF, "written while rst_n was in effect");
    expect_reg(R_INJECT, 32'h0000_0003, 32'h0000_FFFF, "written while rst_n was in effect");
    axi_write(R_ECC_CORR, 32'h0);
    axi_write(R_INJECT, 32'h0);

    // Both resets together, then traffic at once
    section("both resets in mid-traffic");
    fork
      traffic(150, 80);
      begin
        cycles(30);
        sync_mark = sb.syncs;
        rst_n_next = 1'b0;
        axi_rst_n_next = 1'b0;
        set_ctrl_enable(1'b0);
        cycles(4);
        rst_n_next = 1'b1;
        axi_rst_n_next = 1'b1;
      end
    join
    wait_quiet();
    set_enable(1'b1);
    expect_sync();
    traffic(200, 50);
  endtask

  // ==========================================================================
  // Ordering in the pipeline (DR-1, DR-23, DR-24, DR-25, DR-27, R2-1 to R2-3)
  // ==========================================================================

  // Empties a set of one core by a store from the next core, and with way1
  // set fills way 0 so that the next line of the set goes to way 1
  task automatic prepare_set(int core, int set, bit way1);
    int base;
    settle(base);
    st((core + 1) % 4, make_addr(28'h0_7FF0, set, 7), 64'h0, base);
    if (way1) ld(core, make_addr(28'h0_7FE0, set, 7), 64'h55, base + 8);
    wait_quiet();
  endtask

  // Core cz stores Z then Y to one word of set 5 while core cs stores to set 5 (DR-1)
  task automatic dr1_case(int cz, int cs, int offset, bit present, bit partial_y, bit way1 = 1'b0);
    bit [39:0] a  = make_addr(28'h0_7100, 5, 3);
    bit [39:0] a2 = make_addr(28'h0_7200, 5, 6);
    int        base;
    bit [63:0] z  = 64'h0123_4567_89AB_CDEF;
    bit [63:0] y  = 64'h0123_4567_89AB_CD00 ^ 64'(offset + 8);
    if (way1) prepare_set(cz, 5, 1'b1);
    if (present) begin
      settle(base);
      ld(cz, a, 64'h5555_AAAA_0000_1111, base);
    end
    settle(base);
    base += 2;
    st(cs, a2, 64'hDEAD_0000_0000_0001 + 64'(offset), base + offset);
    st(cz, a, z, base);
    st(cz, a, y, base + 1, partial_y ? 8'h0F : 8'hFF);
    settle(base);
    ld(cz, a, partial_y ? ((z & 64'hFFFF_FFFF_0000_0000) | (y & 64'h0000_0000_FFFF_FFFF)) : y, base);
    ld(cs, a, y, base + 1);
    ld(cz, a2, 64'hDEAD_0000_0000_0001 + 64'(offset), base + 2);
    wait_quiet();
  endtask

  // Two stores to one word d cycles apart, full or partial (DR-23, R2-1)
  task automatic same_word_pair(int core, int d, bit partial, int set, bit other_half, bit way1);
    bit [39:0] a1 = make_addr(28'h0_7300, set, 2);
    bit [39:0] a2 = make_addr(28'h0_7300, set, other_half ? 3 : 2);
    int        base;
    bit [63:0] final1;
    prepare_set(core, set, way1);
    settle(base);
    ld(core, a1, 64'h0, base);
    ld(core, a2, 64'h0, base + 1);
    settle(base);
    if (!partial) begin
      st(core, a1, 64'h1, base);
      st(core, a2, 64'h3, base + d);
      final1 = other_half ? 64'h1 : 64'h3;
    end else begin
      st(core, a1, 64'h0000_0000_AA00_0011, base, 8'h09);
      st(core, a2, 64'h00BB_0000_0000_2200, base + d, 8'h42);
      final1 = other_half ? 64'h0000_0000_AA00_0011 : 64'h00BB_0000_AA00_2211;
    end
    settle(base);
    ld(core, a1, final1, base);
    if (other_half) ld(core, a2, partial ? 64'h00BB_0000_0000_2200 : 64'h3, base + 1);
    ld((core + 1) % 4, a1, final1, base + 2);
    wait_quiet();
  endtask

  // A fill of word 2 followed by a store to word 3 of the same macro word (DR-24)
  task automatic fill_then_other_half(int core, int d, int set, bit way1);
    bit [39:0] a2 = make_addr(28'h0_7400, set, 2);
    bit [39:0] a3 = make_addr(28'h0_7400, set, 3);
    int        base;
    prepare_set(core, set, way1);
    settle(base);
    ld(core, a2, 64'hF00D_0000_0000_0002, base);
    st(core, a3, 64'hBEEF_0000_0000_0003, base + d);
    settle(base);
    ld(core, a2, 64'hF00D_0000_0000_0002, base);
    ld(core, a3, 64'hBEEF_0000_0000_0003, base + 1);
    wait_quiet();
  endtask

  // Allocation over P, then P again one cycle later (DR-25)
  task automatic evict_then_reload(int core, int set, int gap);
    bit [39:0] p = make_addr(28'h0_7500, set, 0);
    bit [39:0] q = make_addr(28'h0_7600, set, 0);
    bit [39:0] r = make_addr(28'h0_7700, set, 0);
    int        base;
    settle(base);
    ld(core, p, 64'hAAAA, base);
    ld(core, q, 64'hBBBB, base + 2);
    settle(base);
    ld(core, r, 64'hCCCC, base);
    ld(core, p, 64'hAAAA, base + gap);
    settle(base);
    ld(core, q, 64'hBBBB, base);
    ld(core, r, 64'hCCCC, base + 1);
    ld(core, p, 64'hAAAA, base + 2);
    wait_quiet();
  endtask

  // Two misses to one set in consecutive cycles (DR-25)
  task automatic two_misses(int core, int set, int gap, bit full_set);
    int base;
    if (full_set) begin
      settle(base);
      ld(core, make_addr(28'h0_7800, set, 4), 64'h1, base);
      ld(core, make_addr(28'h0_7900, set, 4), 64'h2, base + 2);
    end
    settle(base);
    ld(core, make_addr(28'h0_7A00, set, 5), 64'h3, base);
    ld(core, make_addr(28'h0_7B00, set, 6), 64'h4, base + gap);
    settle(base);
    ld(core, make_addr(28'h0_7A00, set, 5), 64'h3, base);
    ld(core, make_addr(28'h0_7B00, set, 6), 64'h4, base + 1);
    ld(core, make_addr(28'h0_7800, set, 4), 64'h1, base + 2);
    ld(core, make_addr(28'h0_7900, set, 4), 64'h2, base + 3);
    wait_quiet();
  endtask

  task automatic test_ordering();
    int        base;
    bit [39:0] a;

    start_up();

    // DR-1 and its R-stage variant, both core orders
    for (int swap = 0; swap < 2; swap++)
      for (int offset = -1; offset <= 2; offset++)
        for (int variant = 0; variant < 3; variant++)
          dr1_case(swap ? 0 : 1, swap ? 1 : 0, offset, variant != 1, variant == 2, variant == 0 && offset >= 0);

    // DR-23 and R2-1: same word 1 to 5 cycles apart; DR-24: other half
    for (int d = 1; d <= 5; d++)
      for (int variant = 0; variant < 4; variant++)
        for (int way1 = 0; way1 < 2; way1++)
          same_word_pair((d + way1) % 4, d, variant[0], 40 + d, variant[1], way1[0]);
    for (int d = 1; d <= 4; d++)
      for (int way1 = 0; way1 < 2; way1++)
        fill_then_other_half((d + way1) % 4, d, 50 + d, way1[0]);

    // DR-25
    for (int gap = 1; gap <= 3; gap++) begin
      evict_then_reload(gap, 12 + gap, gap);
      two_misses(gap - 1, 16 + gap, gap, 1'b0);
      two_misses(gap, 20 + gap, gap, 1'b1);
    end

    // DR-27: a full store that misses allocates
    settle(base);
    a = make_addr(28'h0_7C00, 30, 4);
    st(0, a, 64'h0102_0304_0506_0708, base);
    settle(base);
    ld(0, a, 64'h0102_0304_0506_0708, base);
    ld(0, make_addr(28'h0_7C00, 30, 5), 64'h0, base + 1);

    // DR-27: a partial load that differs merges its bytes
    settle(base);
    a = make_addr(28'h0_7D00, 31, 2);
    ld(1, a, 64'h1111_2222_3333_4444, base);
    settle(base);
    ld(1, a, 64'hFFFF_FFFF_9999_8888, base, 8'h0F);
    ld(1, a, 64'h0, base + 2, 8'h00);
    settle(base);
    ld(1, a, 64'h1111_2222_9999_8888, base);
    ld(1, a, 64'h1111_2222_3333_4444, base + 2);
    ld(1, a, 64'h1111_2222_3333_4444, base + 4);

    // DR-27: replacement bit, the four-load sequence
    four_loads_before(3, 34);
    four_loads_after(3, 34);

    // R2-2: full and one-byte stores to absent words of a present line
    settle(base);
    ld(2, make_addr(28'h0_7E00, 35, 0), 64'h77, base);
    settle(base);
    st(2, make_addr(28'h0_7E00, 35, 1), 64'h0000_0000_0000_00AB, base);
    st(2, make_addr(28'h0_7E00, 35, 2), 64'h0000_0000_0000_00AB, base + 2, 8'h01);
    settle(base);
    ld(2, make_addr(28'h0_7E00, 35, 1), 64'h0000_0000_0000_00AB, base);
    ld(2, make_addr(28'h0_7E00, 35, 2), 64'h0000_0000_0000_00AB, base + 1);
    ld(2, make_addr(28'h0_7E00, 35, 2), 64'h0000_0000_0000_00AB, base + 3);
    ld(2, make_addr(28'h0_7E00, 35, 0), 64'h77, base + 4);

    // R2-3: program data equal to the sync and marker words
    settle(base);
    for (int k = 0; k < 4; k++) begin
      ld(k, make_addr(28'h0_7F00, 36 + k, 0), 64'h8, base + k);
      ld(k, make_addr(28'h0_7F00, 36 + k, 1), 64'h10, base + 4 + k);
      st(k, make_addr(28'h0_7F00, 36 + k, 2), 64'h8, base + 8 + k);
      st(k, make_addr(28'h0_7F00, 36 + k, 3), 64'h10, base + 12 + k);
    end
    settle(base);
    for (int k = 0; k < 4; k++) begin
      ld(k, make_addr(28'h0_7F00, 36 + k, 0), 64'h8, base + k);
      ld(k, make_addr(28'h0_7F00, 36 + k, 1), 64'h10, base + 4 + k);
      ld(k, make_addr(28'h0_7F00, 36 + k, 2), 64'h8, base + 8 + k);
    end
    wait_quiet();

    stale_sweep();
    allocation_bypass();
    cancelled_writer();

    // Reserved types and empty byte enables between the rest
    traffic(400, 50, 2);
  endtask

  // Allocation one to four cycles ahead of an access to the other way: a
  // store to an absent word of the way 0 line, behind an allocation into way
  // 1, is XORed against zero, and a load of a present word of the way 1
  // line, behind an allocation that replaces way 0, hits. Runs on the sets
  // that the stale sweep left with stale contents in every word.
  task automatic allocation_bypass();
    int        base;
    int        set;
    bit [27:0] tag;

    section("accesses to the other way behind an allocation");
    for (int gap = 1; gap <= 4; gap++) begin
      for (int word = 0; word < 8; word++) begin
        // Cleared from the next core
        settle(base);
        for (int k = 0; k < 4; k++)
          st((k + 1) % 4, make_addr(28'h0_EF10 + 28'(k), 16 * k + word, 0), 64'h1, base + k);
        wait_accepted();

        // Way 0 line with one word, then way 1 allocated ahead of a store
        // to an absent word of the way 0 line
        settle(base);
        for (int k = 0; k < 4; k++) begin
          set = 16 * k + word;
          tag = 28'h0_E000 + 28'(2 * k);
          st(k, make_addr(tag, set, (word + 1) % 8), 64'h41, base);
        end
        wait_accepted();
        settle(base);
        for (int k = 0; k < 4; k++) begin
          set = 16 * k + word;
          tag = 28'h0_E000 + 28'(2 * k);
          st(k, make_addr(tag + 1, set, (word + 1) % 8), 64'h42, base);
          st(k, make_addr(tag, set, word), 64'h43, base + gap);
        end
        wait_accepted();

        // Way 1 word written, then way 0 replaced ahead of a load of it
        settle(base);
        for (int k = 0; k < 4; k++) begin
          set = 16 * k + word;
          tag = 28'h0_E000 + 28'(2 * k);
          st(k, make_addr(tag + 1, set, word), 64'h44, base);
        end
        wait_accepted();
        settle(base);
        for (int k = 0; k < 4; k++) begin
          set = 16 * k + word;
          tag = 28'h0_E000 + 28'(2 * k);
          st(k, make_addr(tag + 8, set, (word + 2) % 8), 64'h45, base);
          ld(k, make_addr(tag + 1, set, word), 64'h44, base + gap);
        end
        wait_accepted();
      end
    end
    wait_quiet();

    // The younger access goes to the way being allocated. The evicted line
    // had the word valid, the new line has not: a load of it one to five
    // cycles behind the allocation must miss and be traced, and a store to
    // it must be XORed against zero.
    section("accesses to the allocated way behind an allocation");
    for (int gap = 1; gap <= 5; gap++) begin
      for (int word = 0; word < 8; word++) begin
        settle(base);
        for (int k = 0; k < 4; k++)
          st((k + 1) % 4, make_addr(28'h0_EE10 + 28'(k), 16 * k + word, 0), 64'h1, base + k);
        wait_accepted();

        // Way 0 line with the word valid, then a way 1 line, so that the
        // next allocation replaces way 0
        settle(base);
        for (int k = 0; k < 4; k++) begin
          set = 16 * k + word;
          tag = 28'h0_D000 + 28'(16 * k);
          st(k, make_addr(tag, set, word), 64'h51, base);
          st(k, make_addr(tag + 1, set, (word + 1) % 8), 64'h52, base + 1);
        end
        wait_accepted();

        // Way 0 replaced, then the word of the new line
        settle(base);
        for (int k = 0; k < 4; k++) begin
          set = 16 * k + word;
          tag = 28'h0_D000 + 28'(16 * k);
          st(k, make_addr(tag + 2, set, (word + 3) % 8), 64'h53, base);
          if (gap % 2 == 1) ld(k, make_addr(tag + 2, set, word), 64'h51, base + gap);
          else              st(k, make_addr(tag + 2, set, word), 64'h54, base + gap);
        end
        wait_accepted();
      end
    end
    wait_quiet();
  endtask

  // A writer whose valid-set is cancelled by a landing invalidation, one to
  // four cycles ahead of a store to another word of its line. Core 1 stores
  // W to word 0 of a line that it allocates into way 0, core j stores to
  // the same set o cycles later, and core 1 stores Y to word 5 g cycles
  // after W. Way 0 word 5 of the macro holds an earlier line's value, and
  // the valid flops were cleared by an invalidation, so Y must be XORed
  // against zero whether or not the landing cancels W's valid-set.
  task automatic cancelled_writer();
    int        base;
    bit [27:0] tag;
    int        set;

    section("stores behind a writer whose valid-set is cancelled");
    set = 37;
    for (int j = 0; j <= 2; j += 2) begin
      for (int o = -1; o <= 3; o++) begin
        for (int g = 1; g <= 4; g++) begin
          tag = 28'h0_C000 + 28'(64 * j + 4 * (o + 1) + g);
          // The set emptied, then way 0 word 5 written, then emptied again
          settle(base);
          st(j, make_addr(tag + 1, set, 7), 64'h61, base);
          settle(base);
          st(1, make_addr(tag, set, 5), 64'hC0FF_EE00_0000_0005, base);
          settle(base);
          st(j, make_addr(tag + 2, set, 6), 64'h62, base);
          settle(base);
          st(1, make_addr(tag, set, 0), 64'h0000_0000_0000_0071, base + 4);
          st(j, make_addr(tag + 3, set, 1), 64'h63, base + 4 + o);
          st(1, make_addr(tag, set, 5), 64'h0000_0000_0000_0075, base + 4 + g);
          wait_accepted();
        end
      end
    end
    wait_quiet();
  endtask

  // Every word of both ways of every set over stale macro contents. Both
  // lines of a set are written, the set is cleared from another core, and
  // both lines are allocated again with one word. Stores to the other
  // words, the first of them right behind the allocation, must each be
  // XORed against zero, and every word must then hit.
  task automatic stale_sweep();
    int        base;
    int        set;
    int        first;
    int        word;
    bit [27:0] tag;

    section("stores over stale contents in every word of both ways");
    for (int r = 0; r < 16; r++) begin
      first = (r % 2) ? 7 : 0;

      // Stale contents in both ways
      settle(base);
      for (int k = 0; k < 4; k++) begin
        set = 16 * k + r;
        for (int way = 0; way < 2; way++)
          for (int w = 0; w < 8; w++)
            st(k, make_addr(28'h0_E000 + 28'(2 * k + way), set, w), 64'(8'hA0 + 8'(16 * way + w)), base);
      end
      wait_accepted();

      // Cleared from the next core
      settle(base);
      for (int k = 0; k < 4; k++)
        st((k + 1) % 4, make_addr(28'h0_EF00 + 28'(k), 16 * k + r, 0), 64'h1, base + k);
      wait_accepted();

      // Allocation of way 0, then of way 1, each with its other words close behind
      for (int way = 0; way < 2; way++) begin
        settle(base);
        for (int k = 0; k < 4; k++) begin
          set = 16 * k + r;
          tag = 28'h0_E000 + 28'(2 * k + way);
          st(k, make_addr(tag, set, first), 64'(8'h10 + 8'(way)), base);
          // The other seven words, starting at a different one each round
          for (int i = 0; i < 7; i++) begin
            word = (i + r) % 7;
            if (word >= first) word++;
            st(k, make_addr(tag, set, word), 64'(8'h20 + 8'(16 * way + word)), base);
          end
        end
        wait_accepted();
      end

      // Every word of both lines hits
      settle(base);
      for (int k = 0; k < 4; k++) begin
        set = 16 * k + r;
        ld(k, make_addr(28'h0_E000 + 28'(2 * k), set, first), 64'h10, base);
        ld(k, make_addr(28'h0_E000 + 28'(2 * k + 1), set, first), 64'h11, base);
        for (int w = 0; w < 8; w++) begin
          if (w == first) continue;
          ld(k, make_addr(28'h0_E000 + 28'(2 * k), set, w), 64'(8'h20 + 8'(w)), base);
          ld(k, make_addr(28'h0_E000 + 28'(2 * k + 1), set, w), 64'(8'h30 + 8'(w)), base);
        end
      end
      wait_accepted();
    end
    wait_quiet();
  endtask

  // ==========================================================================
  // Landing of invalidations for all core pairs (DR-26)
  // ==========================================================================

  // Replacement and invalidation in one set of every core at a time, each
  // core on its own set
  task automatic set_sweep();
    int        base;
    int        set;
    bit [27:0] t;

    // Back to back the bypass decides, spaced apart the flops do
    section("replacement and invalidation in every set of every core");
    for (int r = 0; r < 128; r++) begin
      int gap;
      settle(base);
      for (int k = 0; k < 4; k++) begin
        gap = (r < 64) ? 0 : 1 + (r + k) % 7;
        set = (r + 16 * k) % 64;
        t   = 28'h0_C000 + 28'(16 * k) + ((r < 64) ? 28'h0 : 28'h8);
        st(k, make_addr(t + 0, set, 0), 64'h0, base);
        st(k, make_addr(t + 1, set, 0), 64'h0, base + gap);
        st(k, make_addr(t + 2, set, 0), 64'h0, base + 2 * gap);
        st(k, make_addr(t + 3, set, 0), 64'h0, base + 3 * gap);
        ld(k, make_addr(t + 2, set, 0), 64'h0, base + 4 * gap);
        ld(k, make_addr(t + 3, set, 0), 64'h0, base + 5 * gap);
        ld(k, make_addr(t + 0, set, 0), 64'h0, base + 6 * gap);
        ld(k, make_addr(t + 2, set, 0), 64'h0, base + 7 * gap);
        ld(k, make_addr(t + 3, set, 0), 64'h0, base + 8 * gap);
        ld(k, make_addr(t + 2, set, 1), 64'h0, base + 9 * gap);
        ld(k, make_addr(t + 2, set, 0), 64'h0, base + 10 * gap);
      end
      wait_accepted();
      base = now() + 2;
      for (int k = 0; k < 4; k++) begin
        set = (r + 16 * ((k + 3) % 4)) % 64;
        st(k, make_addr(28'h0_C0F0, set, 7), 64'h0, base);
      end
      for (int k = 0; k < 4; k++) begin
        set = (r + 16 * k) % 64;
        ld(k, make_addr(28'h0_C000 + 28'(16 * k) + ((r < 64) ? 28'h0 : 28'h8) + 2, set, 0), 64'h0, base + 12);
      end
    end
  endtask

  // One word in every set of every core, then all of them again: each set
  // keeps its lines while the others are written
  task automatic hold_sweep();
    int base;
    section("lines kept in every set while the others are written");
    settle(base);
    for (int s = 0; s < 64; s++)
      for (int k = 0; k < 4; k++)
        ld(k, make_addr(28'h0_D000 + 28'(k), s, s % 8), 64'(s + 256 * k), base);
    wait_accepted();
    settle(base);
    for (int s = 0; s < 64; s++)
      for (int k = 0; k < 4; k++)
        ld(k, make_addr(28'h0_D000 + 28'(k), s, s % 8), 64'(s + 256 * k), base);
    for (int k = 0; k < 4; k++)
      ld(k, make_addr(28'h0_D000 + 28'(k), 0, 1), 64'h1, base);

    // Random allocations over all sets, so that a set's replacement bit or
    // valid bits taken by another set's write show
    settle(base);
    for (int i = 0; i < 400; i++)
      for (int k = 0; k < 4; k++)
        ld(k, make_addr(28'h0_D000 + 28'(k) + 28'(16 * rnd_below(5)), rnd_below(64), rnd_below(2)),
           64'h0, base);
    wait_accepted();

    // Loads with no byte enabled tell present words from absent ones
    settle(base);
    for (int s = 0; s < 64; s++)
      for (int w = 0; w < 8; w++)
        for (int k = 0; k < 4; k++)
          ld(k, make_addr(28'h0_D000 + 28'(k), s, w), rnd64(), base, 8'h00);
    wait_quiet();
  endtask

  task automatic test_landing();
    int        base;
    int        pair;
    int        set;
    bit [39:0] a;
    op_t       store_op [12][int];
    op_t       load_op [12][int];
    op_t       op;
    int        first;
    int        gap;

    start_up();
    hold_sweep();
    set_sweep();
    for (int d = -1; d <= 7; d++) begin
      // Fill the load word in every pair's set on the loading core
      settle(base);
      pair = 0;
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++) begin
          if (i == j) continue;
          set = 2 + pair;
          ld(i, make_addr(28'h0_8000 + 28'(pair), set, 1), 64'h4000 + 64'(pair), base + pair);
          pair++;
        end
      settle(base);
      base += 2;
      pair = 0;
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++) begin
          if (i == j) continue;
          set = 2 + pair;
          op = mk(j, OP_STORE, make_addr(28'h0_8100 + 28'(pair), set, 6), 64'h9000 + 64'(pair));
          store_op[pair][d] = op;
          offer(op, base + 14 * pair);
          op = mk(i, OP_LOAD, make_addr(28'h0_8000 + 28'(pair), set, 1), 64'h4000 + 64'(pair));
          load_op[pair][d] = op;
          offer(op, base + 14 * pair + d);
          pair++;
        end
      wait_accepted();
      pair = 0;
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++) begin
          if (i == j) continue;
          foreach (sb.ops[n])
            if (sb.ops[n].core == i && sb.ops[n].kind == OP_LOAD && sb.ops[n].addr[11:6] == 6'(2 + pair)
                && sb.ops[n].cycle != base + 14 * pair + d)
              note($sformatf("landing pair %0d-%0d offset %0d: load accepted in %0d", j, i, d, sb.ops[n].cycle));
          pair++;
        end
      wait_quiet();
    end

    // Invalidation latency of each pair: the acceptance gap from the store
    // from which every later load of the other core misses
    pair = 0;
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++) begin
        if (i == j) continue;
        first = NEVER;
        for (int d = 7; d >= -1; d--) begin
          if (!sb.seen_cycle.exists(op_key(store_op[pair][d])) || !sb.seen_cycle.exists(op_key(load_op[pair][d]))) begin
            fail($sformatf("landing pair %0d-%0d offset %0d: operation not accepted", j, i, d));
            break;
          end
          gap = sb.seen_cycle[op_key(load_op[pair][d])] - sb.seen_cycle[op_key(store_op[pair][d])];
          if (!sb.seen_emitted.exists(op_key(load_op[pair][d]))) break;
          first = gap;
        end
        if (first == NEVER || first > 7)
          fail($sformatf("store of core %0d not seen by core %0d within 7 cycles", j, i));
        $display("INVALIDATION core_from=%0d core_to=%0d cycles=%0d", j, i, first == NEVER ? 99 : first);
        pair++;
      end
  endtask

  // ==========================================================================
  // Credit, order FIFO and a full trace path (DR-2, DR-3, DR-5, DR-12,
  // R2-5, R2-6)
  // ==========================================================================

  task automatic wait_all_stalled(int span, int timeout);
    int t0 = now();
    int still = 0;
    while (still < span) begin
      if (ret_ready == 4'b0) still++;
      else still = 0;
      if (now() - t0 > timeout) begin
        fail("readies did not stay low with the trace path stalled");
        return;
      end
      cycles(1);
    end
  endtask

  task automatic test_credit();
    int        base;
    int        h;
    int        n;
    bit [31:0] d;

    start_up();

    // Staggered stores fill the buffer, the order FIFO and every partition FIFO (DR-2)
    fnl_mode = 1;
    base = now() + 2;
    for (int i = 0; i < 1500; i++)
      for (int k = 0; k < 4; k++)
        st(k, make_addr(28'h0_9000 + 28'(k), 16 * k + (i % 16), (i / 16) % 8), rnd64(), base + 4 * i + k);
    wait_all_stalled(60, 9000);
    expect_reg(R_STATUS, 32'd2048, 32'h0000_0FFF, "LEVEL with the buffer full");
    for (int k = 0; k < 4; k++) offers[k].delete();

    // One slot at a time: one-byte load misses on core 0 (DR-3), stores on the
    // others (R2-5)
    for (int i = 0; i < 300; i++) begin
      ld(0, make_addr(28'h0_9100, 60, i % 8), 64'(i), now() + 1, 8'h01 << (i % 8));
      st(1 + (i % 3), make_addr(28'h0_9200, 61, i % 8), rnd64(), now() + 1);
    end
    fnl_mode = 2;
    fnl_pct  = 4;
    cycles(1500);
    fnl_mode = 1;
    wait_all_stalled(60, 9000);

    // Disable with everything full: readies return and no core hangs (DR-5)
    for (int k = 0; k < 4; k++) offers[k].delete();
    set_enable(1'b0);
    h = axi_hs_cycle;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 20; i++)
        st(k, make_addr(28'h0_9300, 62, i % 8), rnd64(), now() + 1);
    n = 0;
    while (!offers_done() && n < 200) begin
      cycles(1);
      n++;
    end
    if (!offers_done()) fail("cores hang after a disable with the FIFOs full (DR-5)");
    else $display("disable with full FIFOs: 80 operations accepted %0d cycles after the write", now() - h);

    // Enable with packets retained, then toggles with the order FIFO full (R2-5, R2-6)
    set_enable(1'b1);
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 6; i++)
        st(k, make_addr(28'h0_9400, 63, i), rnd64(), now() + 1 + i);
    cycles(80);
    for (int t = 0; t < 3; t++) begin
      set_enable(1'b0, 60);
      cycles(10 + 10 * t);
      set_enable(1'b1);
      cycles(80);
    end

    // Release: queued packets, then sync words, then the new packets
    fnl_mode = 0;
    wait_quiet(30000);
    expect_reg(R_STATUS, 32'd0, 32'h0000_0FFF, "LEVEL after the drain");

    // Packets of 19 bytes through every entry of every partition FIFO
    section("longest packets through every FIFO entry");
    fnl_mode = 2;
    fnl_pct  = 50;
    for (int i = 0; i < 70; i++)
      for (int k = 0; k < 4; k++) begin
        bit [63:0] d = rnd64() | 64'h0101_0101_0101_0101;
        op_t       op;
        ts_next[k] += 32'h0100_0001;
        op = make_op(k, OP_STORE, make_addr((i % 2) ? 28'hF00_0000 + 28'(k) : 28'h000_1000 + 28'(k),
                                            i % 64, i % 8), d, 8'hFF, ts_next[k]);
        offer(op, now() + 1);
      end
    wait_quiet();
    fnl_mode = 0;

    // A single store, then idle: the partial word is flushed (DR-12)
    section("DR-12 single store then idle");
    cycles(40);
    n = sb.pkts_total;
    st(2, make_addr(28'h0_9500, 7, 0), 64'h42, now() + 1);
    h = now();
    while (sb.pkts_total == n && now() - h < 120) cycles(1);
    if (sb.pkts_total == n) fail("single store did not reach the funnel after the idle flush (DR-12)");
    else $display("single store reached the funnel %0d cycles after it was offered", now() - h);
    traffic(300, 60);
  endtask

  // ==========================================================================
  // Enable changes (DR-5, DR-6, R2-4)
  // ==========================================================================

  task automatic test_enable();
    bit [31:0] st_value;
    int        base;

    start_up();

    // Stale tags after an enable toggle (DR-6)
    four_loads_before(1, 44);
    set_enable(1'b0);
    cycles(30);
    set_enable(1'b1);
    expect_sync();
    four_loads_after(1, 44);

    // Status around a fall
    traffic(100, 50);
    set_enable(1'b0);
    axi_read(R_STATUS, st_value);
    if (st_value[16] !== 1'b0 || st_value[17] !== 1'b1)
      fail($sformatf("STATUS %08h just after a disable, expected ENABLED 0 and HOLDOFF 1", st_value));
    cycles(40);
    expect_reg(R_STATUS, 32'h0, 32'h0003_0000, "ENABLED and HOLDOFF well after a disable");
    traffic(100, 50);
    set_enable(1'b1);
    expect_sync();
    expect_reg(R_STATUS, 32'h0001_0000, 32'h0003_0000, "ENABLED after the rise");

    // Quick disable and enable with stores in flight (R2-4)
    for (int gap = 0; gap < 24; gap += 3) begin
      fork
        traffic(140, 70, 3);
        begin
          cycles(50);
          set_enable(1'b0);
          cycles(gap);
          set_enable(1'b1);
        end
      join
    end
    wait_quiet();

    // Disable with packets queued behind a stalled funnel, enable again (DR-5)
    fnl_mode = 1;
    traffic(200, 60);
    set_enable(1'b0);
    traffic(100, 60);
    set_enable(1'b1);
    traffic(150, 60);
    fnl_mode = 0;
    wait_quiet();

    // Random funnel with toggles
    fnl_mode = 2;
    fnl_pct  = 50;
    for (int t = 0; t < 4; t++) begin
      fork
        traffic(200, 50);
        begin
          cycles(60 + 20 * t);
          set_enable(1'b0);
          cycles(5 * t);
          set_enable(1'b1);
        end
      join
    end
    fnl_mode = 0;
  endtask

  // ==========================================================================
  // SEC-DED and injection (DR-9, DR-11, DR-20)
  // ==========================================================================

  task automatic inject_single(int pos_a, int pos_b, bit en_b, int expect_corr,
                               bit [14:0] expect_synd);
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit [31:0] synd;
    bit [31:0] inj;
    axi_read(R_ECC_CORR, count_before);
    axi_write(R_INJECT, {16'd0, en_b, 7'(pos_b), 1'b1, 7'(pos_a)});
    store_burst(8);
    axi_read(R_ECC_CORR, count_after);
    if (count_after - count_before != 32'(expect_corr))
      fail($sformatf("INJECT %0d/%0d: ECC_CORR went from %0d to %0d, expected +%0d",
                     pos_a, pos_b, count_before, count_after, expect_corr));
    if (expect_corr > 0) begin
      axi_read(R_ECC_SYND, synd);
      if (synd[14:0] !== expect_synd)
        fail($sformatf("INJECT %0d/%0d: ECC_SYND %04h, expected %04h", pos_a, pos_b, synd[14:0], expect_synd));
    end
    axi_read(R_INJECT, inj);
    if (inj[7] !== 1'b0 || inj[15] !== 1'b0) fail($sformatf("INJECT still armed: %08h", inj));
  endtask

  task automatic inject_double(int pos_a, int pos_b, bit [14:0] expect_synd,
                               bit [31:0] preset = 32'h0);
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit [31:0] synd;
    if (preset != 0) axi_write(R_ECC_UNCORR, preset);
    axi_read(R_ECC_UNCORR, count_before);
    sb.markers_expected++;
    sync_mark = sb.syncs;
    axi_write(R_INJECT, {16'd0, 1'b1, 7'(pos_b), 1'b1, 7'(pos_a)});
    store_burst(8);
    expect_sync();
    wait_quiet();
    axi_read(R_ECC_UNCORR, count_after);
    if (count_after - count_before != ((count_before == '1) ? 32'd0 : 32'd1))
      fail($sformatf("double injection %0d/%0d: ECC_UNCORR went from %0d to %0d", pos_a, pos_b, count_before, count_after));
    axi_read(R_ECC_SYND, synd);
    if (synd[14:0] !== expect_synd)
      fail($sformatf("double injection %0d/%0d: ECC_SYND %04h, expected %04h", pos_a, pos_b, synd[14:0], expect_synd));
    expect_reg(R_STATUS, 32'h0004_0000, 32'h0004_0000, "UNCORR");
    // Decoding after the resynchronization
    traffic(150, 50);
    wait_quiet();
  endtask

  function automatic bit [14:0] synd_low(int pos);
    return {8'd0, single_syndrome(pos)};
  endfunction

  function automatic bit [14:0] synd_high(int pos);
    return {single_syndrome(pos - 39), 8'd0};
  endfunction

  task automatic test_ecc();
    bit [31:0] d;

    start_up();
    traffic(100, 40);
    wait_quiet();

    // Only a write to INJECT with EN_A or EN_B arms a flip
    axi_write(R_INJECT, 32'h0000_0909);
    store_burst(8);
    axi_write(r_rsvd(0), 32'h0000_8989);
    rsvd_count[0] = 32'h0000_8989;
    store_burst(8);
    expect_reg(R_ECC_CORR, 32'h0, 32'hFFFF_FFFF, "with no flip armed");
    expect_reg(R_INJECT, 32'h0000_0909, 32'h0000_FFFF, "after a write to another register");

    // Single flips in each half: data, check bits and the parity bit (DR-11)
    inject_single(5, 0, 1'b0, 1, synd_low(5));
    inject_single(33, 0, 1'b0, 1, synd_low(33));
    inject_single(38, 0, 1'b0, 1, synd_low(38));
    inject_single(46, 0, 1'b0, 1, synd_high(46));
    inject_single(74, 0, 1'b0, 1, synd_high(74));
    inject_single(77, 0, 1'b0, 1, synd_high(77));
    inject_single(0, 0, 1'b0, 1, synd_low(0));
    inject_single(31, 0, 1'b0, 1, synd_low(31));
    inject_single(70, 0, 1'b0, 1, synd_high(70));

    // One flip in each half, equal positions, and a position that flips nothing
    inject_single(4, 50, 1'b1, 2, synd_low(4) | synd_high(50));
    inject_single(12, 12, 1'b1, 1, synd_low(12));
    inject_single(100, 0, 1'b0, 0, 15'd0);
    inject_single(127, 127, 1'b1, 0, 15'd0);

    // Double flips in each half: marker, count, resynchronization (DR-11)
    inject_double(3, 10, {8'd0, 1'b0, position_code(3) ^ position_code(10)});
    inject_double(45, 60, {1'b0, position_code(6) ^ position_code(21), 8'd0});
    inject_double(20, 38, {8'd0, 1'b0, position_code(20)});
    inject_double(39, 71, {1'b0, position_code(0) ^ position_code(32), 8'd0});

    // Saturation of ECC_CORR (DR-20)
    axi_write(R_ECC_CORR, 32'hFFFF_FFFE);
    inject_single(7, 0, 1'b0, 1, synd_low(7));
    axi_write(R_INJECT, 32'h0000_0089);
    store_burst(8);
    expect_reg(R_ECC_CORR, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "saturated");
    inject_double(10, 11, {8'd0, 1'b0, position_code(10) ^ position_code(11)}, 32'hFFFF_FFFF);
    expect_reg(R_ECC_UNCORR, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "saturated");
    axi_write(R_ECC_UNCORR, 32'h0);
    expect_reg(R_STATUS, 32'h0, 32'h0004_0000, "UNCORR after clearing ECC_UNCORR");

    // One INJECT write flips exactly one word, after release on either parity (DR-9)
    for (int parity = 0; parity < 2; parity++) begin
      pulse_clk_reset(4, parity);
      expect_sync();
      expect_reg(R_ECC_CORR, 32'h0, 32'hFFFF_FFFF, "after rst_n");
      axi_write(R_INJECT, {16'd0, 8'h80 | 8'(10 + parity)});
      store_burst(12);
      expect_reg(R_ECC_CORR, 32'h1, 32'hFFFF_FFFF, $sformatf("one injection, parity %0d", parity));
      for (int k = 0; k < 4; k++)
        expect_reg(r_pkts(k), sb.pkts[k], 32'hFFFF_FFFF, $sformatf("CORE_PKTS[%0d], parity %0d", k, parity));
    end
    traffic(200, 50);
  endtask

  // ==========================================================================
  // Registers and counters (DR-20)
  // ==========================================================================

  task automatic check_counters(string when);
    for (int k = 0; k < 4; k++) begin
      if (sb.pkts_exact)
        expect_reg(r_pkts(k), sb.pkts[k], 32'hFFFF_FFFF, $sformatf("CORE_PKTS[%0d] %s", k, when));
      expect_reg(r_stalls(k), stall_count[k], 32'hFFFF_FFFF, $sformatf("CORE_STALLS[%0d] %s", k, when));
      expect_reg(r_rsvd(k), rsvd_count[k], 32'hFFFF_FFFF, $sformatf("CORE_RSVD[%0d] %s", k, when));
    end
  endtask

  // A stall on core 3 in cycle h + d, where h ends with the write of CORE_STALLS[3]
  task automatic write_event_collision(int d, bit [31:0] value, output int seen);
    int        t0;
    int        h;
    int        hs;
    bit [31:0] v;
    wait_quiet();
    cycles(4);
    t0 = now() + 8;
    h  = t0 + (axi_clk ? 3 : 4);
    st(3, make_addr(28'h0_A000, 9, 0), rnd64(), h + d - 5);
    ld(3, make_addr(28'h0_A000, 9, 1), rnd64(), h + d);
    while (now() < t0) cycles(1);
    axi_plain = 1'b1;
    axi_write(r_stalls(3), value);
    axi_plain = 1'b0;
    hs = axi_hs_cycle;
    wait_quiet();
    axi_read(r_stalls(3), v);
    stall_count[3] = v;
    seen = (v == value) ? 0 : (v == value + 1) ? 1 : 2;
    if (hs != h) begin
      note($sformatf("write of CORE_STALLS[3] took effect in %0d, planned %0d", hs, h));
      seen = -1;
    end
    if (seen == 2) fail($sformatf("CORE_STALLS[3] reads %08h after writing %08h with one stall at offset %0d",
                                  v, value, d));
  endtask

  task automatic test_registers();
    bit [31:0] d;
    bit [31:0] v;
    int        seen [8];
    int        first_counted;

    start_up(1'b0);

    // Reset values
    expect_reg(R_CTRL, 32'h0, 32'h0000_FF01, "CTRL reset");
    expect_reg(R_STATUS, 32'h0, 32'h0005_0FFF, "STATUS reset");
    expect_reg(R_ECC_CORR, 32'h0);
    expect_reg(R_ECC_UNCORR, 32'h0);
    expect_reg(R_ECC_SYND, 32'h0, 32'h0000_7F7F);
    expect_reg(R_INJECT, 32'h0, 32'h0000_FFFF);
    check_counters("at reset");

    // CTRL fields and strobes, with ENABLE kept 0
    axi_write(R_CTRL, 32'hFFFF_FE00, 4'b0010);
    expect_reg(R_CTRL, 32'h0000_FE00, 32'h0000_FF01, "RESYNC_PERIOD by strobe");
    axi_write(R_CTRL, 32'h0000_0000, 4'b0001);
    expect_reg(R_CTRL, 32'h0000_FE00, 32'h0000_FF01, "strobe of byte 0 only");
    expect_reg(12'h002, 32'h0000_FE00, 32'h0000_FF01, "bits 1:0 of the address");
    axi_write(R_CTRL, 32'h0, 4'b0010);

    // Unmapped offsets and read-only registers
    axi_write(12'h018, 32'hFFFF_FFFF);
    axi_write(12'h02C, 32'hFFFF_FFFF);
    axi_write(12'h060, 32'hFFFF_FFFF);
    expect_reg(12'h018, 32'h0);
    expect_reg(12'h01C, 32'h0);
    expect_reg(12'h02C, 32'h0);
    expect_reg(12'h060, 32'h0);
    expect_reg(12'hFFC, 32'h0);
    axi_write(R_ECC_SYND, 32'h0000_7F7F);
    expect_reg(R_ECC_SYND, 32'h0, 32'h0000_7F7F, "read-only");
    axi_write(R_STATUS, 32'hFFFF_FFFF);
    expect_reg(R_STATUS, 32'h0, 32'h0005_0FFF, "read-only");
    expect_reg(R_INJECT, 32'h0, 32'h0000_FFFF, "INJECT kept through writes to other offsets");

    // INJECT positions read back, and no arm without EN_A or EN_B
    axi_write(R_INJECT, 32'h0000_6464);
    expect_reg(R_INJECT, 32'h0000_6464, 32'h0000_FFFF, "positions");
    axi_write(R_INJECT, 32'h0);

    // Every counter loads the written bytes
    for (int r = 0; r < 14; r++) begin
      bit [11:0] a = (r == 0) ? R_ECC_CORR : (r == 1) ? R_ECC_UNCORR :
                     (r < 6) ? r_pkts(r - 2) : (r < 10) ? r_stalls(r - 6) : r_rsvd(r - 10);
      axi_write(a, 32'hA5A5_5A5A);
      expect_reg(a, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "full write");
      axi_write(a, 32'h1234_5678, 4'b0101);
      expect_reg(a, 32'hA534_5A78, 32'hFFFF_FFFF, "bytes 0 and 2");
      axi_write(12'(a + 1), 32'h0);
    end
    expect_reg(R_STATUS, 32'h0, 32'h0004_0000, "UNCORR after clearing");

    // Counters against the bench's own counts
    set_enable(1'b1);
    expect_sync();
    fnl_mode = 2;
    fnl_pct  = 30;
    traffic(600, 60, 4, 2);
    fnl_mode = 0;
    wait_quiet();
    check_counters("after traffic");

    // Saturation (DR-20)
    axi_write(r_pkts(1), 32'hFFFF_FFFC);
    sb.pkts[1] = 32'hFFFF_FFFC;
    axi_write(r_stalls(2), 32'hFFFF_FFF0);
    stall_count[2] = 32'hFFFF_FFF0;
    axi_write(r_rsvd(3), 32'hFFFF_FFFE);
    rsvd_count[3] = 32'hFFFF_FFFE;
    for (int i = 0; i < 40; i++) begin
      st(1, make_addr(28'h0_A100, 11, i % 8), rnd64(), now() + 1);
      st(2, make_addr(28'h0_A200, 12, i % 8), rnd64(), now() + 1);
      if (i < 4) offer(make_op(3, 2'(2 + i % 2), make_addr(28'h0_A300, 13, 0), rnd64(), 8'hFF, next_ts(3)), now() + 1);
    end
    wait_quiet();
    check_counters("near saturation");
    expect_reg(r_pkts(1), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "saturated");
    expect_reg(r_stalls(2), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "saturated");
    expect_reg(r_rsvd(3), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "saturated");

    // A write and an event in the same cycle (DR-20)
    first_counted = -99;
    for (int d = -3; d <= 4; d++) begin
      write_event_collision(d, 32'h0000_1000 + 32'(d + 3) * 32'h10, seen[d + 3]);
      if (seen[d + 3] == 1 && first_counted == -99) first_counted = d;
      if (seen[d + 3] == -1) continue;
      if (seen[d + 3] == 0 && first_counted != -99)
        fail($sformatf("stall at offset %0d lost after one at offset %0d was counted", d, first_counted));
    end
    if (first_counted == -99 && seen[7] != -1) fail("no stall after a counter write was counted");
    else $display("counter write: first stall counted at %0d cycles after the write", first_counted);

    // LEVEL follows the buffer
    fnl_mode = 1;
    traffic(200, 60);
    cycles(20);
    axi_read(R_STATUS, d);
    if (d[11:0] == 0 || d[11:0] > 12'd2048) fail($sformatf("LEVEL %0d with the funnel stalled", d[11:0]));
    fnl_mode = 0;
    wait_quiet();
    expect_reg(R_STATUS, 32'h0001_0000, 32'h0001_0FFF, "LEVEL after the drain");
    check_counters("at the end");
  endtask

  // ==========================================================================
  // Replay of the directed trace cases
  // ==========================================================================

  function automatic bit hex_digit(byte ch, output bit [3:0] v);
    if (ch >= "0" && ch <= "9") v = 4'(ch - "0");
    else if (ch >= "a" && ch <= "f") v = 4'(ch - "a" + 10);
    else if (ch >= "A" && ch <= "F") v = 4'(ch - "A" + 10);
    else return 1'b0;
    return 1'b1;
  endfunction

  // Packets of one line, byte 0 first
  function automatic void parse_packet(string line, ref bit [7:0] p[$]);
    bit [3:0] v;
    bit [7:0] b = '0;
    int       digits = 0;
    p.delete();
    for (int i = 0; i < line.len(); i++) begin
      if (hex_digit(line[i], v)) begin
        b = {b[3:0], v};
        digits++;
        if (digits == 2) begin
          p.push_back(b);
          digits = 0;
        end
      end else digits = 0;
    end
  endfunction

  function automatic bit comment_or_blank(string line);
    if (line.len() < 2) return 1'b1;
    return line.substr(0, 1) == "//";
  endfunction

  task automatic replay_case(string name);
    int        fd;
    string     line;
    int        n;
    int        core;
    int        offer_cycle;
    int        kind;
    bit [39:0] addr;
    bit [63:0] data;
    bit [7:0]  be;
    bit [31:0] ts;
    int        cycle0;
    int        nops = 0;
    bit [7:0]  p [$];

    int        offered [4][$];
    int        late = 0;

    section($sformatf("case %s", name));
    start_up();
    cycle0 = now() + 1;

    fd = $fopen({"tests/cases/", name, ".pkts"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read tests/cases/%s.pkts", name));
      return;
    end
    sb.case_pkts.delete();
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      if (comment_or_blank(line)) continue;
      parse_packet(line, p);
      if (p.size() > 0) sb.case_pkts.push_back(p);
    end
    $fclose(fd);

    fd = $fopen({"tests/cases/", name, ".ops"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read tests/cases/%s.ops", name));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      if (comment_or_blank(line)) continue;
      n = $sscanf(line, "%h %h %h %h %h %h %h", core, offer_cycle, kind, addr, data, be, ts);
      if (n != 7) begin
        fail($sformatf("%s.ops: unreadable line %s", name, line));
        continue;
      end
      offer(make_op(core, 2'(kind), addr, data, be, ts), cycle0 + offer_cycle);
      offered[core & 3].push_back(cycle0 + offer_cycle);
      nops++;
    end
    $fclose(fd);

    $display("case %s: %0d operations, %0d packets expected", name, nops, sb.case_pkts.size());
    sb.case_active = 1'b1;
    sb.case_syncs  = 1;
    clear_phase_log();
    phase_log = 1'b1;
    wait_quiet();
    phase_log = 1'b0;
    sb.case_active = 1'b0;

    // Accepted as the case intends: from the offer cycle, or the cycle after
    // the previous acceptance, and later only behind emitting operations' bubbles
    for (int k = 0; k < 4; k++) begin
      int prev = -1;
      for (int i = 0; i < phase_acc[k].size(); i++) begin
        int intended = (i < offered[k].size()) ? offered[k][i] : -1;
        bit bubble;
        if (prev + 1 > intended) intended = prev + 1;
        do begin
          bubble = 1'b0;
          for (int j = 0; j < i; j++) if (phase_acc[k][j] == intended - 5) bubble = 1'b1;
          if (bubble && phase_acc[k][i] > intended) intended++;
        end while (bubble && phase_acc[k][i] >= intended && phase_acc[k][i] != intended);
        if (phase_acc[k][i] != intended) begin
          late++;
          $display("case %s: core %0d operation %0d accepted in %0d, intended %0d", name, k, i,
                   phase_acc[k][i] - cycle0, intended - cycle0);
        end
        prev = phase_acc[k][i];
      end
    end
    if (late > 0) note($sformatf("case %s: %0d operations accepted later than the case intends", name, late));
    if (sb.case_pkts.size() != 0)
      fail($sformatf("case %s: %0d expected packets never came, first %s", name,
                     sb.case_pkts.size(), bytes_text(sb.case_pkts[0])));
  endtask

  task automatic test_cases();
    int    fd;
    string name;
    int    count = 0;
    fd = $fopen("tb/cases.txt", "r");
    if (fd == 0) begin
      fail("cannot read tb/cases.txt");
      return;
    end
    while (!$feof(fd)) begin
      name = "";
      if ($fscanf(fd, "%s", name) != 1) break;
      if (name.len() == 0) continue;
      replay_case(name);
      count++;
    end
    $fclose(fd);
    if (count == 0) fail("no trace case was replayed");
  endtask

  // ==========================================================================
  // Constrained-random traffic
  // ==========================================================================

  task automatic test_random();
    int toggles = seed % 2;
    start_up();
    for (int phase = 0; phase < 10; phase++) begin
      case (rnd_below(4))
        0: begin fnl_mode = 0; end
        1: begin fnl_mode = 2; fnl_pct = 20 + rnd_below(70); end
        2: begin fnl_mode = 1; end
        default: begin fnl_mode = 2; fnl_pct = 90; end
      endcase
      traffic(250 + rnd_below(250), 20 + rnd_below(80), 1 + rnd_below(4), 1 + rnd_below(4));
      if (fnl_mode == 1) fnl_mode = 0;
      if (toggles && chance(40)) begin
        fork
          traffic(120, 50, 2);
          begin
            cycles(30);
            set_enable(1'b0);
            cycles(rnd_below(30));
            set_enable(1'b1);
          end
        join
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    int unsigned s;
    for (int k = 0; k < 4; k++) begin
      cur_busy[k]       = 1'b0;
      ts_next[k]        = 32'(k * 1000);
      stall_count[k]    = 0;
      rsvd_count[k]     = 0;
      sb.pkts[k]        = 0;
      ret_type[k]       = '0;
      ret_addr[k]       = '0;
      ret_data[k]       = '0;
      ret_be[k]         = '0;
      ret_ts[k]         = '0;
    end
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    if ($value$plusargs("max_cycles=%d", max_cycles)) ;
    sb.verbose = $test$plusargs("verbose");
    s = 32'(seed);
    rng = new(s);
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    started = 1'b1;

    case (test_name)
      "workload":  test_workload();
      "resets":    test_resets();
      "ordering":  test_ordering();
      "landing":   test_landing();
      "credit":    test_credit();
      "enable":    test_enable();
      "ecc":       test_ecc();
      "registers": test_registers();
      "random":    test_random();
      "cases":     test_cases();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    bit [31:0] status;
    bit [31:0] count;
    fnl_mode = 0;
    wait_quiet(30000);
    cycles(40);
    if (!sb.idle()) fail("stream still owes packets at the end");
    if (sb.rx.size() != 0) fail($sformatf("%0d stream bytes left without a whole packet", sb.rx.size()));
    if (sb.markers_expected > 0) fail("armed double-bit injection gave no error marker");

    // Counters and status against the bench's own counts
    for (int k = 0; k < 4; k++) offers[k].delete();
    check_counters("at the end");
    axi_read(R_STATUS, status);
    if (status[11:0] !== 12'd0 || status[16] !== ctrl_enable || status[17] !== 1'b0)
      fail($sformatf("STATUS %08h at the end, expected LEVEL 0, ENABLED %0d, HOLDOFF 0", status, ctrl_enable));
    axi_read(R_ECC_UNCORR, count);
    if (status[18] !== (count != 0)) fail($sformatf("STATUS.UNCORR %0d with ECC_UNCORR %08h", status[18], count));
    $display("summary: %0d cycles, %0d packets, %0d words, %0d syncs, %0d markers, %0d notes",
             cyc, sb.pkts_total, sb.words, sb.syncs, sb.markers, notes);
    if (errors + sb.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors + sb.errors);
      $error("bench failed");
    end
    $finish;
  endtask

endmodule
