// Pairwise wrap-aware age order of the sixteen stamps of a row.
module uxq_age_matrix
  import uxq_pkg::*;
(
  input  logic                                 clk,
  input  logic [COLUMNS*FIELD_BITS-1:0]        row_fields,
  output logic [COLUMNS*(COLUMNS-1)/2-1:0]     newer         // pair (a, b), a < b: a is newer than b
);

  localparam int PAIRS = COLUMNS * (COLUMNS - 1) / 2;

  logic [PAIRS-1:0] order;

  localparam int TREE_BITS = 1 << $clog2(STAMP_BITS - 3);

  function automatic int pair_index(input int a, input int b);
    return a * (2 * COLUMNS - 1 - a) / 2 + b - a - 1;
  endfunction

  // Stamp a is newer than b when (a - b) mod 2^15 lies in 1 to 16383. The stamps of one
  // slice share their two low bits, so only bits 14:2 are compared. The borrow into the top
  // bit comes from a tree compare instead of a ripple subtraction.
  function automatic logic stamp_newer(input logic [STAMP_BITS-1:0] a, input logic [STAMP_BITS-1:0] b);
    logic [TREE_BITS-1:0] below;
    logic [TREE_BITS-1:0] equal;
    below = '0;
    equal = '1;
    for (int n = 0; n < STAMP_BITS - 3; n++) begin
      below[n] = !a[n + 2] && b[n + 2];
      equal[n] = a[n + 2] == b[n + 2];
    end
    for (int span = 1; span < TREE_BITS; span = 2 * span) begin
      for (int n = 0; n < TREE_BITS; n = n + 2 * span) begin
        below[n] = below[n + span] || (equal[n + span] && below[n]);
        equal[n] = equal[n + span] && equal[n];
      end
    end
    return !(equal[0] && (a[STAMP_BITS-1] == b[STAMP_BITS-1]))
           && !(a[STAMP_BITS-1] ^ b[STAMP_BITS-1] ^ below[0]);
  endfunction

  // PAIR COMPARES
  always_comb begin
    for (int a = 0; a < COLUMNS; a++) begin
      for (int b = a + 1; b < COLUMNS; b++)
        order[pair_index(a, b)] = stamp_newer(row_fields[a*FIELD_BITS +: STAMP_BITS], row_fields[b*FIELD_BITS +: STAMP_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    newer <= order;
  end

endmodule
