// Cross-slice oldest select of each receive's winner.
module uxq_select
  import uxq_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,
  input  logic [RECEIVES_PER_PASS-1:0]                    lane_valid,

  // CAPTURED SLICE RESULTS
  input  logic [SLICES-1:0]                               done_valid,
  input  logic [SLICES*RECEIVES_PER_PASS-1:0]             done_hit,
  input  logic [SLICES*RECEIVES_PER_PASS*STAMP_BITS-1:0]  done_stamp,
  input  logic [SLICES*RECEIVES_PER_PASS*SLOT_BITS-1:0]   done_slot,

  // WINNERS
  output logic                                            select_valid,
  output logic [RECEIVES_PER_PASS-1:0]                    win_hit,
  output logic [RECEIVES_PER_PASS*2-1:0]                  win_slice,
  output logic [RECEIVES_PER_PASS*SLOT_BITS-1:0]          win_slot,
  output logic [RECEIVES_PER_PASS*STAMP_BITS-1:0]         win_stamp
);

  localparam int P = RECEIVES_PER_PASS;

  localparam int LOW_BITS = STAMP_BITS - 1;
  localparam int TREE_BITS = 1 << $clog2(LOW_BITS);

  // Stamp a is newer than b when (a - b) mod 2^15 lies in 1 to 16383. Hits of two
  // slices always differ in their low two stamp bits, so bit 14 of the difference
  // decides alone. It takes the borrow of the low bits, which a tree compare gives in
  // log2 levels instead of a ripple.
  function automatic logic newer(input logic [STAMP_BITS-1:0] a, input logic [STAMP_BITS-1:0] b);
    logic [TREE_BITS-1:0] below;
    logic [TREE_BITS-1:0] equal;
    for (int i = 0; i < TREE_BITS; i++) begin
      below[i] = (i < LOW_BITS) ? (!a[i] & b[i]) : 1'b0;
      equal[i] = (i < LOW_BITS) ? (a[i] ~^ b[i]) : 1'b1;
    end
    for (int span = 1; span < TREE_BITS; span = span * 2) begin
      for (int i = 0; i < TREE_BITS; i = i + 2 * span) begin
        below[i] = below[i+span] | (equal[i+span] & below[i]);
        equal[i] = equal[i+span] & equal[i];
      end
    end
    return !(a[LOW_BITS] ^ b[LOW_BITS] ^ below[0]);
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
  logic [SLICES-1:0] win [P];

  always_comb begin
    for (int j = 0; j < P; j++) begin
      logic [SLICES-1:0]        hit;
      logic [STAMP_BITS-1:0]    stamp [SLICES];
      logic [SLICES*SLICES-1:0] beats;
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
        win[j][s] = hit[s] & (&beats[s*SLICES +: SLICES]);
    end
  end

  // WINNER MUX
  logic [P-1:0]          hit_next;
  logic [1:0]            slice_next [P];
  logic [SLOT_BITS-1:0]  slot_next [P];
  logic [STAMP_BITS-1:0] stamp_next [P];

  always_comb begin
    for (int j = 0; j < P; j++) begin
      hit_next[j] = lane_valid[j] & (|win[j]);
      slice_next[j] = '0;
      slot_next[j] = '0;
      stamp_next[j] = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (win[j][s]) begin
          slice_next[j] = slice_next[j] | 2'(s);
          slot_next[j] = slot_next[j] | done_slot[(s*P+j)*SLOT_BITS +: SLOT_BITS];
          stamp_next[j] = stamp_next[j] | done_stamp[(s*P+j)*STAMP_BITS +: STAMP_BITS];
        end
      end
    end
  end

  // WINNER REGISTERS
  // The winners hold until the next pass fires, which is long after the
  // result walk has read them.
  logic gated_clk;

  uxq_clock_gate u_gate (
    .clk       (clk),
    .enable    (fire | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      win_hit <= '0;
    else
      win_hit <= hit_next;
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < P; j++) begin
      win_slice[j*2 +: 2] <= slice_next[j];
      win_slot[j*SLOT_BITS +: SLOT_BITS] <= slot_next[j];
      win_stamp[j*STAMP_BITS +: STAMP_BITS] <= stamp_next[j];
    end
  end

endmodule
