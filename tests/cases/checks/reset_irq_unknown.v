// The flops of reset_irq_good.v with the reset gate of apb_irq taken out, so that apb_irq keeps its unknown start.
module uxq (clk,
    rst_n,
    apb_pclk,
    apb_presetn,
    scan_en,
    test_mode,
    res_ready,
    arr_ready,
    rcv_ready,
    res_valid,
    apb_pready,
    apb_pslverr,
    apb_irq);
 input clk;
 input rst_n;
 input apb_pclk;
 input apb_presetn;
 input scan_en;
 input test_mode;
 input res_ready;
 output arr_ready;
 output rcv_ready;
 output res_valid;
 output apb_pready;
 output apb_pslverr;
 output apb_irq;

 wire core_n;
 wire core_q;
 wire core_next;
 wire apb_n;
 wire apb_q;
 wire apb_next;
 wire irq_n;

 AND2x2_ASAP7_75t_L core_reset (.A(core_q),
    .B(rst_n),
    .Y(core_next));
 DFFHQNx1_ASAP7_75t_L core_flop (.CLK(clk),
    .D(core_next),
    .QN(core_n));
 INVx1_ASAP7_75t_L core_inverter (.A(core_n),
    .Y(core_q));
 BUFx2_ASAP7_75t_L arr_buffer (.A(core_q),
    .Y(arr_ready));
 BUFx2_ASAP7_75t_L rcv_buffer (.A(core_q),
    .Y(rcv_ready));
 BUFx2_ASAP7_75t_L res_buffer (.A(core_q),
    .Y(res_valid));
 AND2x2_ASAP7_75t_L apb_reset (.A(apb_q),
    .B(apb_presetn),
    .Y(apb_next));
 DFFHQNx1_ASAP7_75t_L apb_flop (.CLK(apb_pclk),
    .D(apb_next),
    .QN(apb_n));
 INVx1_ASAP7_75t_L apb_inverter (.A(apb_n),
    .Y(apb_q));
 BUFx2_ASAP7_75t_L pready_buffer (.A(apb_q),
    .Y(apb_pready));
 BUFx2_ASAP7_75t_L pslverr_buffer (.A(apb_q),
    .Y(apb_pslverr));
 DFFHQNx1_ASAP7_75t_L irq_flop (.CLK(apb_pclk),
    .D(apb_irq),
    .QN(irq_n));
 INVx1_ASAP7_75t_L irq_inverter (.A(irq_n),
    .Y(apb_irq));
endmodule
