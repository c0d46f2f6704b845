// Result ordering, descriptor read requests, result FIFO and its reservation.
module uxq_result
  import uxq_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           port_rst_n,
  input  logic                                           rst_n,
  input  logic                                           scan_en,

  // DECISION
  input  logic                                           select_valid,
  input  logic                                           decision_valid,
  input  logic [RECEIVES_PER_PASS-1:0]                   commit,          // with decision_valid only
  input  logic [RECEIVES_PER_PASS-1:0]                   win_hit,
  input  logic [RECEIVES_PER_PASS*2-1:0]                 win_slice,
  input  logic [RECEIVES_PER_PASS*SLOT_BITS-1:0]         win_slot,
  input  logic [RECEIVES_PER_PASS*ID_BITS-1:0]           lane_id,
  input  logic [RECEIVES_PER_PASS*RECEIVES_PER_PASS-1:0] lane_older,

  // RESERVATION
  input  logic                                           pass_start,
  input  logic                                           return_valid,
  input  logic [$clog2(RECEIVES_PER_PASS+1)-1:0]         return_count,
  output logic                                           credit_ok,

  // DESCRIPTOR READS
  input  logic [DESC_MACROS-1:0]                         write_busy,
  output logic                                           read_valid,
  output logic [DESC_MACROS-1:0]                         read_macro,
  output logic [DESC_ADDRESS_BITS-1:0]                   read_address,
  input  logic [DESC_BITS-1:0]                           read_data,

  // RESULT PORT
  output logic                                           res_valid,
  input  logic                                           res_ready,
  output logic [ID_BITS-1:0]                             res_id,
  output logic                                           res_hit,
  output logic [DESC_BITS-1:0]                           res_desc,

  // STATUS
  output logic                                           walk_busy,
  output logic                                           result_idle,
  output logic [31:0]                                    hit_total,
  output logic [31:0]                                    miss_total
);

  localparam int P = RECEIVES_PER_PASS;
  localparam int DEPTH = 2 * P;               // entries, the output register included
  localparam int STORE = DEPTH - 1;
  localparam int CREDIT_BITS = $clog2(DEPTH + 1);
  localparam int RESULT_BITS = ID_BITS + 1 + DESC_BITS;

  // WALK STATE
  // Lanes are loaded again at the next pass start, so IDs and order are copied
  // when the pass is selected. They hold from the pass start to the decision, and
  // the copies are ready when the walk takes its first result in the decision cycle.
  logic [P-1:0]         pending;
  logic [P*P-1:0]       walk_older;
  logic [P*ID_BITS-1:0] walk_id;
  logic                 walk_clk;

  uxq_clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (select_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_older <= lane_older;
    walk_id <= lane_id;
  end

  // OLDEST PENDING RESULT
  // Winners and hits hold until the next pass is selected, long after the walk ends
  logic [P-1:0]           walk_pending;
  logic [P-1:0]           pick;
  logic [P-1:0]           stall;
  logic [DESC_MACROS-1:0] macro [P];
  logic                   go;
  logic                   pick_hit;

  assign walk_pending = commit | pending;

  always_comb begin
    for (int j = 0; j < P; j++) begin
      pick[j] = walk_pending[j];
      for (int k = 0; k < P; k++) begin
        if (k != j)
          pick[j] = pick[j] & !(walk_pending[k] & walk_older[k*P+j]);
      end
      for (int m = 0; m < DESC_MACROS; m++)
        macro[j][m] = ({win_slice[j*2 +: 2], win_slot[j*SLOT_BITS+SLOT_BITS-1]} == 3'(m));
      stall[j] = win_hit[j] & (|(macro[j] & write_busy));
    end
  end

  assign go = |(pick & ~stall);
  assign pick_hit = |(pick & win_hit);
  assign read_valid = go & pick_hit;

  always_comb begin
    read_macro = '0;
    read_address = '0;
    for (int j = 0; j < P; j++) begin
      if (pick[j]) begin
        read_macro = read_macro | macro[j];
        read_address = read_address | win_slot[j*SLOT_BITS +: DESC_ADDRESS_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= '0;
    else
      pending <= walk_pending & ~(go ? pick : '0);
  end

  // The intake holds the slice heads while descriptors wait to be read. The hold comes
  // from a register and lasts a cycle past the walk, which keeps its wide enable off
  // the decision path. The last read reaches its macro at the end of the first cycle
  // without the hold, and a slot freed by the pass takes a new descriptor at least five
  // cycles after that.
  always_ff @(posedge clk) begin
    if (!rst_n)
      walk_busy <= 1'b0;
    else
      walk_busy <= decision_valid | (|pending);
  end

  // READ PIPELINE
  // A descriptor comes back four cycles after its pick: the request register, the pin
  // register at the macro, the macro and the capture register of uxq_desc_store. A miss
  // takes the same stages, so results keep the order of their picks.
  localparam int READ_CYCLES = 4;

  logic [READ_CYCLES-1:0] flight_valid;
  logic [READ_CYCLES-1:0] flight_hit;
  logic [ID_BITS-1:0]     flight_id [READ_CYCLES];
  logic [ID_BITS-1:0]     pick_id;

  always_comb begin
    pick_id = '0;
    for (int j = 0; j < P; j++) begin
      if (pick[j])
        pick_id = pick_id | walk_id[j*ID_BITS +: ID_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      flight_valid <= '0;
    else
      flight_valid <= {flight_valid[READ_CYCLES-2:0], go};
  end

  always_ff @(posedge clk) begin
    flight_hit <= {flight_hit[READ_CYCLES-2:0], pick_hit};
    flight_id[0] <= pick_id;
    for (int stage = 1; stage < READ_CYCLES; stage++)
      flight_id[stage] <= flight_id[stage-1];
  end

  logic                   push;
  logic                   push_hit;
  logic [RESULT_BITS-1:0] push_data;

  assign push = flight_valid[READ_CYCLES-1];
  assign push_hit = flight_hit[READ_CYCLES-1];
  assign push_data = {flight_id[READ_CYCLES-1], push_hit, push_hit ? read_data : '0};

  // RESULT FIFO
  // Every result is written to the store and the output register takes the head, which
  // is the result being written when the store is empty, so only the read side follows
  // res_ready. One-hot pointers keep every index inside the store, and an empty flag
  // replaces the fill count. The reservation keeps the store from overflowing.
  logic [RESULT_BITS-1:0] entry [STORE];
  logic [STORE-1:0]       write_slot;
  logic [STORE-1:0]       read_slot;
  logic                   empty;
  logic                   one_left;
  logic                   valid_copy;
  logic                   pop;
  logic                   take;
  logic                   candidate_valid;
  logic [RESULT_BITS-1:0] head_data;
  logic [RESULT_BITS-1:0] candidate;

  assign pop = res_valid & res_ready;
  assign candidate_valid = !empty || push;
  assign take = (!valid_copy | res_ready) & candidate_valid;

  for (genvar e = 0; e < STORE; e++) begin : g_entry
    logic                   gated_clk;
    logic [RESULT_BITS-1:0] data_q;

    uxq_clock_gate u_gate (
      .clk       (clk),
      .enable    ((push & write_slot[e]) | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk)
      data_q <= push_data;

    assign entry[e] = data_q;
  end

  assign one_left = ({read_slot[STORE-2:0], read_slot[STORE-1]} == write_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= STORE'(1);
      read_slot <= STORE'(1);
      empty <= 1'b1;
    end
    else begin
      if (push)
        write_slot <= {write_slot[STORE-2:0], write_slot[STORE-1]};
      if (take)
        read_slot <= {read_slot[STORE-2:0], read_slot[STORE-1]};
      empty <= push ? (empty & take) : (take ? one_left : empty);
    end
  end

  // OUTPUT REGISTER
  // Both next values are chosen before res_ready is known, so the port input only
  // steers the last mux in front of the register.
  logic                   hold_valid;
  logic [RESULT_BITS-1:0] hold_data;

  always_comb begin
    head_data = '0;
    for (int e = 0; e < STORE; e++) begin
      if (read_slot[e])
        head_data = head_data | entry[e];
    end
  end

  assign candidate = empty ? push_data : head_data;
  assign hold_valid = res_valid | candidate_valid;
  assign hold_data = res_valid ? {res_id, res_hit, res_desc} : candidate;

  // The store pointers take their own copy of res_valid, so that res_ready reaches
  // them through a small gate instead of the wide load enable of the port register.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      res_valid <= 1'b0;
      valid_copy <= 1'b0;
      res_id <= '0;
      res_hit <= 1'b0;
      res_desc <= '0;
    end
    else begin
      res_valid <= res_ready ? candidate_valid : hold_valid;
      valid_copy <= res_ready ? candidate_valid : hold_valid;
      {res_id, res_hit, res_desc} <= res_ready ? candidate : hold_data;
    end
  end

  // RESERVATION
  // A pass takes half of the entries at its start, and the decision
  // returns those of receives that left no result.
  logic [CREDIT_BITS-1:0] credit;
  logic                   popped_hit;
  logic                   popped_miss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped_hit <= 1'b0;
      popped_miss <= 1'b0;
    end
    else begin
      popped_hit <= pop & res_hit;
      popped_miss <= pop & !res_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= CREDIT_BITS'(DEPTH);
    else
      credit <= credit
                - (pass_start ? CREDIT_BITS'(P) : '0)
                + (return_valid ? CREDIT_BITS'(return_count) : '0)
                + CREDIT_BITS'(popped_hit | popped_miss);
  end

  assign credit_ok = credit >= CREDIT_BITS'(P);

  // STATISTICS
  // The halves of a counter step separately, which keeps its carry chain at 16 bits
  always_ff @(posedge clk) begin
    if (!rst_n)
      hit_total <= '0;
    else if (popped_hit) begin
      hit_total[15:0] <= hit_total[15:0] + 1'b1;
      if (&hit_total[15:0])
        hit_total[31:16] <= hit_total[31:16] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      miss_total <= '0;
    else if (popped_miss) begin
      miss_total[15:0] <= miss_total[15:0] + 1'b1;
      if (&miss_total[15:0])
        miss_total[31:16] <= miss_total[31:16] + 1'b1;
    end
  end

  assign result_idle = !res_valid && empty && !decision_valid && (pending == '0) && !walk_busy
                       && (flight_valid == '0);

endmodule
