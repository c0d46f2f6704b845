// Running oldest hit of one receive over the rows of a pass.
module uxq_running
  import uxq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 valid,         // a scanned row reaches the row select
  input  logic                                 first,         // first row of the pass
  input  logic                                 row_hit,
  input  logic [STAMP_BITS-1:0]                row_stamp,
  input  logic [POINTER_BITS-1:0]              row_slot,
  input  logic [GROUPS*WORD_BITS-1:0]          row_words,
  output logic                                 running_hit,
  output logic [STAMP_BITS-1:0]                running_stamp,
  output logic [POINTER_BITS-1:0]              running_slot,
  output logic [WORD_BITS-1:0]                 running_word
);

  localparam int TREE_BITS = 1 << $clog2(STAMP_BITS - 3);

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

  logic                  update_entry;
  logic                  update_word;
  logic                  first_entry;
  logic                  first_word;
  logic                  row_older;
  logic                  take_entry;
  logic                  take_word;
  logic [WORD_BITS-1:0]  row_word;

  // UPDATE ENABLES
  // Each receive keeps its own copies of the stage enables, one for the 64-bit word and one
  // for the rest, because a shared enable drives about 150 loads in this one-cycle stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_entry <= 1'b0;
      update_word <= 1'b0;
    end
    else begin
      update_entry <= valid;
      update_word <= valid;
    end
  end

  always_ff @(posedge clk) begin
    first_entry <= first;
    first_word <= first;
  end

  // WRAP-AWARE COMPARE
  assign row_older = stamp_newer(running_stamp, row_stamp);
  assign take_entry = update_entry && (first_entry || (row_hit && (!running_hit || row_older)));
  assign take_word = update_word && (first_word || (row_hit && (!running_hit || row_older)));

  // WORD OF THE HIT
  always_comb begin
    row_word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (row_slot[COLUMN_BITS-1:2] == 2'(g))
        row_word = row_words[g*WORD_BITS +: WORD_BITS];
    end
  end

  // RUNNING REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      running_hit <= 1'b0;
    else if (take_entry)
      running_hit <= row_hit;
  end

  always_ff @(posedge clk) begin
    if (take_entry) begin
      running_stamp <= row_stamp;
      running_slot <= row_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (take_word)
      running_word <= row_word;
  end

endmodule
