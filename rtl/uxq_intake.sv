// Arrival and receive intake with the stamp counter and round-robin append distribution.
module uxq_intake
  import uxq_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        port_rst_n,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic                                        enable,
  input  logic                                        core_up,

  // ARRIVAL PORT
  input  logic                                        arr_valid,
  output logic                                        arr_ready,
  input  logic [KEY_BITS-1:0]                         arr_key,
  input  logic [DESC_BITS-1:0]                        arr_desc,

  // RECEIVE PORT
  input  logic                                        rcv_valid,
  output logic                                        rcv_ready,
  input  logic [KEY_BITS-1:0]                         rcv_key,
  input  logic [KEY_BITS-1:0]                         rcv_mask,
  input  logic [ID_BITS-1:0]                          rcv_id,

  // APPENDS
  output logic [SLICES-1:0]                           app_valid,
  output logic [KEY_BITS-1:0]                         app_key,
  output logic [STAMP_BITS-1:0]                       app_stamp,
  output logic [1:0]                                  app_slice,
  output logic [SLOT_BITS-1:0]                        app_slot,
  output logic [DESC_BITS-1:0]                        app_desc,

  // SLICE HEADS
  input  logic [SLICES*POINTER_BITS-1:0]              slice_head,
  input  logic                                        head_hold,

  // WAITING RECEIVES
  output logic [RECEIVES_PER_PASS-1:0]                shadow_wait,
  output logic [RECEIVES_PER_PASS*KEY_BITS-1:0]       shadow_key,
  output logic [RECEIVES_PER_PASS*KEY_BITS-1:0]       shadow_mask,
  output logic [RECEIVES_PER_PASS*STAMP_BITS-1:0]     shadow_horizon,
  output logic [RECEIVES_PER_PASS*ID_BITS-1:0]        shadow_id,
  output logic [RECEIVES_PER_PASS*RECEIVES_PER_PASS-1:0] shadow_older,  // bit k*P+j: k older than j
  input  logic [RECEIVES_PER_PASS-1:0]                admit,

  // REMOVALS
  input  logic                                        removal_valid,
  input  logic [SLICES*$clog2(RECEIVES_PER_PASS+1)-1:0] removal_count,
  input  logic [$clog2(RECEIVES_PER_PASS+1)-1:0]      removal_total,

  // STATISTICS
  output logic [31:0]                                 append_total,
  output logic [31:0]                                 receive_total,
  output logic [STAMP_BITS-1:0]                       live_total,
  output logic [SLICES-1:0]                           slice_full,
  output logic [SLICES-1:0]                           slice_blocked,
  output logic                                        intake_idle
);

  localparam int P = RECEIVES_PER_PASS;
  localparam int COUNT_BITS = $clog2(RECEIVES_PER_PASS + 1);
  localparam int PAIRS = P * (P - 1) / 2;
  localparam int LIVE_BITS = SLOT_BITS + 1;

  function automatic int pair_index(input int older, input int newer);
    return older * P - older * (older + 1) / 2 + newer - older - 1;
  endfunction

  // STAMP COUNTER AND TAILS
  logic [STAMP_BITS-1:0]   stamp;
  logic [POINTER_BITS-1:0] tail [SLICES];
  logic [POINTER_BITS-1:0] head_seen [SLICES];
  logic [1:0]              turn;
  logic [1:0]              turn_next;
  logic                    arr_accept;
  logic [SLICES-1:0]       full;
  logic                    open;

  assign turn = stamp[1:0];
  assign turn_next = turn + 2'd1;
  assign arr_accept = arr_valid & arr_ready;
  assign open = enable & core_up;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stamp <= '0;
    else if (arr_accept)
      stamp <= stamp + 1'b1;
  end

  // A tail moves one cycle after its append is accepted, which keeps it off
  // the arrival port timing. Round robin brings the same slice back no
  // earlier than four appends later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++)
        tail[s] <= '0;
    end
    else begin
      for (int s = 0; s < SLICES; s++)
        tail[s] <= tail[s] + POINTER_BITS'(app_valid[s]);
    end
  end

  // A head held back is only older, so the full check stays safe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++)
        head_seen[s] <= '0;
    end
    else if (!head_hold) begin
      for (int s = 0; s < SLICES; s++)
        head_seen[s] <= slice_head[s*POINTER_BITS +: POINTER_BITS];
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++)
      full[s] = (tail[s][SLOT_BITS-1:0] == head_seen[s][SLOT_BITS-1:0])
                && (tail[s][SLOT_BITS] != head_seen[s][SLOT_BITS]);
  end

  // ARRIVAL READY
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      arr_ready <= 1'b0;
    else if (arr_accept)
      arr_ready <= open & !full[turn_next];
    else
      arr_ready <= open & !full[turn];
  end

  // APPEND REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      app_valid <= '0;
    else begin
      for (int s = 0; s < SLICES; s++)
        app_valid[s] <= arr_accept && (turn == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    app_key <= arr_key;
    app_desc <= arr_desc;
    app_stamp <= stamp;
    app_slice <= turn;
    app_slot <= tail[turn][SLOT_BITS-1:0];
  end

  // SHADOW ALLOCATION
  logic [P-1:0] free;
  logic [P-1:0] target;
  logic [P-1:0] load;
  logic         any_free;
  logic         two_free;
  logic         rcv_accept;

  assign free = ~shadow_wait;
  assign any_free = |free;
  assign two_free = |(free & ~target);
  assign rcv_accept = rcv_valid & rcv_ready;
  assign load = rcv_accept ? target : '0;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int j = 0; j < P; j++) begin
      target[j] = free[j] & !found;
      found = found | free[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      rcv_ready <= 1'b0;
    else if (rcv_accept)
      rcv_ready <= open & two_free;
    else
      rcv_ready <= open & any_free;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      shadow_wait <= '0;
    else
      shadow_wait <= (shadow_wait & ~admit) | load;
  end

  // SHADOW ORDER
  // A newly loaded shadow is younger than every other one. Pairs of
  // shadows that are not both waiting hold a value nobody reads.
  logic [PAIRS-1:0] order;

  always_ff @(posedge clk) begin
    for (int a = 0; a < P; a++) begin
      for (int b = a + 1; b < P; b++) begin
        if (load[b])
          order[pair_index(a, b)] <= 1'b1;
        else if (load[a])
          order[pair_index(a, b)] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int a = 0; a < P; a++) begin
      for (int b = 0; b < P; b++) begin
        if (a < b)
          shadow_older[a*P+b] = order[pair_index(a, b)];
        else if (a > b)
          shadow_older[a*P+b] = !order[pair_index(b, a)];
        else
          shadow_older[a*P+b] = 1'b0;
      end
    end
  end

  // SHADOW STORAGE
  for (genvar j = 0; j < P; j++) begin : g_shadow
    logic                  gated_clk;
    logic [KEY_BITS-1:0]   key_q;
    logic [KEY_BITS-1:0]   mask_q;
    logic [STAMP_BITS-1:0] horizon_q;
    logic [ID_BITS-1:0]    id_q;

    uxq_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[j] | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // The horizon is the stamp the next append would take
    always_ff @(posedge gated_clk) begin
      key_q <= rcv_key;
      mask_q <= rcv_mask;
      horizon_q <= stamp;
      id_q <= rcv_id;
    end

    assign shadow_key[j*KEY_BITS +: KEY_BITS] = key_q;
    assign shadow_mask[j*KEY_BITS +: KEY_BITS] = mask_q;
    assign shadow_horizon[j*STAMP_BITS +: STAMP_BITS] = horizon_q;
    assign shadow_id[j*ID_BITS +: ID_BITS] = id_q;
  end

  assign intake_idle = ~|shadow_wait;

  // STATISTICS
  logic                  rcv_accepted;
  logic [LIVE_BITS-1:0]  live [SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n)
      rcv_accepted <= 1'b0;
    else
      rcv_accepted <= rcv_accept;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_total <= '0;
      receive_total <= '0;
    end
    else begin
      append_total <= append_total + 32'(|app_valid);
      receive_total <= receive_total + 32'(rcv_accepted);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_total <= '0;
      for (int s = 0; s < SLICES; s++)
        live[s] <= '0;
    end
    else begin
      live_total <= live_total + STAMP_BITS'(|app_valid)
                    - (removal_valid ? STAMP_BITS'(removal_total) : '0);
      for (int s = 0; s < SLICES; s++)
        live[s] <= live[s] + LIVE_BITS'(app_valid[s])
                   - (removal_valid ? LIVE_BITS'(removal_count[s*COUNT_BITS +: COUNT_BITS]) : '0);
    end
  end

  // Full with free slots behind the head means an old entry pins it
  always_comb begin
    for (int s = 0; s < SLICES; s++)
      slice_blocked[s] = full[s] && (live[s] != LIVE_BITS'(SLICE_SLOTS));
  end

  assign slice_full = full;

endmodule
