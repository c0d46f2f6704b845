// The chains of scan_latch.v with chain 0's latch moved between scan_in[0] and the first flop, and
// chain 1's latch, with the inverter behind it but not the one ahead of it, moved between the last
// flop and the port buffer, so that chain 1 does not invert. Both latches are open in the low phase,
// so neither adds a cycle.
module scan_case (clk,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_a;
 wire clk_b;
 wire enable;
 wire a0;
 wire a1;
 wire a1_hold;
 wire a2;
 wire b0;
 wire b1;
 wire b2;
 wire b3;
 wire b_in;
 wire d1;
 wire d2;
 wire scan_lockup_0_0_q;
 wire scan_lockup_1_0_q;
 wire lockup_1_n;

 ICGx1_ASAP7_75t_L gate_a (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(clk_a));
 ICGx1_ASAP7_75t_L gate_b (.CLK(clk),
    .ENA(test_mode),
    .SE(scan_en),
    .GCLK(clk_b));
 INVx1_ASAP7_75t_L enable_inverter (.A(test_mode),
    .Y(enable));
 SDFHx1_ASAP7_75t_L flop_a0 (.CLK(clk_a),
    .D(data_in),
    .SE(scan_en),
    .SI(a1_hold),
    .QN(a0));
 SDFHx1_ASAP7_75t_L flop_a1 (.CLK(clk_a),
    .D(a0),
    .SE(scan_en),
    .SI(a0),
    .QN(a1));
 DLLx1_ASAP7_75t_L scan_lockup_0_0 (.D(scan_in[0]),
    .CLK(clk_a),
    .Q(scan_lockup_0_0_q));
 BUFx2_ASAP7_75t_L hold_buffer0 (.A(scan_lockup_0_0_q),
    .Y(a1_hold));
 SDFHx1_ASAP7_75t_L flop_a2 (.CLK(clk_b),
    .D(d1),
    .SE(scan_en),
    .SI(a1),
    .QN(a2));
 INVx1_ASAP7_75t_L out_inverter0 (.A(a2),
    .Y(scan_out[0]));
 AND2x2_ASAP7_75t_L logic0 (.A(a1),
    .B(b1),
    .Y(d1));
 INVx1_ASAP7_75t_L in_inverter1 (.A(scan_in[1]),
    .Y(b_in));
 SDFHx1_ASAP7_75t_L flop_b0 (.CLK(clk_b),
    .D(data_in),
    .SE(scan_en),
    .SI(b_in),
    .QN(b0));
 SDFHx2_ASAP7_75t_L flop_b1 (.CLK(clk_b),
    .D(b0),
    .SE(scan_en),
    .SI(b0),
    .QN(b1));
 DLLx1_ASAP7_75t_L scan_lockup_1_0 (.D(b3),
    .CLK(clk),
    .Q(scan_lockup_1_0_q));
 INVx1_ASAP7_75t_L lockup_inverter2 (.A(scan_lockup_1_0_q),
    .Y(lockup_1_n));
 SDFHx1_ASAP7_75t_SL flop_b2 (.CLK(clk),
    .D(d2),
    .SE(scan_en),
    .SI(b1),
    .QN(b2));
 SDFHx1_ASAP7_75t_L flop_b3 (.CLK(clk),
    .D(b2),
    .SE(scan_en),
    .SI(b2),
    .QN(b3));
 OR2x2_ASAP7_75t_L logic1 (.A(a2),
    .B(b2),
    .Y(d2));
 BUFx2_ASAP7_75t_L out_buffer1 (.A(lockup_1_n),
    .Y(scan_out[1]));
 INVx1_ASAP7_75t_L data_inverter (.A(b3),
    .Y(data_out));
endmodule
