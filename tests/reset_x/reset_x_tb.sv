// ==========================================================================
// reset_x_tb.sv
// Four-state reset bench of dte_top
// ==========================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real HALF      = 0.5555;
  localparam int  FIRST     = 2;
  localparam int  HOLD      = 8;
  localparam int  RUN       = 48;
  localparam int  PULSE_CLK = 24;
  localparam int  PULSE_AXI = 34;

  // ========================================================================
  // Ports
  // ========================================================================
  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        ret0_valid, ret1_valid, ret2_valid, ret3_valid;
  logic        ret0_ready, ret1_ready, ret2_ready, ret3_ready;
  logic [1:0]  ret0_type, ret1_type, ret2_type, ret3_type;
  logic [39:0] ret0_addr, ret1_addr, ret2_addr, ret3_addr;
  logic [63:0] ret0_data, ret1_data, ret2_data, ret3_data;
  logic [7:0]  ret0_be, ret1_be, ret2_be, ret3_be;
  logic [31:0] ret0_ts, ret1_ts, ret2_ts, ret3_ts;
  logic        fnl_valid;
  logic        fnl_ready;
  logic [63:0] fnl_data;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en;
  logic [71:0] scan_in;
  logic [71:0] scan_out;

  dte_top dut (.*);

  // ========================================================================
  // Clocks
  // ========================================================================
  // axi_clk rises with every other rising edge of clk
  int edge_count = -1;

  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #HALF clk = 1'b1; axi_clk = 1'b1; edge_count++;
      #HALF clk = 1'b0;
      #HALF clk = 1'b1; edge_count++;
      #HALF clk = 1'b0; axi_clk = 1'b0;
    end
  end

  // ========================================================================
  // Stimulus
  // ========================================================================
  // Valids low and data unknown, so no data can reach a control output
  initial begin
    {ret0_valid, ret1_valid, ret2_valid, ret3_valid} = '0;
    {ret0_type, ret1_type, ret2_type, ret3_type}     = 'x;
    {ret0_addr, ret1_addr, ret2_addr, ret3_addr}     = 'x;
    {ret0_data, ret1_data, ret2_data, ret3_data}     = 'x;
    {ret0_be, ret1_be, ret2_be, ret3_be}             = 'x;
    {ret0_ts, ret1_ts, ret2_ts, ret3_ts}             = 'x;
    fnl_ready     = 1'b1;
    s_axi_awaddr  = 'x;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = 'x;
    s_axi_wstrb   = 'x;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    s_axi_araddr  = 'x;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    scan_en       = 1'b0;
    scan_in       = '0;
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
  end

  // Both resets from the first edge, then a one-edge pulse of each alone
  always @(negedge clk) begin
    rst_n     <= !(edge_count < HOLD || edge_count == PULSE_CLK);
    axi_rst_n <= !(edge_count < HOLD || edge_count == PULSE_AXI || edge_count == PULSE_AXI + 1);
  end

  // ========================================================================
  // Checks
  // ========================================================================
  // Sampled in the middle of each clk cycle, with k = 0 in both domains.
  // Every ready and valid is judged from the first cycle in reset (clk
  // cycle 2, axi_clk cycle 1), before any unit reset register has acted.
  int errors  = 0;
  int checked = 0;

  task automatic known(string name, logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20)
        $display("RESET_X FAIL cycle %0d: %s is %b", edge_count, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (edge_count >= FIRST) begin
      known("ret0_ready", ret0_ready);
      known("ret1_ready", ret1_ready);
      known("ret2_ready", ret2_ready);
      known("ret3_ready", ret3_ready);
      known("fnl_valid", fnl_valid);
      known("s_axi_awready", s_axi_awready);
      known("s_axi_wready", s_axi_wready);
      known("s_axi_arready", s_axi_arready);
      known("s_axi_bvalid", s_axi_bvalid);
      known("s_axi_rvalid", s_axi_rvalid);
      checked++;
    end
    if (edge_count == RUN) begin
      if (errors == 0)
        $display("RESET_X PASS %0d cycles checked", checked);
      else
        $error("RESET_X FAIL %0d unknown outputs in %0d cycles", errors, checked);
      $finish;
    end
  end

endmodule
