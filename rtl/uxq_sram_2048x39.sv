// Wrapper of the 2048x39 single-port descriptor SRAM.
module uxq_sram_2048x39 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  // CLOCK GATE
  // The macro samples its pins only where ce_in is set, so its clock runs in those cycles alone.
  // The gate takes ce_in as it reaches the macro, because a registered copy would come a cycle late.
  logic macro_clk;

  uxq_clock_gate u_gate (
    .clk       (clk),
    .enable    (ce_in),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // MACRO
  fakeram7_2048x39 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
