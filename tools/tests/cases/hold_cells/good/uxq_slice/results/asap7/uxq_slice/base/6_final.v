module uxq_slice (clk,
    scan_in,
    scan_out);
 input clk;
 input scan_in;
 output scan_out;

 wire n1;
 wire n2;
 wire n3;

 SDFHx1_ASAP7_75t_L \key_q[1]$_DFF_P_  (.CLK(clk),
    .QN(n1),
    .D(n1),
    .SE(n1),
    .SI(n2));
 BUFx2_ASAP7_75t_L hold100 (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_L hold101 (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_L hold102 (.A(n1),
    .Y(n2));
 BUFx4_ASAP7_75t_L hold103 (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_L hold104 (.A(n1),
    .Y(n2));
 BUFx4_ASAP7_75t_L load_slew200 (.A(n1),
    .Y(n3));
 BUFx2_ASAP7_75t_L hold201 (.A(n1),
    .Y(n3));
 BUFx2_ASAP7_75t_SL hold300 (.A(n3),
    .Y(scan_out));
 TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule
