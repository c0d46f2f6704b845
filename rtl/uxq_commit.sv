// Post-order commit of a pass over two cycles, and the claims to the slices.
module uxq_commit
  import uxq_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,

  // SELECT
  input  logic                                            select_valid,
  input  logic [RECEIVES_PER_PASS*SLICES-1:0]             select_win,
  input  logic [SLICES*RECEIVES_PER_PASS*STAMP_BITS-1:0]  select_stamp,
  input  logic [SLICES*RECEIVES_PER_PASS*SLOT_BITS-1:0]   select_slot,

  // LANES
  input  logic [RECEIVES_PER_PASS-1:0]                    lane_valid,
  input  logic [RECEIVES_PER_PASS*RECEIVES_PER_PASS-1:0]  lane_older,

  // WINNERS
  output logic [RECEIVES_PER_PASS-1:0]                    win_hit,
  output logic [RECEIVES_PER_PASS*2-1:0]                  win_slice,
  output logic [RECEIVES_PER_PASS*SLOT_BITS-1:0]          win_slot,

  // DECISION
  output logic                                            decision_valid,
  output logic [RECEIVES_PER_PASS-1:0]                    commit,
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

  function automatic logic newer(input logic [STAMP_BITS-1:0] a, input logic [STAMP_BITS-1:0] b);
    logic [STAMP_BITS-1:0] difference;
    difference = a - b;
    return (difference != '0) && !difference[STAMP_BITS-1];
  endfunction

  function automatic logic [COUNT_BITS-1:0] count_ones(input logic [P-1:0] bits);
    logic [COUNT_BITS-1:0] total;
    total = '0;
    for (int j = 0; j < P; j++)
      total = total + COUNT_BITS'(bits[j]);
    return total;
  endfunction

  // STAGE 1: WINNER OF EACH RECEIVE
  logic [P-1:0]            hit;
  logic [1:0]              slice [P];
  logic [SLOT_BITS-1:0]    slot [P];
  logic [STAMP_BITS-1:0]   stamp [P];

  always_comb begin
    for (int j = 0; j < P; j++) begin
      hit[j] = lane_valid[j] & (|select_win[j*SLICES +: SLICES]);
      slice[j] = '0;
      slot[j] = '0;
      stamp[j] = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (select_win[j*SLICES+s]) begin
          slice[j] = slice[j] | 2'(s);
          slot[j] = slot[j] | select_slot[(s*P+j)*SLOT_BITS +: SLOT_BITS];
          stamp[j] = stamp[j] | select_stamp[(s*P+j)*STAMP_BITS +: STAMP_BITS];
        end
      end
    end
  end

  // STAGE 1: PAIRWISE COMPARES
  logic [PAIRS-1:0] same;
  logic [PAIRS-1:0] second_newer;

  always_comb begin
    for (int a = 0; a < P; a++) begin
      for (int b = a + 1; b < P; b++) begin
        same[pair_index(a, b)] = hit[a] && hit[b] && (slice[a] == slice[b]) && (slot[a] == slot[b]);
        second_newer[pair_index(a, b)] = newer(stamp[b], stamp[a]);
      end
    end
  end

  logic             compared;
  logic [PAIRS-1:0] same_q;
  logic [PAIRS-1:0] newer_q;
  logic             stage_clk;

  uxq_clock_gate u_gate (
    .clk       (clk),
    .enable    (select_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      compared <= 1'b0;
    else
      compared <= select_valid;
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n)
      win_hit <= '0;
    else
      win_hit <= hit;
  end

  always_ff @(posedge stage_clk) begin
    same_q <= same;
    newer_q <= second_newer;
    for (int j = 0; j < P; j++) begin
      win_slice[j*2 +: 2] <= slice[j];
      win_slot[j*SLOT_BITS +: SLOT_BITS] <= slot[j];
    end
  end

  // STAGE 2: POST-ORDER DECISION
  // A receive searches again when an older receive of the pass found the
  // same winner, or when an older one that searches again found an older
  // winner. Because stamp age is transitive, the second case reduces to a
  // duplicate older receive with an older winner, so no receive waits on
  // the decision of another.
  logic [P-1:0] duplicate;
  logic [P-1:0] again;

  function automatic logic same_winner(input logic [PAIRS-1:0] pairs, input int a, input int b);
    if (a < b)
      return pairs[pair_index(a, b)];
    return pairs[pair_index(b, a)];
  endfunction

  // Winner of j is younger than winner of k; winners differ here
  function automatic logic younger(input logic [PAIRS-1:0] pairs, input int j, input int k);
    if (k < j)
      return pairs[pair_index(k, j)];
    return !pairs[pair_index(j, k)];
  endfunction

  always_comb begin
    for (int j = 0; j < P; j++) begin
      duplicate[j] = 1'b0;
      for (int k = 0; k < P; k++) begin
        if (k != j)
          duplicate[j] = duplicate[j] | (lane_older[k*P+j] & same_winner(same_q, k, j));
      end
      duplicate[j] = duplicate[j] & win_hit[j];
    end
    for (int j = 0; j < P; j++) begin
      again[j] = duplicate[j];
      for (int k = 0; k < P; k++) begin
        if (k != j)
          again[j] = again[j] | (lane_older[k*P+j] & duplicate[k] & younger(newer_q, j, k));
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
      decision_valid <= compared;
      claim_valid <= compared;
      if (compared) begin
        commit <= lane_valid & ~again;
        research <= again;
        for (int s = 0; s < SLICES; s++) begin
          for (int j = 0; j < P; j++)
            claim_hit[s*P+j] <= lane_valid[j] & win_hit[j] & !again[j] & (win_slice[j*2 +: 2] == 2'(s));
        end
      end
    end
  end

  // PASS SUMMARY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      removal_valid <= 1'b0;
      removal_count <= '0;
      removal_total <= '0;
      return_count <= '0;
      research_total <= '0;
    end
    else begin
      removal_valid <= decision_valid;
      if (decision_valid) begin
        for (int s = 0; s < SLICES; s++)
          removal_count[s*COUNT_BITS +: COUNT_BITS] <= count_ones(claim_hit[s*P +: P]);
        removal_total <= count_ones(commit & win_hit);
        return_count <= COUNT_BITS'(P) - count_ones(commit);
        research_total <= research_total + 32'(count_ones(research));
      end
    end
  end

endmodule
