// Pass buffer with re-searched receives kept in their lanes and the pass start.
module uxq_pass
  import uxq_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,
  input  logic                                           core_up,
  input  logic                                           credit_ok,

  // WAITING RECEIVES
  input  logic [RECEIVES_PER_PASS-1:0]                   shadow_wait,
  input  logic [RECEIVES_PER_PASS*KEY_BITS-1:0]          shadow_key,
  input  logic [RECEIVES_PER_PASS*KEY_BITS-1:0]          shadow_mask,
  input  logic [RECEIVES_PER_PASS*STAMP_BITS-1:0]        shadow_horizon,
  input  logic [RECEIVES_PER_PASS*ID_BITS-1:0]           shadow_id,
  input  logic [RECEIVES_PER_PASS*RECEIVES_PER_PASS-1:0] shadow_older,
  output logic [RECEIVES_PER_PASS-1:0]                   admit,

  // DECISION
  input  logic                                           decision_valid,
  input  logic [RECEIVES_PER_PASS-1:0]                   research,

  // PASS BUS
  output logic                                           pass_start,
  output logic [RECEIVES_PER_PASS-1:0]                   pass_valid,
  output logic [RECEIVES_PER_PASS*KEY_BITS-1:0]          pass_key,
  output logic [RECEIVES_PER_PASS*KEY_BITS-1:0]          pass_mask,
  output logic [RECEIVES_PER_PASS*STAMP_BITS-1:0]        pass_horizon,

  // LANES
  output logic [RECEIVES_PER_PASS*ID_BITS-1:0]           lane_id,
  output logic [RECEIVES_PER_PASS*RECEIVES_PER_PASS-1:0] lane_older,  // bit k*P+j: k older than j
  output logic                                           pass_idle
);

  localparam int P = RECEIVES_PER_PASS;
  localparam int PAIRS = P * (P - 1) / 2;

  function automatic int pair_index(input int older, input int newer);
    return older * P - older * (older + 1) / 2 + newer - older - 1;
  endfunction

  // ADMISSION
  // Shadows enter in age order. A shadow whose lane still holds a
  // re-searched receive stops every younger one, so each pass holds
  // every undecided receive older than its youngest. The decision is
  // taken in its own cycle, so the next pass starts one cycle later.
  logic [P-1:0] lane_valid;
  logic [P-1:0] kept;
  logic [P-1:0] blocked;
  logic [P-1:0] admissible;
  logic         running;
  logic         start;

  assign kept = decision_valid ? (lane_valid & research) : lane_valid;

  always_comb begin
    for (int j = 0; j < P; j++) begin
      blocked[j] = 1'b0;
      for (int k = 0; k < P; k++)
        blocked[j] = blocked[j] | (shadow_older[k*P+j] & shadow_wait[k] & kept[k]);
    end
  end

  assign admissible = shadow_wait & ~kept & ~blocked;
  assign start = (!running || decision_valid) && core_up && credit_ok && ((|kept) || (|admissible));
  assign admit = start ? admissible : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass_start <= 1'b0;
      lane_valid <= '0;
    end
    else begin
      pass_start <= start;
      if (start) begin
        running <= 1'b1;
        lane_valid <= kept | admissible;
      end
      else begin
        if (decision_valid)
          running <= 1'b0;
        lane_valid <= kept;
      end
    end
  end

  assign pass_valid = lane_valid;
  assign pass_idle = !running && !(|lane_valid);

  // LANE ORDER
  // Kept lanes are older than admitted ones, and admitted lanes keep
  // the order of their shadows.
  logic [PAIRS-1:0] order;

  always_ff @(posedge clk) begin
    for (int a = 0; a < P; a++) begin
      for (int b = a + 1; b < P; b++) begin
        if (admit[a] && admit[b])
          order[pair_index(a, b)] <= shadow_older[a*P+b];
        else if (admit[b])
          order[pair_index(a, b)] <= 1'b1;
        else if (admit[a])
          order[pair_index(a, b)] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int a = 0; a < P; a++) begin
      for (int b = 0; b < P; b++) begin
        if (a < b)
          lane_older[a*P+b] = order[pair_index(a, b)];
        else if (a > b)
          lane_older[a*P+b] = !order[pair_index(b, a)];
        else
          lane_older[a*P+b] = 1'b0;
      end
    end
  end

  // LANE STORAGE
  for (genvar j = 0; j < P; j++) begin : g_lane
    logic                  gated_clk;
    logic [KEY_BITS-1:0]   key_q;
    logic [KEY_BITS-1:0]   mask_q;
    logic [STAMP_BITS-1:0] horizon_q;
    logic [ID_BITS-1:0]    id_q;

    uxq_clock_gate u_gate (
      .clk       (clk),
      .enable    (admit[j] | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      key_q <= shadow_key[j*KEY_BITS +: KEY_BITS];
      mask_q <= shadow_mask[j*KEY_BITS +: KEY_BITS];
      horizon_q <= shadow_horizon[j*STAMP_BITS +: STAMP_BITS];
      id_q <= shadow_id[j*ID_BITS +: ID_BITS];
    end

    assign pass_key[j*KEY_BITS +: KEY_BITS] = key_q;
    assign pass_mask[j*KEY_BITS +: KEY_BITS] = mask_q;
    assign pass_horizon[j*STAMP_BITS +: STAMP_BITS] = horizon_q;
    assign lane_id[j*ID_BITS +: ID_BITS] = id_q;
  end

endmodule
