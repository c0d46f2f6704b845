// Cross-slice oldest select of each receive's winner.
module uxq_select
  import uxq_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,

  // SLICE RESULTS
  input  logic [SLICES-1:0]                               done_valid,
  input  logic [SLICES*RECEIVES_PER_PASS-1:0]             done_hit,
  input  logic [SLICES*RECEIVES_PER_PASS*STAMP_BITS-1:0]  done_stamp,
  input  logic [SLICES*RECEIVES_PER_PASS*SLOT_BITS-1:0]   done_slot,

  // CANDIDATES AND WINNERS
  output logic                                            select_valid,
  output logic [RECEIVES_PER_PASS*SLICES-1:0]             select_win,    // bit j*SLICES+s
  output logic [SLICES*RECEIVES_PER_PASS*STAMP_BITS-1:0]  select_stamp,
  output logic [SLICES*RECEIVES_PER_PASS*SLOT_BITS-1:0]   select_slot
);

  localparam int P = RECEIVES_PER_PASS;

  // Stamp a is newer than b when (a - b) mod 2^15 lies in 1 to 16383
  function automatic logic newer(input logic [STAMP_BITS-1:0] a, input logic [STAMP_BITS-1:0] b);
    logic [STAMP_BITS-1:0] difference;
    difference = a - b;
    return (difference != '0) && !difference[STAMP_BITS-1];
  endfunction

  // COMPLETION
  // Slices finish a pass in different cycles, and each holds its
  // result until the next pass runs, so the last one to finish fires.
  logic [SLICES-1:0] seen;
  logic              fire;

  assign fire = &(seen | done_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= '0;
      select_valid <= 1'b0;
    end
    else begin
      seen <= fire ? '0 : (seen | done_valid);
      select_valid <= fire;
    end
  end

  // ALL-PAIRS SELECT
  // Every candidate is compared with every other one. A slice beats a
  // later slice unless that one holds a strictly older hit, so the
  // lowest slice wins a tie.
  logic [P*SLICES-1:0] win;

  always_comb begin
    for (int j = 0; j < P; j++) begin
      logic [SLICES-1:0]            hit;
      logic [STAMP_BITS-1:0]        stamp [SLICES];
      logic [SLICES*SLICES-1:0]     beats;
      for (int s = 0; s < SLICES; s++) begin
        hit[s] = done_hit[s*P+j];
        stamp[s] = done_stamp[(s*P+j)*STAMP_BITS +: STAMP_BITS];
      end
      beats = '1;
      for (int s = 0; s < SLICES; s++) begin
        for (int u = s + 1; u < SLICES; u++) begin
          logic later_older;
          later_older = newer(stamp[s], stamp[u]);
          beats[s*SLICES+u] = !hit[u] || !later_older;
          beats[u*SLICES+s] = !hit[s] || later_older;
        end
      end
      for (int s = 0; s < SLICES; s++)
        win[j*SLICES+s] = hit[s] & (&beats[s*SLICES +: SLICES]);
    end
  end

  // ENTRY REGISTERS
  logic gated_clk;

  uxq_clock_gate u_gate (
    .clk       (clk),
    .enable    (fire | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      select_win <= '0;
    else
      select_win <= win;
  end

  always_ff @(posedge gated_clk) begin
    select_stamp <= done_stamp;
    select_slot <= done_slot;
  end

endmodule
