// Netlist that still places the withdrawn 256x128 SRAM.
module withdrawn_sram (
  input         clk,
  input  [7:0]  addr_in,
  output [127:0] rd_out
);

  fakeram_256x128 u_bank (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (1'b0),
    .addr_in (addr_in),
    .wd_in   (128'b0),
    .rd_out  (rd_out)
  );

endmodule
