// Masked compare of one key column against every receive of the pass.
module uxq_compare
  import uxq_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic                                   capture,        // the bank was read last cycle
  input  logic [KEY_BITS-1:0]                    read_key,
  input  logic [RECEIVES_PER_PASS*KEY_BITS-1:0]  receive_key,
  input  logic [RECEIVES_PER_PASS*KEY_BITS-1:0]  receive_mask,
  input  logic [RECEIVES_PER_PASS-1:0]           eligible,
  output logic [RECEIVES_PER_PASS-1:0]           hit
);

  localparam int P = RECEIVES_PER_PASS;

  logic                       key_clk;
  logic [KEY_BITS-1:0]        key;
  logic [P-1:0]               match;

  // SRAM OUTPUT REGISTER
  uxq_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key <= read_key;
  end

  // MASKED COMPARE
  always_comb begin
    for (int i = 0; i < P; i++) begin
      match[i] = ~|((key ^ receive_key[i*KEY_BITS +: KEY_BITS]) & ~receive_mask[i*KEY_BITS +: KEY_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    hit <= match & eligible;
  end

endmodule
