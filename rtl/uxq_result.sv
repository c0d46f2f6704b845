// Result ordering, descriptor read requests, result FIFO and its reservation.
module uxq_result
  import uxq_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           port_rst_n,
  input  logic                                           rst_n,
  input  logic                                           scan_en,

  // DECISION
  input  logic                                           decision_valid,
  input  logic [RECEIVES_PER_PASS-1:0]                   commit,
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
  localparam int POINTER = $clog2(STORE);
  localparam int FILL = $clog2(STORE + 1);
  localparam int CREDIT_BITS = $clog2(DEPTH + 1);
  localparam int RESULT_BITS = ID_BITS + 1 + DESC_BITS;

  // WALK STATE
  // Lanes are loaded again at the next pass start, so ids and order are
  // copied at the decision.
  logic [P-1:0]         pending;
  logic [P-1:0]         walk_hit;
  logic [P*P-1:0]       walk_older;
  logic [P*ID_BITS-1:0] walk_id;
  logic                 walk_clk;

  uxq_clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (decision_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_hit <= commit & win_hit;
    walk_older <= lane_older;
    walk_id <= lane_id;
  end

  // OLDEST PENDING RESULT
  // In the decision cycle the walk reads the decision and the lanes
  // directly, which saves a cycle of latency.
  logic [P-1:0]           walk_pending;
  logic [P-1:0]           walk_hit_now;
  logic [P*P-1:0]         walk_older_now;
  logic [P*ID_BITS-1:0]   walk_id_now;
  logic [P-1:0]           pick;
  logic [P-1:0]           stall;
  logic [DESC_MACROS-1:0] macro [P];
  logic                   go;
  logic                   pick_hit;

  assign walk_pending = decision_valid ? commit : pending;
  assign walk_hit_now = decision_valid ? (commit & win_hit) : walk_hit;
  assign walk_older_now = decision_valid ? lane_older : walk_older;
  assign walk_id_now = decision_valid ? lane_id : walk_id;

  always_comb begin
    for (int j = 0; j < P; j++) begin
      pick[j] = walk_pending[j];
      for (int k = 0; k < P; k++) begin
        if (k != j)
          pick[j] = pick[j] & !(walk_pending[k] & walk_older_now[k*P+j]);
      end
      for (int m = 0; m < DESC_MACROS; m++)
        macro[j][m] = ({win_slice[j*2 +: 2], win_slot[j*SLOT_BITS+SLOT_BITS-1]} == 3'(m));
      stall[j] = walk_hit_now[j] & (|(macro[j] & write_busy));
    end
  end

  assign go = |(pick & ~stall);
  assign pick_hit = |(pick & walk_hit_now);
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

  assign walk_busy = decision_valid | (|pending);

  // READ PIPELINE
  logic               issued;
  logic               issued_hit;
  logic [ID_BITS-1:0] issued_id;
  logic               reading;
  logic               reading_hit;
  logic [ID_BITS-1:0] reading_id;
  logic [ID_BITS-1:0] pick_id;

  always_comb begin
    pick_id = '0;
    for (int j = 0; j < P; j++) begin
      if (pick[j])
        pick_id = pick_id | walk_id_now[j*ID_BITS +: ID_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      reading <= 1'b0;
    end
    else begin
      issued <= go;
      reading <= issued;
    end
  end

  always_ff @(posedge clk) begin
    issued_hit <= pick_hit;
    issued_id <= pick_id;
    reading_hit <= issued_hit;
    reading_id <= issued_id;
  end

  logic                   push;
  logic [RESULT_BITS-1:0] push_data;

  assign push = reading;
  assign push_data = {reading_id, reading_hit, reading_hit ? read_data : '0};

  // RESULT FIFO
  logic [RESULT_BITS-1:0] entry [STORE];
  logic [POINTER-1:0]     write_pointer;
  logic [POINTER-1:0]     read_pointer;
  logic [FILL-1:0]        fill;
  logic                   pop;
  logic                   out_load;
  logic                   from_store;
  logic                   bypass;
  logic                   store_write;
  logic                   candidate_valid;
  logic [RESULT_BITS-1:0] candidate;

  assign pop = res_valid & res_ready;
  assign out_load = !res_valid | pop;
  assign from_store = out_load && (fill != '0);
  assign bypass = out_load && (fill == '0) && push;
  assign store_write = push && !bypass;

  function automatic logic [POINTER-1:0] advance(input logic [POINTER-1:0] pointer);
    if (pointer == POINTER'(STORE - 1))
      return '0;
    return pointer + 1'b1;
  endfunction

  for (genvar e = 0; e < STORE; e++) begin : g_entry
    logic                   gated_clk;
    logic [RESULT_BITS-1:0] data_q;

    uxq_clock_gate u_gate (
      .clk       (clk),
      .enable    ((store_write && (write_pointer == POINTER'(e))) | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk)
      data_q <= push_data;

    assign entry[e] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end
    else begin
      if (store_write)
        write_pointer <= advance(write_pointer);
      if (from_store)
        read_pointer <= advance(read_pointer);
      fill <= fill + FILL'(store_write) - FILL'(from_store);
    end
  end

  // OUTPUT REGISTER
  // The next result is chosen before res_ready is known, so the port
  // input only enables the load.
  assign candidate_valid = (fill != '0) || push;
  assign candidate = (fill != '0) ? entry[read_pointer] : push_data;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      res_valid <= 1'b0;
      res_id <= '0;
      res_hit <= 1'b0;
      res_desc <= '0;
    end
    else if (out_load) begin
      res_valid <= candidate_valid;
      {res_id, res_hit, res_desc} <= candidate;
    end
  end

  // RESERVATION
  // A pass takes half of the entries at its start, and the decision
  // returns those of receives that left no result.
  logic [CREDIT_BITS-1:0] credit;
  logic                   popped;
  logic                   popped_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
      popped_hit <= 1'b0;
    end
    else begin
      popped <= pop;
      popped_hit <= pop & res_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= CREDIT_BITS'(DEPTH);
    else
      credit <= credit
                - (pass_start ? CREDIT_BITS'(P) : '0)
                + (return_valid ? CREDIT_BITS'(return_count) : '0)
                + CREDIT_BITS'(popped);
  end

  assign credit_ok = credit >= CREDIT_BITS'(P);

  // STATISTICS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_total <= '0;
      miss_total <= '0;
    end
    else begin
      hit_total <= hit_total + 32'(popped_hit);
      miss_total <= miss_total + 32'(popped & !popped_hit);
    end
  end

  assign result_idle = !res_valid && (fill == '0) && !walk_busy && !issued && !reading;

endmodule
