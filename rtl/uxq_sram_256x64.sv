// Wrapper of the 256x64 single-port key and stamp SRAM.
module uxq_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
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
  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
