// Reset synchronizer that samples the raw active-low reset as data, with delayed copies.
module uxq_reset_sync #(
  parameter int                TAPS = 1,
  parameter logic [4*TAPS-1:0] DELAYS = '0       // cycles behind the synchronizer, four bits a tap
) (
  input  logic            clk,
  input  logic            raw_rst_n,
  input  logic            test_mode,
  output logic [TAPS-1:0] rst_n
);

  // SYNCHRONIZER
  // Both edges of the reset are synchronous, so the flops need no clear
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
  end

  // TEST BYPASS
  // Scan capture takes every tap straight from the pin. The select is built from kit cells
  // because a synthesized mux can keep a consensus term, through which the raw reset still
  // reaches the reset loads when case analysis sets test_mode to 0. A change of test_mode
  // can pulse a tap, which is harmless since every load samples it as synchronous data.
  logic functional;
  logic raw_term;

  INVx1_ASAP7_75t_L u_functional (
    .A (test_mode),
    .Y (functional)
  );

  AND2x2_ASAP7_75t_L u_raw (
    .A (raw_rst_n),
    .B (test_mode),
    .Y (raw_term)
  );

  // TAPS
  // Each tap has a delay chain of its own, so that its last register can be placed near
  // its loads.
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    localparam int DELAY = int'(DELAYS[4*k +: 4]);

    logic [DELAY:0] chain;
    logic           synchronized_term;

    assign chain[0] = stage2;

    for (genvar d = 1; d <= DELAY; d++) begin : g_delay
      always_ff @(posedge clk)
        chain[d] <= chain[d-1];
    end

    AND2x2_ASAP7_75t_L u_synchronized (
      .A (chain[DELAY]),
      .B (functional),
      .Y (synchronized_term)
    );

    OR2x2_ASAP7_75t_L u_select (
      .A (raw_term),
      .B (synchronized_term),
      .Y (rst_n[k])
    );
  end

endmodule
