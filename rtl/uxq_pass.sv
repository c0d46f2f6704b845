// Pass buffer: re-searched receives kept in their lanes, waiting receives routed to the free lanes, and the pass start.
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
  // Waiting receives enter in age order into the lanes that the decision
  // leaves free, behind the kept lanes. The n-th oldest waiting receive
  // takes the n-th free lane, counted from lane 0, so a receive enters
  // only with every older waiting one, and a pass is full whenever P
  // receives are undecided. The decision is taken in its own cycle, so the
  // next pass starts one cycle later.
  localparam int RANK_BITS = $clog2(P + 1);

  logic [P-1:0]         lane_valid;
  logic [P-1:0]         kept;
  logic [P-1:0]         free_lane;
  logic [RANK_BITS-1:0] rank [P];        // waiting receives older than shadow k
  logic [RANK_BITS-1:0] place [P];       // free lanes below lane j
  logic [RANK_BITS-1:0] free_count;
  logic [RANK_BITS-1:0] wait_count;
  logic [P-1:0]         route [P];       // route[j][k]: lane j takes shadow k
  logic [P-1:0]         filled;          // free lanes that a waiting receive takes
  logic [P-1:0]         admissible;
  logic                 running;
  logic                 start;
  logic [P-1:0]         lane_load;

  assign kept = decision_valid ? (lane_valid & research) : lane_valid;
  assign free_lane = ~kept;

  always_comb begin
    for (int k = 0; k < P; k++) begin
      rank[k] = '0;
      for (int m = 0; m < P; m++)
        rank[k] = rank[k] + RANK_BITS'(shadow_wait[m] & shadow_older[m*P+k]);
    end
    free_count = '0;
    wait_count = '0;
    for (int j = 0; j < P; j++) begin
      place[j] = free_count;
      free_count = free_count + RANK_BITS'(free_lane[j]);
      wait_count = wait_count + RANK_BITS'(shadow_wait[j]);
    end
    for (int j = 0; j < P; j++) begin
      for (int k = 0; k < P; k++)
        route[j][k] = free_lane[j] & shadow_wait[k] & (rank[k] == place[j]);
      filled[j] = free_lane[j] & (place[j] < wait_count);
    end
    for (int k = 0; k < P; k++)
      admissible[k] = shadow_wait[k] & (rank[k] < free_count);
  end

  assign start = (!running || decision_valid) && core_up && credit_ok && ((|kept) || (|admissible));
  assign admit = start ? admissible : '0;
  assign lane_load = start ? filled : '0;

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
        lane_valid <= kept | filled;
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
  // Kept lanes are older than loaded ones, and loaded lanes are in age
  // order from lane 0 up.
  logic [PAIRS-1:0] order;

  always_ff @(posedge clk) begin
    for (int a = 0; a < P; a++) begin
      for (int b = a + 1; b < P; b++) begin
        if (lane_load[a] || lane_load[b])
          order[pair_index(a, b)] <= lane_load[b];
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
  // Each lane selects its shadow by the one-hot route.
  for (genvar j = 0; j < P; j++) begin : g_lane
    logic                  gated_clk;
    logic [KEY_BITS-1:0]   key_d;
    logic [KEY_BITS-1:0]   mask_d;
    logic [STAMP_BITS-1:0] horizon_d;
    logic [ID_BITS-1:0]    id_d;
    logic [KEY_BITS-1:0]   key_q;
    logic [KEY_BITS-1:0]   mask_q;
    logic [STAMP_BITS-1:0] horizon_q;
    logic [ID_BITS-1:0]    id_q;

    always_comb begin
      key_d = '0;
      mask_d = '0;
      horizon_d = '0;
      id_d = '0;
      for (int k = 0; k < P; k++) begin
        key_d = key_d | ({KEY_BITS{route[j][k]}} & shadow_key[k*KEY_BITS +: KEY_BITS]);
        mask_d = mask_d | ({KEY_BITS{route[j][k]}} & shadow_mask[k*KEY_BITS +: KEY_BITS]);
        horizon_d = horizon_d | ({STAMP_BITS{route[j][k]}} & shadow_horizon[k*STAMP_BITS +: STAMP_BITS]);
        id_d = id_d | ({ID_BITS{route[j][k]}} & shadow_id[k*ID_BITS +: ID_BITS]);
      end
    end

    uxq_clock_gate u_gate (
      .clk       (clk),
      .enable    (lane_load[j] | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      key_q <= key_d;
      mask_q <= mask_d;
      horizon_q <= horizon_d;
      id_q <= id_d;
    end

    assign pass_key[j*KEY_BITS +: KEY_BITS] = key_q;
    assign pass_mask[j*KEY_BITS +: KEY_BITS] = mask_q;
    assign pass_horizon[j*STAMP_BITS +: STAMP_BITS] = horizon_q;
    assign lane_id[j*ID_BITS +: ID_BITS] = id_q;
  end

endmodule
