// ==========================================================================
// scan_broken_link.v
// Bad input, chain 0 cut after its second flop
// ==========================================================================

module scan_tiny (clk, scan_en, data, scan_in, scan_out, result);
  input clk;
  input scan_en;
  input data;
  input [2:0] scan_in;
  output [2:0] scan_out;
  output result;
  wire q0_0, q0_1, q0_2;
  wire gclk, q1_0, q1_0_held, q1_1, q1_2, q1_3;
  wire si2_0, q2_0, q2_0_bar, q2_0_buf, q2_1, q2_2;
  wire mix;

  // Chain 0: three flops
  SDFHx1_ASAP7_75t_L f0_0 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(q0_0));
  SDFHx1_ASAP7_75t_L f0_1 (.CLK(clk), .D(q0_0), .SE(scan_en), .SI(q0_0), .QN(q0_1));
  SDFHx1_ASAP7_75t_L f0_2 (.CLK(clk), .D(mix), .SE(scan_en), .SI(data), .QN(q0_2));
  BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(q0_2), .Y(scan_out[0]));

  // Chain 1: four gated flops, a hold buffer after the first
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(data), .SE(scan_en), .GCLK(gclk));
  SDFHx2_ASAP7_75t_L f1_0 (.CLK(gclk), .D(q0_2), .SE(scan_en), .SI(scan_in[1]), .QN(q1_0));
  HB1xp67_ASAP7_75t_L hold_1 (.A(q1_0), .Y(q1_0_held));
  SDFHx1_ASAP7_75t_L f1_1 (.CLK(gclk), .D(q1_0), .SE(scan_en), .SI(q1_0_held), .QN(q1_1));
  SDFHx1_ASAP7_75t_SL f1_2 (.CLK(gclk), .D(q1_1), .SE(scan_en), .SI(q1_1), .QN(q1_2));
  SDFHx1_ASAP7_75t_L f1_3 (.CLK(gclk), .D(q1_2), .SE(scan_en), .SI(q1_2), .QN(q1_3));
  BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(q1_3), .Y(scan_out[1]));

  // Chain 2: an inverter at the input and a pair after the first flop
  INVx1_ASAP7_75t_L input_inverter (.A(scan_in[2]), .Y(si2_0));
  SDFHx1_ASAP7_75t_L f2_0 (.CLK(clk), .D(q1_3), .SE(scan_en), .SI(si2_0), .QN(q2_0));
  INVx1_ASAP7_75t_L pair_a (.A(q2_0), .Y(q2_0_bar));
  INVx1_ASAP7_75t_L pair_b (.A(q2_0_bar), .Y(q2_0_buf));
  SDFHx1_ASAP7_75t_L f2_1 (.CLK(clk), .D(q2_0), .SE(scan_en), .SI(q2_0_buf), .QN(q2_1));
  SDFHx1_ASAP7_75t_L f2_2 (.CLK(clk), .D(q2_1), .SE(scan_en), .SI(q2_1), .QN(q2_2));
  assign scan_out[2] = q2_2;

  // Spare flop, tied low and on no chain
  wire spare_low;
  TIELOx1_ASAP7_75t_L spare_tie (.L(spare_low));
  SDFHx1_ASAP7_75t_L spare_compare_0 (.CLK(clk), .D(spare_low), .SE(spare_low), .SI(spare_low), .QN());

  // Functional logic
  NAND2xp33_ASAP7_75t_L mix_gate (.A(q0_0), .B(q1_3), .Y(mix));
  INVx1_ASAP7_75t_L result_inverter (.A(q2_2), .Y(result));
endmodule
