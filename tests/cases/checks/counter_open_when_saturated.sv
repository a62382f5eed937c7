// ==========================================================================
// counter_open_when_saturated.sv
// Event counter whose gate opens when saturated
// ==========================================================================

module dte_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  input  logic [1:0]  increment,
  output logic [31:0] count
);

  logic [32:0] sum;
  logic [31:0] written;
  logic        saturated;
  logic        load;
  logic        gated_clk;

  assign sum       = {1'b0, count} + {31'd0, increment};
  assign saturated = count == 32'hffff_ffff;
  assign load      = !rst_n || write || increment != 2'd0;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      written[8*b +: 8] = write_strobe[b] ? write_data[8*b +: 8] : count[8*b +: 8];
    end
  end

  dte_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // A write in the same cycle as an event wins
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count <= 32'd0;
    end else if (write) begin
      count <= written;
    end else begin
      count <= sum[32] ? 32'hffff_ffff : sum[31:0];
    end
  end

endmodule
