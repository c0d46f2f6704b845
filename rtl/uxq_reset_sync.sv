// Reset synchronizer that samples the raw active-low reset as data.
module uxq_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Both edges of the reset are synchronous, so the flops need no clear
  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
  end

  // Scan capture takes the reset straight from the pin
  assign rst_n = test_mode ? raw_rst_n : stage2;

endmodule
