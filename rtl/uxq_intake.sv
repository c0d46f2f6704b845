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
  input  logic [SLICES*(POINTER_BITS-$clog2(GROUP_COLUMNS))-1:0] head_group,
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
  localparam int OFFSET_BITS = $clog2(GROUP_COLUMNS);
  localparam int GROUP_POINTER_BITS = POINTER_BITS - OFFSET_BITS;

  function automatic int pair_index(input int older, input int newer);
    return older * P - older * (older + 1) / 2 + newer - older - 1;
  endfunction

  // STAMP COUNTER AND TAILS
  logic [STAMP_BITS-1:0]         stamp;
  logic [STAMP_BITS-1:0]         stamp_next;
  logic [POINTER_BITS-1:0]       tail [SLICES];
  logic [GROUP_POINTER_BITS-1:0] head_seen [SLICES];
  logic [1:0]                    turn;
  logic [1:0]                    turn_next;
  logic                          arr_accept;
  logic [SLICES-1:0]             full;
  logic                          open;

  assign turn = stamp[1:0];
  assign turn_next = turn + 2'd1;
  assign arr_accept = arr_valid & arr_ready;
  assign open = enable & core_up;

  // The next stamp has a register of its own, so that an accepted append only
  // selects between registers and the arrival input stays off the carry chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp <= '0;
      stamp_next <= STAMP_BITS'(1);
    end
    else if (arr_accept) begin
      stamp <= stamp_next;
      stamp_next <= stamp + STAMP_BITS'(2);
    end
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
        head_seen[s] <= head_group[s*GROUP_POINTER_BITS +: GROUP_POINTER_BITS];
    end
  end

  // The head is group aligned, so a full slice has its tail at a group start
  always_comb begin
    for (int s = 0; s < SLICES; s++)
      full[s] = (tail[s][OFFSET_BITS-1:0] == '0)
                && (tail[s][SLOT_BITS-1:OFFSET_BITS] == head_seen[s][GROUP_POINTER_BITS-2:0])
                && (tail[s][SLOT_BITS] != head_seen[s][GROUP_POINTER_BITS-1]);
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
  logic                       rcv_accepted;
  logic [LIVE_BITS-1:0]       live [SLICES];
  logic signed [COUNT_BITS:0] live_step [SLICES];
  logic signed [COUNT_BITS:0] live_total_step;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rcv_accepted <= 1'b0;
    else
      rcv_accepted <= rcv_accept;
  end

  // The halves of a counter step separately, which keeps its carry chain at 16 bits
  always_ff @(posedge clk) begin
    if (!rst_n)
      append_total <= '0;
    else if (|app_valid) begin
      append_total[15:0] <= append_total[15:0] + 1'b1;
      if (&append_total[15:0])
        append_total[31:16] <= append_total[31:16] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      receive_total <= '0;
    else if (rcv_accepted) begin
      receive_total[15:0] <= receive_total[15:0] + 1'b1;
      if (&receive_total[15:0])
        receive_total[31:16] <= receive_total[31:16] + 1'b1;
    end
  end

  // The live counts change by a registered step, which leaves each sum with two
  // operands. They lag the appends and removals by a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_total_step <= '0;
      for (int s = 0; s < SLICES; s++)
        live_step[s] <= '0;
    end
    else begin
      live_total_step <= (COUNT_BITS+1)'(|app_valid)
                         - (removal_valid ? (COUNT_BITS+1)'(removal_total) : '0);
      for (int s = 0; s < SLICES; s++)
        live_step[s] <= (COUNT_BITS+1)'(app_valid[s])
                        - (removal_valid ? (COUNT_BITS+1)'(removal_count[s*COUNT_BITS +: COUNT_BITS]) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_total <= '0;
      for (int s = 0; s < SLICES; s++)
        live[s] <= '0;
    end
    else begin
      live_total <= live_total + STAMP_BITS'(live_total_step);
      for (int s = 0; s < SLICES; s++)
        live[s] <= live[s] + LIVE_BITS'(live_step[s]);
    end
  end

  // Full with free slots behind the head means an old entry pins it
  always_comb begin
    for (int s = 0; s < SLICES; s++)
      slice_blocked[s] = full[s] && (live[s] != LIVE_BITS'(SLICE_SLOTS));
  end

  assign slice_full = full;

endmodule
