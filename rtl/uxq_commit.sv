// Post-order commit of a pass in one cycle, and the claims to the slices.
module uxq_commit
  import uxq_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,

  // WINNERS
  input  logic                                            select_valid,
  input  logic [RECEIVES_PER_PASS-1:0]                    win_hit,
  input  logic [RECEIVES_PER_PASS*2-1:0]                  win_slice,
  input  logic [RECEIVES_PER_PASS*SLOT_BITS-1:0]          win_slot,
  input  logic [RECEIVES_PER_PASS*STAMP_BITS-1:0]         win_stamp,

  // LANES
  input  logic [RECEIVES_PER_PASS-1:0]                    lane_valid,
  input  logic [RECEIVES_PER_PASS*RECEIVES_PER_PASS-1:0]  lane_older,

  // DECISION
  output logic                                            decision_valid,
  output logic [RECEIVES_PER_PASS-1:0]                    commit,        // with decision_valid only
  output logic [RECEIVES_PER_PASS-1:0]                    research,
  output logic                                            claim_valid,
  output logic [SLICES*RECEIVES_PER_PASS-1:0]             claim_hit,

  // PASS SUMMARY
  output logic                                            removal_valid,
  output logic [SLICES*$clog2(RECEIVES_PER_PASS+1)-1:0]   removal_count,
  output logic [$clog2(RECEIVES_PER_PASS+1)-1:0]          removal_total,
  output logic [$clog2(RECEIVES_PER_PASS+1)-1:0]          return_count,
  output logic [31:0]                                     research_total
);

  localparam int P = RECEIVES_PER_PASS;
  localparam int PAIRS = P * (P - 1) / 2;
  localparam int COUNT_BITS = $clog2(RECEIVES_PER_PASS + 1);

  function automatic int pair_index(input int first, input int second);
    return first * P - first * (first + 1) / 2 + second - first - 1;
  endfunction

  localparam int LOW_BITS = STAMP_BITS - 1;
  localparam int TREE_BITS = 1 << $clog2(LOW_BITS);

  // Wrap-aware stamp compare with a tree for the borrow of the low bits, as in
  // uxq_select. Equal stamps give 1, which no reader sees, since the decision reads the
  // compare only for different winners.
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

  function automatic logic [COUNT_BITS-1:0] count_ones(input logic [P-1:0] bits);
    logic [COUNT_BITS-1:0] total;
    total = '0;
    for (int j = 0; j < P; j++)
      total = total + COUNT_BITS'(bits[j]);
    return total;
  endfunction

  // PAIRWISE COMPARES
  logic [PAIRS-1:0] same;
  logic [PAIRS-1:0] second_newer;

  always_comb begin
    for (int a = 0; a < P; a++) begin
      for (int b = a + 1; b < P; b++) begin
        same[pair_index(a, b)] = win_hit[a] && win_hit[b]
                                 && (win_slice[a*2 +: 2] == win_slice[b*2 +: 2])
                                 && (win_slot[a*SLOT_BITS +: SLOT_BITS] == win_slot[b*SLOT_BITS +: SLOT_BITS]);
        second_newer[pair_index(a, b)] = newer(win_stamp[b*STAMP_BITS +: STAMP_BITS],
                                               win_stamp[a*STAMP_BITS +: STAMP_BITS]);
      end
    end
  end

  function automatic logic same_winner(input logic [PAIRS-1:0] pairs, input int a, input int b);
    if (a < b)
      return pairs[pair_index(a, b)];
    return pairs[pair_index(b, a)];
  endfunction

  // Winner of j younger than winner of k, for winners that differ
  function automatic logic younger(input logic [PAIRS-1:0] pairs, input int j, input int k);
    if (k < j)
      return pairs[pair_index(k, j)];
    return !pairs[pair_index(j, k)];
  endfunction

  // POST-ORDER DECISION
  // The oldest winner among the receives that search again always belongs to a receive with an
  // older duplicate. A hit is therefore tested for equality against every older winner, and for
  // age only against the winners of older receives with a duplicate.
  logic [P-1:0] duplicate;
  logic [P-1:0] again;

  always_comb begin
    for (int j = 0; j < P; j++) begin
      duplicate[j] = 1'b0;
      for (int k = 0; k < P; k++) begin
        if (k != j)
          duplicate[j] = duplicate[j] | (lane_older[k*P+j] & same_winner(same, k, j));
      end
    end
    for (int j = 0; j < P; j++) begin
      again[j] = duplicate[j];
      for (int k = 0; k < P; k++) begin
        if (k != j)
          again[j] = again[j] | (lane_older[k*P+j] & duplicate[k] & younger(second_newer, j, k));
      end
      again[j] = again[j] & win_hit[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      claim_valid <= 1'b0;
      commit <= '0;
      research <= '0;
      claim_hit <= '0;
    end
    else begin
      decision_valid <= select_valid;
      claim_valid <= select_valid;
      commit <= select_valid ? (lane_valid & ~again) : '0;
      if (select_valid) begin
        research <= again;
        for (int s = 0; s < SLICES; s++) begin
          for (int j = 0; j < P; j++)
            claim_hit[s*P+j] <= win_hit[j] & !again[j] & (win_slice[j*2 +: 2] == 2'(s));
        end
      end
    end
  end

  // PASS SUMMARY
  // The re-search counter adds a registered count a cycle after the decision, and its
  // halves step separately, which keeps the carry chain at 16 bits.
  logic [COUNT_BITS-1:0] research_count;
  logic [16:0]           research_low;

  assign research_low = {1'b0, research_total[15:0]} + 17'(research_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      removal_valid <= 1'b0;
      removal_count <= '0;
      removal_total <= '0;
      return_count <= '0;
      research_count <= '0;
      research_total <= '0;
    end
    else begin
      removal_valid <= decision_valid;
      if (decision_valid) begin
        for (int s = 0; s < SLICES; s++)
          removal_count[s*COUNT_BITS +: COUNT_BITS] <= count_ones(claim_hit[s*P +: P]);
        removal_total <= count_ones(commit & win_hit);
        return_count <= COUNT_BITS'(P) - count_ones(commit);
        research_count <= count_ones(research);
      end
      if (removal_valid) begin
        research_total[15:0] <= research_low[15:0];
        if (research_low[16])
          research_total[31:16] <= research_total[31:16] + 1'b1;
      end
    end
  end

endmodule
