`timescale 1ns / 1ps

module uxq_tb;

  import uxq_pkg::*;
  import uxq_reference_pkg::*;

  localparam int P = RECEIVES_PER_PASS;
  localparam int QUEUE_ENTRIES = SLICES * SLICE_SLOTS;
  localparam logic [31:0] ID_VALUE = 32'h5558_0001;
  localparam logic [63:0] EXACT = 64'd0;
  localparam logic [63:0] ANY = '1;
  localparam logic [63:0] ANY_TAG = 64'h0000_0000_00FF_FFFF;
  localparam int QUIET_CYCLES = 8192;     // settling time of LIVE, FULL and BLOCKED
  localparam int READY_EDGES = 9;         // rising clk edges after the core reset with the ready outputs at 0

  // REGISTER OFFSETS
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_LIVE = 12'h00C;
  localparam logic [11:0] ADDR_APPENDS = 12'h010;
  localparam logic [11:0] ADDR_RECEIVES = 12'h014;
  localparam logic [11:0] ADDR_HITS = 12'h018;
  localparam logic [11:0] ADDR_MISSES = 12'h01C;
  localparam logic [11:0] ADDR_RESEARCHES = 12'h020;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h024;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  // ARRIVAL, RECEIVE AND RESULT PORTS
  logic        arr_valid = 1'b0;
  logic        arr_ready;
  logic [63:0] arr_key = '0;
  logic [38:0] arr_desc = '0;
  logic        rcv_valid = 1'b0;
  logic        rcv_ready;
  logic [63:0] rcv_key = '0;
  logic [63:0] rcv_mask = '0;
  logic [15:0] rcv_id = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [15:0] res_id;
  logic        res_hit;
  logic [38:0] res_desc;

  // APB AND TEST PORTS
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  uxq dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .arr_valid   (arr_valid),
    .arr_ready   (arr_ready),
    .arr_key     (arr_key),
    .arr_desc    (arr_desc),
    .rcv_valid   (rcv_valid),
    .rcv_ready   (rcv_ready),
    .rcv_key     (rcv_key),
    .rcv_mask    (rcv_mask),
    .rcv_id      (rcv_id),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_id      (res_id),
    .res_hit     (res_hit),
    .res_desc    (res_desc),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS
  string test_name = "random";
  int seed = 1;
  real clk_period = 0.8695;
  real apb_period = 10.0;
  real apb_phase = 0.37;                  // keeps the two clocks' edges apart at start
  longint watchdog_cycles = 400000;
  longint cycle = 0;
  int errors = 0;

  function automatic void load_settings();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("apb_period_ns=%f", apb_period));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  // A generator of its own keeps the traffic of a seed the same in every
  // simulator and under any +verilator+seed.
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic longint unsigned mix(longint unsigned value);
    value = value + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic longint unsigned next_random();
    random_state = mix(random_state);
    return random_state;
  endfunction

  function automatic int pick(int range);
    return int'(next_random() % longint'(range));
  endfunction

  function automatic bit chance(int percent);
    return pick(100) < percent;
  endfunction

  function automatic logic [63:0] make_key(int domain, int source, int tag);
    return {16'(domain), 24'(source), 24'(tag)};
  endfunction

  function automatic logic [38:0] make_desc(longint n);
    logic [63:0] bits;
    bits = mix(longint'(n) ^ (longint'(seed) << 40));
    return {bits[38:1], 1'b1};
  endfunction

  // CLOCK GENERATION
  // Edges are placed from absolute times, so the mean period is exact
  // even where a half period is not a whole number of picoseconds.
  real clk_rise_time = 0.0;
  real pclk_rise_time = 0.0;

  initial begin : CORE_CLOCK
    longint half;
    load_settings();
    half = 0;
    forever begin
      half++;
      #(half * clk_period / 2.0 - $realtime);
      clk = ~clk;
      if (clk)
        clk_rise_time = $realtime;
    end
  end

  initial begin : APB_CLOCK
    longint half;
    load_settings();
    half = 0;
    forever begin
      half++;
      #(apb_phase + half * apb_period / 2.0 - $realtime);
      apb_pclk = ~apb_pclk;
      if (apb_pclk)
        pclk_rise_time = $realtime;
    end
  end

  // INPUT DRIVE
  // Inputs change a quarter period after the rising edge, so that no
  // clock-tree or clock-gate delta of a gated or synthesized design can
  // race with them.
  logic        next_arr_valid = 1'b0;
  logic [63:0] next_arr_key = '0;
  logic [38:0] next_arr_desc = '0;
  logic        next_rcv_valid = 1'b0;
  logic [63:0] next_rcv_key = '0;
  logic [63:0] next_rcv_mask = '0;
  logic [15:0] next_rcv_id = '0;
  logic        next_res_ready = 1'b0;
  logic        next_apb_psel = 1'b0;
  logic        next_apb_penable = 1'b0;
  logic        next_apb_pwrite = 1'b0;
  logic [11:0] next_apb_paddr = '0;
  logic [31:0] next_apb_pwdata = '0;

  always @(posedge clk) begin : CORE_DRIVE
    #(clk_period / 4.0);
    arr_valid = next_arr_valid;
    arr_key = next_arr_key;
    arr_desc = next_arr_desc;
    rcv_valid = next_rcv_valid;
    rcv_key = next_rcv_key;
    rcv_mask = next_rcv_mask;
    rcv_id = next_rcv_id;
    res_ready = next_res_ready;
  end

  always @(posedge apb_pclk) begin : APB_DRIVE
    #(apb_period / 4.0);
    apb_psel = next_apb_psel;
    apb_penable = next_apb_penable;
    apb_pwrite = next_apb_pwrite;
    apb_paddr = next_apb_paddr;
    apb_pwdata = next_apb_pwdata;
  end

  // TRAFFIC SOURCES AND SINK
  typedef struct packed {
    logic [63:0] key;
    logic [38:0] desc;
  } append_item_t;

  typedef struct packed {
    logic [63:0] key;
    logic [63:0] mask;
    logic [15:0] id;
  } receive_item_t;

  typedef enum int {SINK_ALWAYS, SINK_RANDOM, SINK_STOPPED} sink_mode_t;

  append_item_t append_queue [$];
  receive_item_t receive_queue [$];
  int append_gap = 2;                     // edges from one append transfer to the next
  int append_idle_percent = 0;
  int append_retract_percent = 0;
  int receive_idle_percent = 0;
  int receive_retract_percent = 0;
  sink_mode_t sink_mode = SINK_ALWAYS;
  int sink_stall_percent = 0;
  int append_wait = 0;
  bit [15:0] next_id = 16'd0;
  bit id_in_use [int];

  // REFERENCE AND EXPECTED RESULTS
  uxq_reference reference = new();
  bit expected_hit [int];
  logic [38:0] expected_desc [int];
  longint expected_order [int];
  longint receive_number = 0;
  longint accept_edge [int];
  longint result_edge [int];
  longint winner_of [int];
  longint last_result_order = -1;
  bit order_check = 1'b0;

  // COUNTS SINCE THE CORE RESET
  longint count_appends = 0;
  longint count_receives = 0;
  longint count_hits = 0;
  longint count_misses = 0;
  longint cleared_peak = 0;               // largest count cleared by a core reset
  int core_clears = 0;
  longint researches_floor = 0;
  longint last_transfer_cycle = 0;
  longint last_result_cycle = 0;
  longint last_accept_cycle = 0;
  longint same_edge_pairs = 0;
  longint total_results = 0;
  longint total_hits = 0;
  longint masked_hits = 0;

  // COUNTS AT RECENT EDGES
  // Core-value reads are judged against the counts around the clk edge at
  // which the core took the value.
  localparam int HISTORY = 512;
  real history_time [HISTORY];
  longint history_count [HISTORY][4];
  int history_next = 0;

  // RESULT TIMESTAMPS FOR FIGURES
  bit recording = 1'b0;
  longint recorded_cycle [$];
  real recorded_time [$];

  // CORE RESET TRACKING
  int core_low_edges = 0;                 // consecutive edges with rst_n low
  int core_high_edges = 0;                // edges since rst_n was last sampled low
  bit core_started = 1'b0;
  bit core_low_now = 1'b1;
  real core_assert_time = 0.0;
  real core_release_time = -1.0e9;
  longint core_release_cycle = 0;

  // ENABLE TRACKING
  // Between these times the ready outputs must be 0 because ENABLE is 0.
  real enable_low_start = 1.0e18;
  real enable_low_end = 1.0e18;
  bit enable_register = 1'b1;

  // INTERRUPT TRACKING
  // The stall term follows LIVE and BLOCKED, which lag the reference, so
  // apb_irq is held to the reference exactly only once those registers are
  // known to have settled, and otherwise to what the recent reference allows.
  bit irq_enable_register = 1'b0;
  bit irq_enable_early = 1'b0;            // IRQ_ENABLE and ENABLE after the last pclk edge
  bit enable_early = 1'b1;
  bit irq_enable_late = 1'b0;             // the same one edge earlier, as the output flop took them
  bit enable_late = 1'b1;
  bit stall_reference = 1'b0;
  longint last_blocked_cycle = -1000000000;
  longint last_low_live_cycle = -1000000000;
  bit append_history [64];
  int recent_appends = 0;                 // appends of the last 64 edges, which LIVE may not count yet
  int stall_clear_samples = -1;           // pclk edges since the core reset cleared the stall register
  longint settled_from_cycle = -1;        // STATUS and LIVE read equal to the reference, no transfer since
  real settled_time = 0.0;
  int settled_clears = 0;
  bit irq_high_seen = 1'b0;
  bit apb_busy_seen = 1'b0;

  // PREVIOUS EDGE
  bit result_waiting = 1'b0;
  logic [15:0] waiting_id;
  logic waiting_hit;
  logic [38:0] waiting_desc;
  bit arr_ready_seen = 1'b0;
  bit rcv_ready_seen = 1'b0;

  // CORE MONITOR AND SOURCES
  // Everything is sampled on the rising edge, before the design's flops
  // update, so valid, ready and data are those of the closing cycle.
  always @(posedge clk) begin : CORE_MONITOR
    bit arr_fire;
    bit rcv_fire;
    bit res_fire;
    bit quiet;
    bit normal;
    bit starting;
    bit hit;
    logic [38:0] hit_desc;
    longint winner;
    receive_item_t offer;

    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("ERROR: watchdog expired after %0d cycles in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end

    // reset state
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
    end
    else begin
      if (core_low_edges > 0)
        core_started = 1'b1;
      core_low_edges = 0;
      if (core_high_edges < 1000000)
        core_high_edges++;
    end
    quiet = core_low_edges >= 4 || (core_high_edges >= 1 && core_high_edges <= 3);
    normal = core_started && core_low_edges == 0 && core_high_edges > 3;
    starting = core_started && core_low_edges == 0 && core_high_edges >= 1 && core_high_edges <= READY_EDGES;

    arr_fire = arr_valid === 1'b1 && arr_ready === 1'b1;
    rcv_fire = rcv_valid === 1'b1 && rcv_ready === 1'b1;
    res_fire = res_valid === 1'b1 && res_ready === 1'b1;

    // no transfer while in reset
    if (quiet && (core_started || core_low_edges >= 4)) begin
      if (arr_ready !== 1'b0 || rcv_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("core in reset but arr_ready=%b rcv_ready=%b res_valid=%b", arr_ready, rcv_ready, res_valid));
      arr_fire = 1'b0;
      rcv_fire = 1'b0;
      res_fire = 1'b0;
    end
    if (!core_started) begin
      arr_fire = 1'b0;
      rcv_fire = 1'b0;
      res_fire = 1'b0;
    end

    // ready outputs after the core reset
    if (starting && (arr_ready !== 1'b0 || rcv_ready !== 1'b0))
      fail($sformatf("edge %0d after the core reset: arr_ready=%b rcv_ready=%b before the slices are up",
                     core_high_edges, arr_ready, rcv_ready));
    if (core_started && core_low_edges == 0 && core_high_edges == READY_EDGES + 1 && enabled_long()
        && (arr_ready !== 1'b1 || rcv_ready !== 1'b1))
      fail($sformatf("edge %0d after the core reset: arr_ready=%b rcv_ready=%b with ENABLE at 1",
                     core_high_edges, arr_ready, rcv_ready));

    // output protocol
    // The scan outputs carry the last flop of each chain in a stitched netlist, so their value in
    // functional operation is not checked.
    if (normal) begin
      if ($isunknown({arr_ready, rcv_ready, res_valid}))
        fail($sformatf("unknown control output arr_ready=%b rcv_ready=%b res_valid=%b", arr_ready, rcv_ready, res_valid));
      if (res_valid === 1'b1 && $isunknown({res_id, res_hit, res_desc}))
        fail("result data unknown while res_valid is 1");
      if (res_valid === 1'b1 && res_hit === 1'b0 && res_desc !== '0)
        fail($sformatf("miss result for id %0d carries descriptor %h", res_id, res_desc));
      if (result_waiting) begin
        if (res_valid !== 1'b1)
          fail($sformatf("res_valid fell without a transfer (id %0d)", waiting_id));
        else if (res_id !== waiting_id || res_hit !== waiting_hit || res_desc !== waiting_desc)
          fail($sformatf("result changed while waiting: id %0d->%0d hit %b->%b desc %h->%h",
                         waiting_id, res_id, waiting_hit, res_hit, waiting_desc, res_desc));
      end
      if ($realtime > enable_low_start + 4.0 * clk_period + 0.01 && $realtime < enable_low_end + 2.0 * clk_period - 0.01
          && (arr_ready !== 1'b0 || rcv_ready !== 1'b0))
        fail($sformatf("ENABLE is 0 but arr_ready=%b rcv_ready=%b", arr_ready, rcv_ready));
    end
    result_waiting = normal && res_valid === 1'b1 && res_ready !== 1'b1;
    waiting_id = res_id;
    waiting_hit = res_hit;
    waiting_desc = res_desc;
    if (arr_ready === 1'b1)
      arr_ready_seen = 1'b1;
    if (rcv_ready === 1'b1)
      rcv_ready_seen = 1'b1;

    // result against the reference
    if (res_fire) begin
      int id;
      id = int'(res_id);
      total_results++;
      last_result_cycle = cycle;
      if (res_hit === 1'b1)
        count_hits++;
      else
        count_misses++;
      if (!expected_hit.exists(id)) begin
        fail($sformatf("result for id %0d, which has no receive outstanding", id));
      end
      else begin
        if (res_hit !== expected_hit[id] || res_desc !== expected_desc[id])
          fail($sformatf("id %0d: result hit=%b desc=%h, reference hit=%b desc=%h",
                         id, res_hit, res_desc, expected_hit[id], expected_desc[id]));
        if (order_check && expected_order[id] < last_result_order)
          fail($sformatf("id %0d left after a younger receive although no receive shared its winner", id));
        if (expected_order[id] > last_result_order)
          last_result_order = expected_order[id];
        if (expected_hit[id])
          total_hits++;
        result_edge[id] = cycle;
        if (recording) begin
          recorded_cycle.push_back(cycle);
          recorded_time.push_back($realtime);
        end
        expected_hit.delete(id);
        expected_desc.delete(id);
        expected_order.delete(id);
        id_in_use.delete(id);
      end
    end

    // receive before an append of the same edge
    if (rcv_fire) begin
      int id;
      id = int'(rcv_id);
      count_receives++;
      last_transfer_cycle = cycle;
      last_accept_cycle = cycle;
      if (expected_hit.exists(id))
        fail($sformatf("bench reused id %0d while outstanding", id));
      reference.receive(rcv_key, rcv_mask, hit, hit_desc, winner);
      expected_hit[id] = hit;
      expected_desc[id] = hit_desc;
      expected_order[id] = receive_number++;
      accept_edge[id] = cycle;
      winner_of[id] = winner;
      if (hit && rcv_mask != EXACT)
        masked_hits++;
      if (arr_fire && ((arr_key ^ rcv_key) & ~rcv_mask) == 64'd0)
        same_edge_pairs++;
    end

    if (arr_fire) begin
      count_appends++;
      last_transfer_cycle = cycle;
      if (!reference.append(arr_key, arr_desc))
        fail($sformatf("append %0d accepted while slice %0d is full in the reference", reference.appends - 1,
                       (reference.appends - 1) % SLICES));
    end

    // discard at the reset
    // The third edge after rst_n falls is the last that can transfer.
    if (core_low_edges == 3 && core_started)
      clear_core_state();

    // reference stall term, and the last edges at which each of its parts held
    if (core_low_edges == 4)
      stall_clear_samples = 0;
    recent_appends += int'(arr_fire) - int'(append_history[cycle % 64]);
    append_history[cycle % 64] = arr_fire;
    stall_reference = reference.stall();
    if (reference.status() & 32'h0000_0F00)
      last_blocked_cycle = cycle;
    if (reference.live_total - recent_appends <= STALL_LIVE)
      last_low_live_cycle = cycle;

    history_time[history_next] = $realtime;
    history_count[history_next][0] = count_appends;
    history_count[history_next][1] = count_receives;
    history_count[history_next][2] = count_hits;
    history_count[history_next][3] = count_misses;
    history_next = (history_next + 1) % HISTORY;

    // arrival source
    if (arr_fire) begin
      void'(append_queue.pop_front());
      append_wait = append_gap - 1;
    end
    if (append_wait > 0) begin
      append_wait--;
      drop_append();
    end
    else if (arr_valid === 1'b1 && !arr_fire && !chance(append_retract_percent)) begin
      // hold the offer
    end
    else if (append_queue.size() > 0 && !chance(append_idle_percent)) begin
      next_arr_valid = 1'b1;
      next_arr_key = append_queue[0].key;
      next_arr_desc = append_queue[0].desc;
    end
    else begin
      drop_append();
    end

    // receive source
    if (rcv_fire)
      void'(receive_queue.pop_front());
    if (rcv_valid === 1'b1 && !rcv_fire && !chance(receive_retract_percent)) begin
      // hold the offer
    end
    else if (receive_queue.size() > 0 && !chance(receive_idle_percent)) begin
      offer = receive_queue[0];
      next_rcv_valid = 1'b1;
      next_rcv_key = offer.key;
      next_rcv_mask = offer.mask;
      next_rcv_id = offer.id;
    end
    else begin
      next_rcv_valid = 1'b0;
      next_rcv_key = 'x;
      next_rcv_mask = 'x;
      next_rcv_id = 'x;
    end

    // result sink
    case (sink_mode)
      SINK_ALWAYS: next_res_ready = 1'b1;
      SINK_RANDOM: next_res_ready = !chance(sink_stall_percent);
      default: next_res_ready = 1'b0;
    endcase
  end

  // ENABLE has been 1 long enough to reach the core.
  function automatic bit enabled_long();
    return enable_register && (enable_low_start > 1.0e17 || $realtime > enable_low_end + 20.0 * clk_period);
  endfunction

  // Count k (appends, receives, hits, misses) as of the last clk edge at or
  // before time moment.
  function automatic longint count_at(real moment, int k);
    int index;
    for (int back = 1; back <= HISTORY; back++) begin
      index = (history_next - back + HISTORY) % HISTORY;
      if (history_time[index] <= moment)
        return history_count[index][k];
    end
    return -1;
  endfunction

  function automatic void drop_append();
    next_arr_valid = 1'b0;
    next_arr_key = 'x;
    next_arr_desc = 'x;
  endfunction

  function automatic void clear_core_state();
    int ids [$];
    foreach (expected_hit[id])
      ids.push_back(id);
    foreach (ids[i])
      id_in_use.delete(ids[i]);
    expected_hit.delete();
    expected_desc.delete();
    expected_order.delete();
    reference.clear();
    if (count_appends > cleared_peak)
      cleared_peak = count_appends;
    if (count_receives > cleared_peak)
      cleared_peak = count_receives;
    count_appends = 0;
    count_receives = 0;
    count_hits = 0;
    count_misses = 0;
    researches_floor = 0;
    core_clears++;
  endfunction

  // APB MASTER AND MONITOR
  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] data;
  } apb_request_t;

  typedef enum int {APB_IDLE, APB_SETUP, APB_ACCESS} apb_state_t;

  apb_request_t apb_queue [$];
  int apb_issued = 0;
  int apb_completed = 0;
  logic [31:0] apb_result_data [int];
  bit apb_result_error [int];
  bit apb_result_aborted [int];
  bit apb_master_resets = 1'b1;           // the master drops its access in APB reset
  bit apb_wait_check = 1'b1;

  apb_state_t apb_state = APB_IDLE;
  apb_request_t apb_current;
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  bit apb_started = 1'b0;
  bit apb_reset_seen = 1'b0;              // an APB reset overlapped the current access
  int apb_waits = 0;
  int apb_start_high_edges = 0;
  real apb_start_time = 0.0;
  longint apb_start_counts [4];
  int apb_start_clears = 0;
  bit apb_start_idle = 1'b0;              // no receive in the block at the start
  int apb_start_busy_id = -1;             // a receive in the block at the start
  longint apb_start_busy_order = 0;

  always @(posedge apb_pclk) begin : APB_MONITOR
    bit quiet;
    bit completing;

    if (apb_presetn !== 1'b1) begin
      apb_low_edges++;
      apb_high_edges = 0;
      apb_reset_seen = 1'b1;
    end
    else begin
      if (apb_low_edges > 0)
        apb_started = 1'b1;
      apb_low_edges = 0;
      if (apb_high_edges < 1000000)
        apb_high_edges++;
    end
    quiet = apb_low_edges >= 3 || (apb_high_edges >= 1 && apb_high_edges <= 2);
    check_interrupt();

    if (quiet && (apb_started || apb_low_edges >= 3) && apb_pready !== 1'b0)
      fail($sformatf("APB in reset but apb_pready=%b", apb_pready));
    completing = apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1;
    if (apb_started && apb_low_edges == 0 && apb_high_edges > 2) begin
      if ($isunknown(apb_pslverr) || (apb_psel === 1'b1 && apb_penable === 1'b1 && $isunknown(apb_pready)))
        fail("unknown APB response");
      if (!completing && apb_pslverr !== 1'b0)
        fail($sformatf("apb_pslverr=%b outside the cycle that completes an access", apb_pslverr));
    end

    // read data outside reads
    // PRDATA is 0 in every cycle but the one that completes an access. There it
    // carries the read value, or for a write to ID, CTRL or IRQ_ENABLE the
    // register as it stood before the write.
    // The APB logic enters reset two edges after apb_presetn falls. Until then
    // an access that the master dropped at the reset can still complete, and
    // CTRL keeps the value of a write, so these two edges are not judged.
    if ((apb_started || apb_low_edges >= 3) && !(completing && apb_pwrite === 1'b0)
        && !(apb_low_edges >= 1 && apb_low_edges <= 2)) begin
      logic [31:0] shown;
      shown = '0;
      if (completing && apb_paddr === ADDR_ID)
        shown = ID_VALUE;
      else if (completing && apb_paddr === ADDR_CTRL)
        shown = {31'd0, enable_register};
      else if (completing && apb_paddr === ADDR_IRQ_ENABLE)
        shown = {31'd0, irq_enable_register};
      if (apb_prdata !== shown)
        fail($sformatf("apb_prdata=%h with psel=%b penable=%b pwrite=%b pready=%b at %h, %h expected", apb_prdata,
                       apb_psel, apb_penable, apb_pwrite, apb_pready, apb_paddr, shown));
    end

    // master
    if (apb_presetn !== 1'b1 && apb_master_resets) begin
      if (apb_state != APB_IDLE)
        finish_apb(1'b1);
      apb_state = APB_IDLE;
      next_apb_psel = 1'b0;
      next_apb_penable = 1'b0;
    end
    else begin
      case (apb_state)
        APB_SETUP: begin
          next_apb_penable = 1'b1;
          apb_state = APB_ACCESS;
          apb_waits = 0;
        end
        APB_ACCESS: begin
          if (apb_pready === 1'b1 && apb_started) begin
            check_apb_response();
            finish_apb(1'b0);
            apb_state = APB_IDLE;
          end
          else begin
            apb_waits++;
            if (apb_waits > 64) begin
              fail($sformatf("APB access to %h waits more than 64 cycles", apb_current.addr));
              finish_apb(1'b1);
              apb_state = APB_IDLE;
            end
          end
        end
        default: ;
      endcase
      if (apb_state == APB_IDLE) begin
        if (apb_queue.size() > 0 && (apb_presetn === 1'b1 || !apb_master_resets)) begin
          apb_current = apb_queue.pop_front();
          next_apb_psel = 1'b1;
          next_apb_penable = 1'b0;
          next_apb_pwrite = apb_current.write;
          next_apb_paddr = apb_current.addr;
          // A read drives write data only when a test gives some, to show that it is ignored.
          next_apb_pwdata = apb_current.write || apb_current.data != '0 ? apb_current.data : 'x;
          apb_state = APB_SETUP;
          apb_reset_seen = apb_presetn !== 1'b1;
          apb_start_high_edges = apb_high_edges;
          apb_start_time = $realtime;
          apb_start_counts[0] = count_appends;
          apb_start_counts[1] = count_receives;
          apb_start_counts[2] = count_hits;
          apb_start_counts[3] = count_misses;
          apb_start_clears = core_clears;
          apb_start_idle = outstanding() == 0 && cycle - last_result_cycle > 16;
          apb_start_busy_id = -1;
          foreach (expected_order[id]) begin
            apb_start_busy_id = id;
            apb_start_busy_order = expected_order[id];
            break;
          end
          if (apb_current.addr == ADDR_CTRL && apb_current.write && apb_current.data[0] && enable_low_end > $realtime)
            enable_low_end = $realtime;
        end
        else begin
          next_apb_psel = 1'b0;
          next_apb_penable = 1'b0;
          next_apb_pwrite = 1'bx;
          next_apb_paddr = 'x;
          next_apb_pwdata = 'x;
        end
      end
    end

    irq_enable_late = irq_enable_early;
    enable_late = enable_early;
    irq_enable_early = irq_enable_register;
    enable_early = enable_register;
  end

  // INTERRUPT MONITOR
  // Runs at each pclk edge before the flops update. The output flop takes
  // IRQ_ENABLE and ENABLE at the edge after the completing one, so a write
  // shows at the second edge after it. The APB flops clear at the third edge
  // after apb_presetn falls, and the stall register at the fourth clk edge
  // after rst_n falls, with four pclk edges more to the output.
  function automatic void check_interrupt();
    int margin;
    bit possible;
    bit strict;
    if (apb_irq === 1'b1)
      irq_high_seen = 1'b1;
    if (apb_psel === 1'b1)
      apb_busy_seen = 1'b1;
    if (stall_clear_samples >= 0 && stall_clear_samples < 1000000)
      stall_clear_samples++;
    if (stall_clear_samples == 5)
      last_blocked_cycle = -1000000000;

    if (apb_low_edges >= 4) begin
      if (apb_irq !== 1'b0)
        fail($sformatf("apb_irq=%b at edge %0d of the APB reset", apb_irq, apb_low_edges));
      return;
    end
    if (!apb_started || apb_low_edges > 0)
      return;
    if (apb_irq !== 1'b0 && apb_irq !== 1'b1) begin
      fail($sformatf("apb_irq=%b", apb_irq));
      return;
    end
    if (apb_irq === 1'b1 && !(irq_enable_late && enable_late)) begin
      fail($sformatf("apb_irq is 1 with IRQ_ENABLE %b and ENABLE %b", irq_enable_late, enable_late));
      return;
    end

    // Some blocked slice and LIVE at most 15,360 must have held in the
    // reference recently. BLOCKED may lag by the settling time, and LIVE by
    // the appends not yet written and the synchronizer.
    margin = int'(6.0 * apb_period / clk_period) + 8;
    possible = cycle - last_blocked_cycle <= 2 * QUIET_CYCLES + margin && cycle - last_low_live_cycle <= margin;
    if (apb_irq === 1'b1 && !possible) begin
      fail($sformatf("apb_irq is 1, but the reference had no blocked slice (last at cycle %0d) with LIVE at most %0d (last at cycle %0d)",
                     last_blocked_cycle, STALL_LIVE, last_low_live_cycle));
      return;
    end

    // exact once STATUS and LIVE have settled
    strict = core_started && !core_low_now && settled_from_cycle >= 0 && settled_clears == core_clears
             && last_transfer_cycle < settled_from_cycle && $realtime > settled_time + 5.0 * apb_period;
    strict |= core_started && core_low_edges == 0 && outstanding() == 0 && core_high_edges > QUIET_CYCLES + margin
              && cycle - last_transfer_cycle > QUIET_CYCLES + margin;
    if (strict && apb_irq !== (irq_enable_late && enable_late && stall_reference))
      fail($sformatf("apb_irq=%b with settled registers: IRQ_ENABLE %b, ENABLE %b, reference stall term %b (STATUS %h, LIVE %0d)",
                     apb_irq, irq_enable_late, enable_late, stall_reference, reference.status(), reference.live_total));
  endfunction

  function automatic void finish_apb(bit aborted);
    apb_result_data[apb_completed] = apb_prdata;
    apb_result_error[apb_completed] = apb_pslverr === 1'b1;
    apb_result_aborted[apb_completed] = aborted;
    apb_completed++;
  endfunction

  function automatic bit core_value(logic [11:0] addr);
    return addr >= ADDR_STATUS && addr <= ADDR_RESEARCHES && addr[1:0] == 2'b00;
  endfunction

  function automatic bit mapped(logic [11:0] addr);
    return addr <= ADDR_IRQ_ENABLE && addr[1:0] == 2'b00;
  endfunction

  // Checks every completed access against the register map. Exact values
  // of STATUS and LIVE are checked by the tests at quiet points.
  function automatic void check_apb_response();
    logic [11:0] addr;
    bit error;
    bit fresh;
    bit overlap;
    bit in_reset;
    int limit;
    longint low;
    longint high;
    longint value;
    int k;
    addr = apb_current.addr;
    error = apb_pslverr === 1'b1;
    fresh = apb_reset_seen || apb_start_high_edges < 4;
    overlap = core_low_now || core_release_time >= apb_start_time - 4.0 * apb_period - 0.01;
    in_reset = core_low_now && core_assert_time <= apb_start_time - 3.0 * apb_period - 4.0 * clk_period;
    limit = core_value(addr) && !apb_current.write ? 7 : 0;
    if (fresh)
      limit += 4;
    if (apb_wait_check && apb_waits > limit)
      fail($sformatf("APB %0s of %h took %0d wait states, at most %0d allowed", apb_current.write ? "write" : "read",
                     addr, apb_waits, limit));
    if (core_value(addr) && !apb_current.write && !error && apb_waits == 0)
      fail($sformatf("read of %h returned a core value without a wait state", addr));
    if (!mapped(addr)) begin
      if (!error || (!apb_current.write && apb_prdata !== '0))
        fail($sformatf("unmapped %0s at %h: pslverr=%b prdata=%h", apb_current.write ? "write" : "read", addr,
                       apb_pslverr, apb_prdata));
      return;
    end
    if (error && !(core_value(addr) && !apb_current.write && overlap)) begin
      fail($sformatf("PSLVERR on %0s of %h", apb_current.write ? "write" : "read", addr));
      return;
    end
    if (apb_current.write) begin
      if (addr == ADDR_CTRL) begin
        enable_register = apb_current.data[0];
        if (!apb_current.data[0]) begin
          enable_low_start = $realtime;
          enable_low_end = 1.0e18;
        end
      end
      if (addr == ADDR_IRQ_ENABLE)
        irq_enable_register = apb_current.data[0];
      return;
    end
    if (in_reset && !error)
      fail($sformatf("read of %h while the core is in reset returned %h without PSLVERR", addr, apb_prdata));
    if (error) begin
      if (apb_prdata !== '0)
        fail($sformatf("read of %h with PSLVERR returned %h", addr, apb_prdata));
      return;
    end
    if ($isunknown(apb_prdata)) begin
      fail($sformatf("read of %h returned unknown bits %h", addr, apb_prdata));
      return;
    end
    value = longint'(apb_prdata);
    case (addr)
      ADDR_ID:
        if (apb_prdata !== ID_VALUE)
          fail($sformatf("ID read %h", apb_prdata));
      ADDR_CTRL:
        if (apb_prdata !== {31'd0, enable_register})
          fail($sformatf("CTRL read %h, ENABLE is %b", apb_prdata, enable_register));
      ADDR_IRQ_ENABLE:
        if (apb_prdata !== {31'd0, irq_enable_register})
          fail($sformatf("IRQ_ENABLE read %h, %b expected", apb_prdata, irq_enable_register));
      ADDR_STATUS: begin
        if (apb_prdata[31:12] !== '0 || apb_prdata[3:1] !== '0)
          fail($sformatf("STATUS reserved bits set: %h", apb_prdata));
        if (apb_start_clears == core_clears && !overlap) begin
          if (apb_start_idle && count_receives == apb_start_counts[1] && !apb_prdata[0])
            fail("STATUS.IDLE is 0 with no receive in the block");
          if (apb_start_busy_id >= 0 && expected_order.exists(apb_start_busy_id)
              && expected_order[apb_start_busy_id] == apb_start_busy_order && apb_prdata[0])
            fail($sformatf("STATUS.IDLE is 1 while receive %0d waits for its result", apb_start_busy_id));
        end
      end
      ADDR_LIVE:
        if (value > QUEUE_ENTRIES)
          fail($sformatf("LIVE read %0d", value));
      ADDR_RESEARCHES: begin
        if (apb_start_clears == core_clears && !overlap && value < researches_floor)
          fail($sformatf("RESEARCHES went back from %0d to %0d", researches_floor, value));
        researches_floor = value;
      end
      default: begin
        k = (addr - ADDR_APPENDS) / 4;
        low = apb_start_counts[k];
        high = k == 0 ? count_appends : k == 1 ? count_receives : k == 2 ? count_hits : count_misses;
        if (apb_start_clears != core_clears || overlap) begin
          low = 0;
          if (cleared_peak > high)
            high = cleared_peak;
          if (apb_start_counts[k] > high)
            high = apb_start_counts[k];
        end
        if (value < (low & 64'hFFFF_FFFF) || value > (high & 64'hFFFF_FFFF))
          fail($sformatf("counter at %h read %0d, bench counted %0d to %0d during the access", addr, value, low, high));

        // The core takes the value at the third clk edge after the pclk edge that
        // raises the request, four pclk cycles before this one, and counts the
        // transfers up to the first of those edges.
        if (apb_start_clears == core_clears && !overlap && !fresh) begin
          real raised;
          raised = $realtime - 4.0 * apb_period;
          low = count_at(raised - clk_period, k);
          high = count_at(raised + 3.0 * clk_period, k);
          if (low >= 0 && (value < (low & 64'hFFFF_FFFF) || value > (high & 64'hFFFF_FFFF)))
            fail($sformatf("counter at %h read %0d, bench counted %0d to %0d around the request four pclk cycles earlier",
                           addr, value, low, high));
        end
      end
    endcase
  endfunction

  // APB ACCESS TASKS
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int ticket;
    ticket = apb_issued++;
    apb_queue.push_back({write, addr, wdata});
    wait (apb_completed > ticket);
    rdata = apb_result_data[ticket];
    error = apb_result_error[ticket];
    aborted = apb_result_aborted[ticket];
    apb_result_data.delete(ticket);
    apb_result_error.delete(ticket);
    apb_result_aborted.delete(ticket);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(1'b0, addr, '0, data, error, aborted);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1'b1, addr, data, unused, error, aborted);
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_access(1'b0, addr, '0, data, error, aborted);
    if (error || aborted || data !== value)
      fail($sformatf("%s: register %h read %h (pslverr %b), expected %h", what, addr, data, error, value));
  endtask

  task automatic set_enable(bit value);
    apb_write(ADDR_CTRL, {31'd0, value});
  endtask

  // SEQUENCE STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit [15:0] allocate_id();
    int guard;
    guard = 0;
    while (id_in_use.exists(int'(next_id))) begin
      next_id++;
      guard++;
      if (guard > 70000)
        break;
    end
    id_in_use[int'(next_id)] = 1'b1;
    return next_id++;
  endfunction

  function automatic void post_append(logic [63:0] key, logic [38:0] desc);
    append_queue.push_back({key, desc});
  endfunction

  function automatic void post_receive(logic [63:0] key, logic [63:0] mask);
    receive_queue.push_back({key, mask, allocate_id()});
  endfunction

  function automatic int outstanding();
    return expected_hit.size();
  endfunction

  task automatic wait_appends(int limit, string what);
    int waited;
    waited = 0;
    while ((append_queue.size() > 0 || arr_valid === 1'b1) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: %0d appends not taken after %0d cycles (arr_ready=%b, next slice %0d full in reference %b)",
                     what, append_queue.size(), limit, arr_ready, reference.next_slice(),
                     reference.full(reference.next_slice())));
  endtask

  task automatic wait_results(int limit, string what);
    int waited;
    waited = 0;
    while ((receive_queue.size() > 0 || rcv_valid === 1'b1 || outstanding() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: %0d receives not sent and %0d results missing after %0d cycles", what,
                     receive_queue.size(), outstanding(), limit));
  endtask

  task automatic drain(string what);
    wait_appends(100000, what);
    wait_results(100000, what);
  endtask

  // LIVE, FULL and BLOCKED can lag the ports. They are read until they
  // equal the reference, and must do so by the settling time after the
  // last transfer.
  task automatic settle_registers(string what);
    logic [31:0] status_value;
    logic [31:0] live_value;
    longint start;
    forever begin
      start = cycle;
      apb_read(ADDR_STATUS, status_value);
      apb_read(ADDR_LIVE, live_value);
      if (status_value === reference.status() && live_value === 32'(reference.live_total)) begin
        // With no receive in the block and no transfer since, the values stay.
        if (outstanding() == 0 && last_transfer_cycle < start - 64) begin
          settled_from_cycle = start;
          settled_time = $realtime;
          settled_clears = core_clears;
        end
        return;
      end
      if (cycle - last_transfer_cycle > QUIET_CYCLES) begin
        fail($sformatf("%s: STATUS %h and LIVE %0d, reference %h and %0d", what, status_value, live_value,
                       reference.status(), reference.live_total));
        return;
      end
      wait_cycles(40);
    end
  endtask

  task automatic check_registers(string what);
    logic [31:0] data;
    drain(what);
    settle_registers(what);
    expect_register(ADDR_APPENDS, 32'(count_appends), {what, ", APPENDS"});
    expect_register(ADDR_RECEIVES, 32'(count_receives), {what, ", RECEIVES"});
    expect_register(ADDR_HITS, 32'(count_hits), {what, ", HITS"});
    expect_register(ADDR_MISSES, 32'(count_misses), {what, ", MISSES"});
    apb_read(ADDR_RESEARCHES, data);
  endtask

  task automatic read_researches(output longint value);
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_access(1'b0, ADDR_RESEARCHES, '0, data, error, aborted);
    value = longint'(data);
  endtask

  task automatic away_from_edges();
    while ($realtime - clk_rise_time < 0.05 || clk_rise_time + clk_period - $realtime < 0.05
           || $realtime - pclk_rise_time < 0.05 || pclk_rise_time + apb_period - $realtime < 0.05)
      #0.1;
  endtask

  function automatic real core_reset_length();
    return 32.0 * clk_period > 4.0 * apb_period ? 32.0 * clk_period : 4.0 * apb_period;
  endfunction

  task automatic assert_core_reset();
    away_from_edges();
    rst_n = 1'b0;
    core_low_now = 1'b1;
    core_assert_time = $realtime;
  endtask

  // Releases at a falling clk edge at least the minimum length after the
  // assertion, so the release never meets a rising edge.
  task automatic release_core_reset();
    while ($realtime < core_assert_time + core_reset_length())
      @(negedge clk);
    away_from_edges();
    rst_n = 1'b1;
    core_low_now = 1'b0;
    core_release_time = $realtime;
    core_release_cycle = cycle;
    arr_ready_seen = 1'b0;
    rcv_ready_seen = 1'b0;
  endtask

  real apb_assert_time = 0.0;

  task automatic assert_apb_reset();
    away_from_edges();
    apb_presetn = 1'b0;
    apb_assert_time = $realtime;
    if (enable_low_end > $realtime)
      enable_low_end = $realtime;
    enable_register = 1'b1;
    irq_enable_register = 1'b0;
  endtask

  task automatic release_apb_reset();
    while ($realtime < apb_assert_time + 4.0 * apb_period)
      @(negedge apb_pclk);
    away_from_edges();
    apb_presetn = 1'b1;
  endtask

  // The ready outputs must rise within 16 cycles of the release while
  // ENABLE is 1 and nothing else holds them.
  task automatic expect_ready_after_reset(string what);
    while (cycle < core_release_cycle + 18)
      @(negedge clk);
    if (!arr_ready_seen || !rcv_ready_seen)
      fail($sformatf("%s: arr_ready seen %b, rcv_ready seen %b within 16 cycles of the core reset release", what,
                     arr_ready_seen, rcv_ready_seen));
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    core_assert_time = 0.0;
    apb_assert_time = 0.0;
    release_core_reset();
    release_apb_reset();
    // The enable write is queued beside the traffic, so that every run's core traffic keeps the
    // timing that it had without the interrupt.
    if (test_name != "registers")
      fork
        apb_write(ADDR_IRQ_ENABLE, 32'h1);
      join_none
    wait_cycles(20);
  endtask

  task automatic finish_run();
    drain("end of run");
    check_registers("end of run");
    $display("SUMMARY test %s seed %0d: %0d cycles, %0d appends, %0d results, %0d hits, %0d masked hits, %0d same-edge pairs",
             test_name, seed, cycle, reference.appends, total_results, total_hits, masked_hits, same_edge_pairs);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // MAIN SEQUENCE
  initial begin : SEQUENCE
    load_settings();
    random_state = mix(longint'(seed) * 64'h1000_0001);
    power_on();
    case (test_name)
      "workload": run_workload();
      "shared": run_shared();
      "random": run_random();
      "review": run_review();
      "full": run_full();
      "wrap": run_wrap();
      "reset": run_reset();
      "crossing": run_crossing();
      "registers": run_registers();
      "rows": run_rows();
      "commit": run_commit();
      "models": run_models();
      "timing": run_timing();
      "lap": run_lap();
      "research_wait": run_research_wait();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // COMMON STEPS
  longint unique_tag = 0;
  bit crossing_busy = 1'b0;
  logic [31:0] crossing_data;
  bit crossing_error;
  bit crossing_aborted;
  bit poller_on = 1'b0;
  bit poller_writes = 1'b0;               // the poller also writes core values
  bit traffic_on = 1'b0;

  function automatic logic [63:0] unique_key(int domain);
    unique_tag++;
    return make_key(domain, int'(unique_tag >> 24), int'(unique_tag & 64'hFF_FFFF));
  endfunction

  function automatic bit [15:0] post_tracked_receive(logic [63:0] key, logic [63:0] mask);
    bit [15:0] id;
    id = allocate_id();
    receive_queue.push_back({key, mask, id});
    return id;
  endfunction

  task automatic wait_result_of(bit [15:0] id, int limit, string what);
    int waited;
    waited = 0;
    while (id_in_use.exists(int'(id)) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: no result for id %0d after %0d cycles", what, id, limit));
  endtask

  // A receive that misses starts a pass at once, so that the receives
  // posted behind it wait together and form the next pass.
  task automatic post_pilot(output bit [15:0] id);
    longint accepted;
    int waited;
    accepted = count_receives;
    id = post_tracked_receive(make_key(16'hFFFF, 0, 0), EXACT);
    waited = 0;
    while (count_receives == accepted && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(10);
  endtask

  // Removes the oldest live entries by their keys. Receives with equal
  // keys share their oldest match, so a few may search again.
  task automatic trim(int count, string what);
    logic [63:0] keys [$];
    drain(what);
    reference.live_keys(keys, count);
    foreach (keys[i])
      post_receive(keys[i], EXACT);
    wait_results(keys.size() * 300 + 3000, what);
  endtask

  task automatic purge(string what);
    while (reference.live_total > 0)
      trim(reference.live_total, what);
  endtask

  task automatic check_counters(string what);
    logic [31:0] data;
    drain(what);
    wait_cycles(16);
    apb_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("%s: STATUS.IDLE is 0 with every result delivered", what));
    expect_register(ADDR_APPENDS, 32'(count_appends), {what, ", APPENDS"});
    expect_register(ADDR_RECEIVES, 32'(count_receives), {what, ", RECEIVES"});
    expect_register(ADDR_HITS, 32'(count_hits), {what, ", HITS"});
    expect_register(ADDR_MISSES, 32'(count_misses), {what, ", MISSES"});
  endtask

  // Same as check_registers, but appends may wait on a full slice.
  task automatic check_blocked_registers(string what);
    wait_results(100000, what);
    settle_registers(what);
    expect_register(ADDR_APPENDS, 32'(count_appends), {what, ", APPENDS"});
    expect_register(ADDR_RECEIVES, 32'(count_receives), {what, ", RECEIVES"});
  endtask

  task automatic counter_poller(int gap);
    logic [31:0] data;
    while (poller_on) begin
      if (poller_writes)
        apb_write(ADDR_STATUS + 12'(4 * pick(7)), 32'(next_random()));
      apb_read(ADDR_APPENDS + 12'(4 * pick(4)), data);
      wait_cycles(gap);
    end
  endtask

  task automatic id_poller();
    logic [31:0] data;
    while (poller_on)
      apb_read(ADDR_ID, data);
  endtask

  function automatic logic [63:0] random_mask();
    case (pick(20))
      0: return ANY;
      1, 2, 3: return ANY_TAG;
      4, 5: return 64'h0000_FFFF_FF00_0000;
      6: return 64'hFFFF_0000_0000_0000;
      7, 8: return 64'(pick(8));
      default: return EXACT;
    endcase
  endfunction

  task automatic randomize_traffic();
    append_gap = chance(50) ? 1 : 2;
    append_idle_percent = 15 * pick(4);
    append_retract_percent = chance(30) ? pick(20) : 0;
    receive_idle_percent = 15 * pick(4);
    receive_retract_percent = chance(30) ? pick(20) : 0;
    case (pick(10))
      0, 1, 2, 3, 4: sink_mode = SINK_ALWAYS;
      default: begin
        sink_mode = SINK_RANDOM;
        sink_stall_percent = pick(85);
      end
    endcase
  endtask

  task automatic quiet_traffic();
    append_gap = 2;
    append_idle_percent = 0;
    append_retract_percent = 0;
    receive_idle_percent = 0;
    receive_retract_percent = 0;
    sink_mode = SINK_ALWAYS;
  endtask

  // WORKLOAD
  function automatic logic [63:0] workload_key(longint n);
    return make_key(int'(n % 7) + 1, int'((n * 40503) % 16777216), int'(n));
  endfunction

  task automatic run_workload();
    longint latency;
    longint fill_start;
    longint shortest;
    longint pass_cycles;
    longint interval;
    longint researches_start;
    longint researches_end;
    real rate;
    real span;
    int backlog;
    int counted;
    int group_start [$];
    int group_size [$];

    watchdog_cycles = 100000;
    quiet_traffic();

    // fill at the parser's rate with distinct keys
    for (int n = 0; n < QUEUE_ENTRIES; n++)
      post_append(workload_key(n), make_desc(n));
    poller_on = 1'b1;
    fork
      counter_poller(400);
    join_none
    fill_start = cycle;
    wait_appends(2 * QUEUE_ENTRIES + 4000, "workload fill");
    poller_on = 1'b0;
    if (cycle - fill_start > 2 * QUEUE_ENTRIES + 100)
      fail($sformatf("workload: the fill took %0d cycles at one append every two", cycle - fill_start));
    wait_cycles(300);
    read_researches(researches_start);
    wait_cycles(100);

    // single receive into the idle engine
    post_receive(workload_key(QUEUE_ENTRIES - 1), EXACT);
    wait_results(2000, "workload latency");
    latency = last_result_cycle - last_accept_cycle;

    // backlog with every winner of a pass in its own stamp word of slice 0
    backlog = 24 * P + 1;
    recorded_cycle.delete();
    recorded_time.delete();
    recording = 1'b1;
    order_check = 1'b1;
    for (int j = 0; j < backlog; j++)
      post_receive(workload_key(16 * ((j * 37 + 5) % 1024)), EXACT);
    wait_results(backlog * 300 + 4000, "workload backlog");
    recording = 1'b0;
    order_check = 1'b0;

    // passes seen as bursts of results
    for (int i = 0; i < recorded_cycle.size(); i++)
      if (i == 0 || recorded_cycle[i] - recorded_cycle[i - 1] > 32)
        group_start.push_back(i);
    foreach (group_start[g])
      group_size.push_back((g + 1 < group_start.size() ? group_start[g + 1] : recorded_cycle.size()) - group_start[g]);
    if (group_start.size() < 4) begin
      fail($sformatf("workload: only %0d result groups", group_start.size()));
      return;
    end
    pass_cycles = 0;
    shortest = 1000000;
    counted = 0;
    for (int g = 1; g < group_start.size(); g++) begin
      interval = recorded_cycle[group_start[g]] - recorded_cycle[group_start[g - 1]];
      if (interval > pass_cycles)
        pass_cycles = interval;
      if (interval < shortest)
        shortest = interval;
      if (g < group_start.size() - 1) begin
        counted += group_size[g];
        if (group_size[g] != P)
          fail($sformatf("workload: pass %0d returned %0d results, %0d expected with a backlog", g, group_size[g], P));
      end
    end
    span = recorded_time[group_start[group_start.size() - 1]] - recorded_time[group_start[1]];
    rate = counted / (span / 1000.0);
    read_researches(researches_end);
    if (researches_end != researches_start)
      fail($sformatf("workload: %0d searches again with distinct winners", researches_end - researches_start));

    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE pass_cycles %0d", pass_cycles);
    $display("FIGURE receive_rate_mps %0.3f", rate);
    $display("workload: %0d passes, %0d to %0d cycles apart, %0d receives counted over %0.1f ns at %0.4f ns",
             group_start.size(), shortest, pass_cycles, counted, span, clk_period);
  endtask

  // SHARED MATCHES
  task automatic run_shared();
    bit [15:0] pilot;
    int batch;
    longint researches_start;
    longint researches_end;
    longint expected_delta;
    real rate;

    watchdog_cycles = 60000;
    quiet_traffic();
    batch = 2 * P;
    for (int i = 0; i < 2 * batch + 16; i++)
      if (i % 2 == 0)
        post_append(make_key(9, 5, i), make_desc(i));
      else
        post_append(make_key(3, i, i), make_desc(i));
    wait_appends(2000, "shared fill");
    read_researches(researches_start);

    // identical wildcard receives behind a pilot
    recorded_cycle.delete();
    recorded_time.delete();
    post_pilot(pilot);
    recording = 1'b1;
    for (int j = 0; j < batch; j++)
      post_receive(make_key(9, 5, 0), ANY_TAG);
    wait_results(batch * 400 + 2000, "shared batch");
    recording = 1'b0;
    if (recorded_time.size() == batch + 1) begin
      rate = (batch - 1) / ((recorded_time[batch] - recorded_time[1]) / 1000.0);
      $display("FIGURE shared_rate_mps %0.3f", rate);
    end
    else begin
      fail($sformatf("shared: %0d results recorded, %0d expected", recorded_time.size(), batch + 1));
    end

    // every pass holds min(P, waiting) receives and commits one
    expected_delta = 0;
    for (int r = 1; r <= batch; r++)
      expected_delta += (r < P ? r : P) - 1;
    read_researches(researches_end);
    if (researches_end - researches_start != expected_delta)
      fail($sformatf("shared: RESEARCHES rose by %0d, %0d expected", researches_end - researches_start, expected_delta));

    // other wildcards over the remaining entries
    for (int j = 0; j < 12; j++)
      post_receive(make_key(9, 0, 0), j % 3 == 0 ? 64'h0000_FFFF_FFFF_FFFF : j % 3 == 1 ? ANY_TAG : ANY);
    for (int j = 0; j < 12; j++)
      post_receive(make_key(3, 0, 0), 64'h0000_FFFF_FFFF_FFF0);
    wait_results(20000, "shared wildcards");
  endtask

  // RANDOM TRAFFIC
  task automatic random_round(int round);
    int appends_left;
    int receives_left;
    int contexts;
    int sources;
    int tags;

    randomize_traffic();
    appends_left = 4 + pick(28);
    receives_left = 4 + pick(28);
    contexts = 1 + pick(2);
    sources = 1 + pick(4);
    tags = 1 + pick(8);
    while (appends_left > 0 || receives_left > 0) begin
      if (appends_left > 0 && (receives_left == 0 || chance(50))) begin
        post_append(make_key(70 + pick(contexts), pick(sources), pick(tags)), make_desc(++unique_tag));
        appends_left--;
      end
      else begin
        post_receive(make_key(70 + pick(contexts), pick(sources), pick(tags)), random_mask());
        receives_left--;
      end
      if (chance(25))
        wait_cycles(pick(40));
    end

    // ENABLE off for a while in mid-traffic
    if (chance(15)) begin
      wait_cycles(pick(100));
      set_enable(1'b0);
      wait_cycles(100 + pick(500));
      set_enable(1'b1);
    end
    if (chance(10)) begin
      sink_mode = SINK_STOPPED;
      wait_cycles(300 + pick(600));
      sink_mode = SINK_RANDOM;
      sink_stall_percent = pick(60);
    end
    if (chance(30)) begin
      poller_on = 1'b1;
      fork
        counter_poller(pick(50));
      join_none
    end
    wait_appends(20000, $sformatf("random round %0d", round));
    wait_results(40000, $sformatf("random round %0d", round));
    poller_on = 1'b0;
    if (reference.live_total > 200)
      trim(reference.live_total - 100, "random trim");
  endtask

  task automatic run_random();
    watchdog_cycles = 200000;
    for (int round = 0; round < 20; round++) begin
      random_round(round);
      if (round % 10 == 9)
        check_registers($sformatf("random round %0d", round));
    end
  endtask

  // REVIEW CASES
  // Removals of the newest entries while appends fill the same group.
  task automatic review_newest_removal();
    logic [63:0] keys [$];
    int count;
    for (int iteration = 0; iteration < 8; iteration++) begin
      keys.delete();
      count = 4 + pick(9);
      for (int i = 0; i < count; i++) begin
        keys.push_back(unique_key(40));
        post_append(keys[keys.size() - 1], make_desc(unique_tag));
      end
      wait_appends(2000, "newest removal set-up");
      for (int i = 0; i < 4; i++)
        post_receive(keys[keys.size() - 1 - i], EXACT);
      wait_cycles(pick(300));
      count = 1 + pick(8);
      for (int i = 0; i < count; i++) begin
        keys.push_back(unique_key(40));
        post_append(keys[keys.size() - 1], make_desc(unique_tag));
      end
      wait_results(4000, "newest removal");
      wait_appends(2000, "newest removal");
      order_check = 1'b1;
      foreach (keys[i])
        post_receive(keys[i], EXACT);
      wait_results(8000, "newest removal check");
      order_check = 1'b0;
    end
  endtask

  // An append into a drained slice lands during a pass in the last free
  // slot of the group that the pass read as empty.
  task automatic review_drained_slice();
    int offsets [8] = '{1, 20, 90, 180, 250, 258, 263, 270};
    logic [63:0] fresh [4];
    bit [15:0] id;
    longint accepted;
    int target;
    for (int iteration = 0; iteration < 8; iteration++) begin
      target = iteration % 4;
      purge("drained slice");
      while (reference.tail(target) % 4 != 3) begin
        post_append(unique_key(41), make_desc(unique_tag));
        wait_appends(2000, "drained slice set-up");
      end
      purge("drained slice");
      wait_cycles(200);
      accepted = count_receives;
      id = post_tracked_receive(make_key(41, 0, 0), EXACT);
      while (count_receives == accepted)
        @(negedge clk);
      wait_cycles(offsets[iteration]);
      for (int s = 0; s < 4; s++) begin
        fresh[s] = unique_key(42);
        post_append(fresh[s], make_desc(unique_tag));
      end
      wait_results(3000, "drained slice pass");
      wait_appends(2000, "drained slice pass");
      post_receive(make_key(41, 0, 0), EXACT);
      wait_results(3000, "drained slice second pass");
      for (int s = 0; s < 4; s++)
        post_receive(fresh[s], EXACT);
      wait_results(3000, "drained slice check");
    end
  endtask

  // R1 and R2 find E1 in one pass. Y finds E2 in the same pass, in the
  // next one, or finds an older entry and commits ahead of R2.
  task automatic review_research_sequence();
    bit [15:0] pilot;
    longint researches_start;
    longint researches_end;
    int expected [3] = '{3, 2, 1};
    for (int variant = 0; variant < 3; variant++) begin
      purge("re-search");
      if (variant == 2)
        post_append(make_key(20, 2, 0), make_desc(++unique_tag));
      for (int tag = 1; tag <= 3; tag++)
        post_append(make_key(20, 1, tag), make_desc(++unique_tag));
      wait_appends(2000, "re-search set-up");
      read_researches(researches_start);
      post_pilot(pilot);
      post_receive(make_key(20, 1, 1), EXACT);
      post_receive(make_key(20, 1, 0), ANY_TAG);
      if (variant == 1) begin
        wait_result_of(pilot, 2000, "re-search pilot");
        wait_cycles(30);
      end
      if (variant == 2)
        post_receive(make_key(20, 0, 0), 64'h0000_FFFF_FFFF_FFFF);
      else
        post_receive(make_key(20, 1, 2), EXACT);
      wait_results(4000, "re-search");
      read_researches(researches_end);
      if (researches_end - researches_start != expected[variant])
        fail($sformatf("re-search variant %0d: RESEARCHES rose by %0d, %0d expected", variant, researches_end - researches_start,
                       expected[variant]));
    end
  endtask

  // res_ready held low for several passes.
  task automatic review_result_stall();
    logic [63:0] keys [$];
    logic [31:0] data;
    purge("result stall");
    for (int i = 0; i < 4 * P + 3; i++) begin
      keys.push_back(unique_key(44));
      post_append(keys[i], make_desc(unique_tag));
    end
    wait_appends(2000, "result stall set-up");
    sink_mode = SINK_STOPPED;
    foreach (keys[i])
      post_receive(keys[i], i % 5 == 4 ? ANY_TAG : EXACT);
    wait_cycles(6 * 280);
    if (res_valid !== 1'b1)
      fail("no result offered while res_ready is held at 0");
    apb_read(ADDR_STATUS, data);
    if (data[0] !== 1'b0)
      fail("STATUS.IDLE is 1 while results wait");
    sink_mode = SINK_ALWAYS;
    wait_results(6000, "result stall");
    for (int i = 0; i < 3 * P; i++) begin
      keys.push_back(unique_key(44));
      post_append(keys[keys.size() - 1], make_desc(unique_tag));
    end
    wait_appends(2000, "result stall");
    sink_mode = SINK_RANDOM;
    sink_stall_percent = 90;
    foreach (keys[i])
      post_receive(keys[i], EXACT);
    wait_results(30000, "random result stall");
    sink_mode = SINK_ALWAYS;
  endtask

  // An append and its matching receive offered on the same edge, and a
  // receive accepted before its append.
  task automatic review_same_edge();
    logic [63:0] key;
    longint accepted;
    append_gap = 1;
    for (int i = 0; i < 8; i++) begin
      key = unique_key(43);
      post_append(key, make_desc(unique_tag));
      post_receive(key, i % 2 ? ANY_TAG : EXACT);
      wait_results(2000, "same edge");
      wait_appends(2000, "same edge");
      post_receive(key, EXACT);
      wait_results(2000, "same edge");
    end
    for (int i = 0; i < 4; i++) begin
      key = unique_key(43);
      accepted = count_receives;
      post_receive(key, EXACT);
      while (count_receives == accepted)
        @(negedge clk);
      wait_cycles(i);
      post_append(key, make_desc(unique_tag));
      wait_results(2000, "receive before append");
      post_receive(key, EXACT);
      wait_results(2000, "receive before append");
    end
    append_gap = 2;
  endtask

  task automatic run_review();
    watchdog_cycles = 250000;
    quiet_traffic();
    review_same_edge();
    review_newest_removal();
    review_drained_slice();
    review_research_sequence();
    review_result_stall();
    $display("review: %0d same-edge append and receive pairs", same_edge_pairs);
  endtask

  // FULL QUEUE
  function automatic logic [63:0] full_key(longint n);
    return make_key(50 + int'(n % 4), int'(n / 4), int'(n));
  endfunction

  // Entries of the full queue by append number, which is also their stamp
  // until the counter passes 2^15.
  function automatic bit full_free(ref bit used [longint], input longint n);
    return n >= 128 && reference.is_live(n) && !used.exists(n);
  endfunction

  // OLDEST OF TWO AT EVERY STAMP DISTANCE
  // Each receive matches two entries of one slice whose positions differ in
  // bit n alone, so the row order (n below 4) or the running compare decides
  // on that bit. Receive r of the batch takes lane r mod P.
  task automatic full_age_pairs(ref bit used [longint]);
    bit [15:0] pilot;
    longint position;
    longint older;
    longint newer;
    int tries;
    int posted;
    post_pilot(pilot);
    posted = 0;
    for (int s = 0; s < 4; s++)
      for (int n = 0; n < 12; n++)
        for (int lane = 0; lane < P; lane++) begin
          tries = 0;
          do begin
            position = longint'(32 + pick(4064)) & ~(longint'(1) << n);
            older = 4 * position + s;
            newer = 4 * (position | (longint'(1) << n)) + s;
            tries++;
          end while (tries < 200 && !(full_free(used, older) && full_free(used, newer)));
          if (tries >= 200)
            continue;
          used[older] = 1'b1;
          used[newer] = 1'b1;
          post_receive(make_key(50 + s, int'(position), 0), ANY_TAG | (64'd1 << (24 + n)));
          posted++;
        end
    wait_results(posted * 60 + 4000, "stamp distance pairs");

    // whole rows drained oldest first, so that every pair of columns meets
    // with the older one in front
    begin
      int rows [$];
      int row_slice [$];
      int row;
      bit whole;
      for (int s = 0; s < 4; s++) begin
        tries = 0;
        while (rows.size() < 2 * (s + 1) && tries < 400) begin
          row = 2 + pick(254);
          whole = 1'b1;
          for (int c = 0; c < COLUMNS; c++)
            whole &= full_free(used, 4 * (16 * row + c) + s);
          if (whole) begin
            rows.push_back(row);
            row_slice.push_back(s);
            for (int c = 0; c < COLUMNS; c++)
              used[4 * (16 * row + c) + s] = 1'b1;
          end
          tries++;
        end
      end
      for (int t = 0; t < COLUMNS; t++)
        foreach (rows[i])
          post_receive(make_key(50 + row_slice[i], 16 * rows[i], 0), ANY_TAG | (64'hF << 24));
      wait_results(rows.size() * COLUMNS * 60 + 4000, "rows drained");
    end

    // a few source bits left open, so that up to sixteen entries in one or
    // more rows compete
    for (int i = 0; i < 16 * P; i++) begin
      logic [63:0] open_bits;
      open_bits = '0;
      for (int k = 0; k < 1 + pick(4); k++)
        open_bits[24 + (i % 2 == 0 ? pick(4) : pick(12))] = 1'b1;
      post_receive(make_key(50 + pick(4), 32 + pick(4064), 0), ANY_TAG | open_bits);
    end
    wait_results(16 * P * 60 + 4000, "open source bits");
  endtask

  // COMMIT ORDER AT EVERY STAMP DISTANCE
  // Lanes duplicate - 1 and duplicate take the same entry, so the second
  // searches again. Every later lane searches again exactly when its own
  // winner is younger, which RESEARCHES counts. Each later winner differs
  // from the shared one first in a chosen stamp bit.
  task automatic full_commit_ages(ref bit used [longint], input int rounds);
    bit [15:0] pilot;
    longint recent [$];
    longint shared;
    longint winner;
    longint researches_start;
    longint researches_end;
    int duplicate;
    int expected;
    int bit_index;
    int tries;
    logic [63:0] keys [$];
    read_researches(researches_end);
    for (int round = 0; round < rounds; round++) begin
      recent.delete();
      for (longint n = QUEUE_ENTRIES; n < reference.appends; n++)
        if (full_free(used, n))
          recent.push_back(n);
      duplicate = 1 + round % (P - 2);
      tries = 0;
      do begin
        if (round % 5 == 4 && recent.size() > 0)
          shared = recent[pick(recent.size())];
        else
          shared = longint'(128 + pick(QUEUE_ENTRIES - 128));
        tries++;
      end while (tries < 200 && !full_free(used, shared));
      used[shared] = 1'b1;
      keys.delete();
      expected = 1;
      for (int lane = 0; lane < P; lane++) begin
        if (lane == duplicate - 1 || lane == duplicate) begin
          keys.push_back(full_key(shared));
          continue;
        end
        bit_index = (round / (P - 2) + 2 * lane) % 15;
        tries = 0;
        do begin
          if (lane < duplicate)
            winner = 128 + pick(QUEUE_ENTRIES - 128);
          else if (bit_index == 14)
            winner = shared < QUEUE_ENTRIES && recent.size() > 0 ? recent[pick(recent.size())]
                                                                  : longint'(128 + pick(QUEUE_ENTRIES - 128));
          else
            winner = full_near(shared, bit_index);
          tries++;
        end while (tries < 100 && !full_free(used, winner));
        if (tries >= 100) begin
          do
            winner = 128 + pick(QUEUE_ENTRIES - 128);
          while (!full_free(used, winner));
        end
        used[winner] = 1'b1;
        if (lane > duplicate && winner > shared)
          expected++;
        keys.push_back(full_key(winner));
      end
      researches_start = researches_end;
      post_pilot(pilot);
      foreach (keys[i])
        post_receive(keys[i], EXACT);
      wait_results(4000, "commit ages");
      read_researches(researches_end);
      if (researches_end - researches_start != expected)
        fail($sformatf("commit ages round %0d: RESEARCHES rose by %0d, %0d expected (shared entry %0d, duplicate lane %0d)",
                       round, researches_end - researches_start, expected, shared, duplicate));
    end
  endtask

  // A winner whose stamp first differs from shared in bit_index. Below that
  // bit it is random, or one step the other way, so that the low bits
  // disagree with the deciding bit.
  function automatic longint full_near(longint shared, int bit_index);
    longint low;
    longint below_mask;
    below_mask = (longint'(1) << bit_index) - 1;
    low = shared & below_mask;
    if (pick(3) == 0)
      low = longint'(pick(1 << bit_index));
    else if (shared[bit_index])
      low = low + 1;
    else
      low = low - 1;
    return ((shared ^ (longint'(1) << bit_index)) & ~below_mask) | (low & below_mask);
  endfunction

  // COMMIT AGAINST KEPT LANES
  // The two top lanes both take E1 behind the lane below them, so both search
  // again and stay in their lanes for the next pass, where both take W. The
  // receives admitted into the lower lanes are younger, and each searches
  // again exactly when its winner is younger than W. The kept lanes must be
  // the top ones, since a new receive waits behind a kept lane of its own
  // index.
  task automatic full_kept_ages(ref bit used [longint], input int rounds);
    bit [15:0] pilot;
    longint position;
    longint first;
    longint shared;
    longint winner;
    longint researches_start;
    longint researches_end;
    int kept;
    int bit_index;
    int expected;
    int tries;
    int s;
    int n;
    logic [63:0] first_keys [$];
    logic [63:0] first_masks [$];
    logic [63:0] second_keys [$];
    read_researches(researches_end);
    for (int round = 0; round < rounds; round++) begin
      kept = P - 1;
      tries = 0;
      do begin
        s = pick(4);
        n = pick(12);
        position = longint'(1024 + pick(3000)) & ~(longint'(1) << n);
        first = 4 * position + s;
        shared = 4 * (position | (longint'(1) << n)) + s;
        tries++;
      end while (tries < 400 && !(full_free(used, first) && full_free(used, shared)));
      used[first] = 1'b1;
      used[shared] = 1'b1;
      first_keys.delete();
      first_masks.delete();
      second_keys.delete();
      expected = 3;
      for (int lane = 0; lane < P; lane++) begin
        if (lane == kept - 2) begin
          first_keys.push_back(full_key(first));
          first_masks.push_back(EXACT);
          continue;
        end
        if (lane == kept - 1 || lane == kept) begin
          first_keys.push_back(make_key(50 + s, int'(position), 0));
          first_masks.push_back(ANY_TAG | (64'd1 << (24 + n)));
          continue;
        end
        do
          winner = 128 + pick(int'(first) - 128);
        while (!full_free(used, winner));
        used[winner] = 1'b1;
        first_keys.push_back(full_key(winner));
        first_masks.push_back(EXACT);
      end
      for (int lane = 0; lane < P; lane++) begin
        if (lane == kept - 1 || lane == kept)
          continue;
        bit_index = (round + 5 * lane) % 14;
        tries = 0;
        do begin
          winner = full_near(shared, bit_index);
          tries++;
        end while (tries < 100 && !full_free(used, winner));
        if (tries >= 100)
          do
            winner = 128 + pick(QUEUE_ENTRIES - 128);
          while (!full_free(used, winner));
        used[winner] = 1'b1;
        if (winner > shared)
          expected++;
        second_keys.push_back(full_key(winner));
      end
      researches_start = researches_end;
      post_pilot(pilot);
      foreach (first_keys[i])
        post_receive(first_keys[i], first_masks[i]);
      wait_cycles(40);
      foreach (second_keys[i])
        post_receive(second_keys[i], EXACT);
      wait_results(5000, "kept lanes");
      read_researches(researches_end);
      if (researches_end - researches_start != expected)
        fail($sformatf("kept lanes round %0d: RESEARCHES rose by %0d, %0d expected (W %0d, kept lanes %0d and %0d)",
                       round, researches_end - researches_start, expected, shared, kept - 1, kept));
    end
  endtask

  task automatic run_full();
    longint next;
    int evictions;
    int offsets [3] = '{30, 150, 262};
    logic [31:0] data;
    bit used [longint];
    watchdog_cycles = 250000;
    quiet_traffic();
    append_gap = 1;

    // back-to-back fill and one append too many
    for (int n = 0; n <= QUEUE_ENTRIES; n++)
      post_append(full_key(n), make_desc(n));
    next = QUEUE_ENTRIES + 1;
    for (int waited = 0; waited < 4 * QUEUE_ENTRIES && append_queue.size() > 1; waited++)
      @(negedge clk);
    if (cycle > 2 * QUEUE_ENTRIES + 200)
      fail($sformatf("full: the back-to-back fill ended at cycle %0d", cycle));
    wait_cycles(300);
    if (reference.appends != QUEUE_ENTRIES)
      fail($sformatf("full: %0d appends taken, %0d fit", reference.appends, QUEUE_ENTRIES));

    // one removal in the head group of each full slice blocks the queue
    for (int s = 0; s < 4; s++)
      post_receive(full_key(4 + s), EXACT);
    check_blocked_registers("head group removal");

    // recovery with all-ones masks until the slice in turn has room
    evictions = 0;
    while (append_queue.size() > 0 && reference.full(reference.next_slice()) && evictions < 16) begin
      apb_read(ADDR_STATUS, data);
      if (data[11:8] == 4'd0)
        fail($sformatf("blocked queue: STATUS %h with an append waiting", data));
      post_receive('0, ANY);
      wait_results(2000, "eviction");
      evictions++;
    end
    for (int waited = 0; waited < 9000 && append_queue.size() > 0; waited++)
      @(negedge clk);
    if (append_queue.size() > 0 || evictions != 9)
      fail($sformatf("blocked queue: %0d evictions, %0d appends still waiting", evictions, append_queue.size()));

    // the rest of the head groups, then appends into the same physical group
    for (int s = 1; s < 4; s++)
      post_receive(full_key(12 + s), EXACT);
    wait_results(3000, "head groups emptied");
    for (int i = 0; i < 15; i++)
      post_append(full_key(next++), make_desc(next));
    wait_appends(10000, "appends into the emptied head groups");

    // newest entries removed while appends fill their group
    for (int iteration = 0; iteration < 3; iteration++) begin
      for (int position = 4 + 4 * iteration; position < 8 + 4 * iteration; position++)
        for (int s = 0; s < 4; s++)
          post_receive(full_key(4 * position + s), EXACT);
      wait_results(6000, "full queue, head group");
      for (int i = 0; i < 8; i++)
        post_append(full_key(next++), make_desc(next));
      wait_appends(10000, "full queue, tail group");
      for (int s = 0; s < 4; s++)
        post_receive(full_key(next - 1 - s), EXACT);
      wait_cycles(offsets[iteration]);
      for (int i = 0; i < 8; i++)
        post_append(full_key(next++), make_desc(next));
      wait_results(6000, "full queue, newest removal");
      wait_appends(10000, "full queue, newest removal");
      for (longint n = next - 12; n < next; n++)
        post_receive(full_key(n), EXACT);
      wait_results(6000, "full queue, newest check");
    end

    // empty the head groups, stay idle, then append
    for (int position = 31; position >= 16; position--)
      for (int s = 0; s < 4; s++)
        post_receive(full_key(4 * position + s), EXACT);
    wait_results(12000, "head groups emptied");
    wait_cycles(2000);
    for (int i = 0; i < 48; i++)
      post_append(full_key(next++), make_desc(next));
    wait_appends(12000, "appends after idle");

    // wildcards over the full queue, half of them taking a slice's oldest
    for (int i = 0; i < 16; i++) begin
      if (i % 2 == 0)
        post_receive(make_key(50 + (i / 2) % 4, 0, 0), 64'h0000_FFFF_FFFF_FFFF);
      else
        post_receive(make_key(50 + pick(4), pick(4096), 0), i % 4 == 1 ? 64'h0000_0000_FFFF_FFFF : ANY_TAG);
    end
    wait_results(20000, "full queue wildcards");
    for (int i = 0; i < 4; i++)
      post_append(full_key(next++), make_desc(next));
    wait_appends(10000, "last appends");

    // oldest choice and commit order over stamp distances
    full_age_pairs(used);
    full_commit_ages(used, 40);
    stall_boundary(used);
    stall_recovery(used);
    full_kept_ages(used, 16);
    check_registers("full queue");
    stall_core_reset(used);
  endtask

  // BLOCKED STATE AFTER APPENDS THAT COME AND GO, AND STAMP WRAP
  function automatic logic [63:0] wrap_key(longint n);
    if (n >= 32700)
      return make_key(16'h55, int'(n % 3), int'(n));
    return make_key(1 + int'(n % 5), int'(n), int'(n));
  endfunction

  task automatic run_wrap();
    int batch;
    int evictions;
    longint first;
    longint last;
    longint next;
    logic [31:0] data;

    watchdog_cycles = 1200000;
    quiet_traffic();
    batch = 64;

    // one old entry, then appends that come and go
    order_check = 1'b1;
    post_append(make_key(16'h77, 24'h77, 24'h77), make_desc(0));
    for (first = 1; first < QUEUE_ENTRIES; first += batch) begin
      last = first + batch < QUEUE_ENTRIES ? first + batch : QUEUE_ENTRIES;
      for (longint n = first; n < last; n++)
        post_append(wrap_key(n), make_desc(n));
      wait_appends(20000, "blocked stream");
      for (longint n = first; n < last; n++)
        post_receive(wrap_key(n), EXACT);
      while (receive_queue.size() > batch)
        @(negedge clk);
    end
    wait_results(100000, "blocked stream");
    order_check = 1'b0;
    post_append(wrap_key(QUEUE_ENTRIES), make_desc(QUEUE_ENTRIES));
    next = QUEUE_ENTRIES + 1;
    check_blocked_registers("blocked");
    if (reference.blocked(0) !== 1'b1)
      fail("blocked: the reference does not show slice 0 blocked");

    // recovery with all-ones masks
    evictions = 0;
    while (append_queue.size() > 0 && evictions < 16) begin
      apb_read(ADDR_STATUS, data);
      if (data[11:8] == 4'd0)
        fail($sformatf("blocked: STATUS %h with appends waiting", data));
      post_receive('0, ANY);
      evictions++;
      wait_results(2000, "eviction");
      for (int waited = 0; waited < 9000 && append_queue.size() > 0; waited++)
        @(negedge clk);
    end
    if (append_queue.size() > 0 || evictions != 1)
      fail($sformatf("blocked: %0d evictions, %0d appends still waiting", evictions, append_queue.size()));

    // append again past the stamp wrap
    append_gap = 1;
    for (int i = 0; i < QUEUE_ENTRIES - 1; i++)
      post_append(wrap_key(next), make_desc(next++));
    wait_appends(4 * QUEUE_ENTRIES, "refill");
    for (int i = 0; i < 16; i++)
      post_receive('0, ANY);
    wait_results(16 * 400 + 2000, "refill evictions");
    for (int i = 0; i < 16; i++)
      post_append(wrap_key(next), make_desc(next++));
    wait_appends(10000, "stamp wrap");
    for (int i = 0; i < 24; i++)
      post_receive(make_key(16'h55, 0, 0), 64'h0000_FFFF_FFFF_FFFF);
    wait_results(8000, "wildcards across the stamp wrap");
    $display("blocked: %0d appends in all, %0d eviction", next, evictions);
  endtask

  // RESETS
  task automatic background_traffic();
    while (traffic_on) begin
      @(negedge clk);
      if (append_queue.size() < 2 && reference.live_total < 200)
        post_append(make_key(60, pick(4), pick(8)), make_desc(++unique_tag));
      if (receive_queue.size() < 2)
        post_receive(make_key(60, pick(4), pick(8)), chance(30) ? ANY_TAG : EXACT);
    end
  endtask

  // Returns at a falling clk edge whose next rising edge transfers on all
  // three data ports while an APB access completes.
  task automatic wait_busy_cycle(string what);
    for (int i = 0; i < 30000; i++) begin
      @(negedge clk);
      if (arr_valid === 1'b1 && arr_ready === 1'b1 && rcv_valid === 1'b1 && rcv_ready === 1'b1 && res_valid === 1'b1
          && res_ready === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1)
        return;
    end
    fail($sformatf("%s: no cycle with a transfer on every interface", what));
  endtask

  task automatic reset_event(int kind, string what);
    append_gap = 1;
    poller_on = 1'b1;
    fork
      id_poller();
    join_none
    wait_busy_cycle(what);
    if (kind != 1)
      assert_core_reset();
    if (kind != 0) begin
      assert_apb_reset();
      arr_ready_seen = 1'b0;
    end
    poller_on = 1'b0;

    // this access starts in the first pclk cycle after the APB reset
    if (kind != 0)
      fork
        expect_register(ADDR_CTRL, 32'h1, {what, ", first APB access"});
      join_none
    if (kind != 1)
      release_core_reset();

    // IRQ_ENABLE is kept through a core reset alone
    if (kind != 1)
      fork
        expect_register(ADDR_IRQ_ENABLE, {31'd0, irq_enable_register}, {what, ", IRQ_ENABLE at the core release"});
      join_none
    if (kind != 0)
      release_apb_reset();
    if (kind != 1)
      expect_ready_after_reset(what);
    wait_cycles(300 + pick(300));
    if (kind != 0)
      apb_write(ADDR_IRQ_ENABLE, 32'h1);
  endtask

  task automatic run_reset();
    bit [15:0] id;
    logic [31:0] data;
    bit error;
    bit aborted;
    string kinds [3] = '{"rst_n", "apb_presetn", "both resets"};

    watchdog_cycles = 300000;

    // resets in every cycle of a core-value read
    crossing_sweep();
    quiet_traffic();

    // each reset alone and both, in a cycle with a transfer on every port
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
    for (int round = 0; round < 4; round++)
      for (int kind = 0; kind < 3; kind++)
        reset_event(kind, $sformatf("%s in mid-traffic, round %0d", kinds[kind], round));
    traffic_on = 1'b0;
    check_counters("after the resets in mid-traffic");

    // results waiting on res_ready when the core is reset
    for (int i = 0; i < 2 * P; i++)
      post_append(make_key(61, 0, i), make_desc(++unique_tag));
    wait_appends(2000, "reset with results waiting");
    sink_mode = SINK_STOPPED;
    for (int i = 0; i < 2 * P; i++)
      post_receive(make_key(61, 0, i), EXACT);
    wait_cycles(700);
    assert_core_reset();
    release_core_reset();
    sink_mode = SINK_ALWAYS;
    expect_ready_after_reset("reset with results waiting");
    wait_cycles(600);
    check_counters("after a reset with results waiting");

    // core-value reads at the release of the core reset
    assert_core_reset();
    while ($realtime < core_assert_time + core_reset_length() - apb_period)
      @(negedge clk);
    fork
      apb_read(ADDR_APPENDS, data);
    join_none
    release_core_reset();
    expect_ready_after_reset("core-value read at the release");
    wait_cycles(6 * 12);
    expect_register(ADDR_APPENDS, 32'(count_appends), "first read after the core reset");

    // ENABLE kept through a core reset, then restored by the APB reset
    set_enable(1'b0);
    post_append(make_key(62, 0, 0), make_desc(++unique_tag));
    post_receive(make_key(62, 0, 0), EXACT);
    assert_core_reset();
    release_core_reset();
    wait_cycles(200);
    expect_register(ADDR_CTRL, 32'd0, "CTRL through a core reset");
    assert_apb_reset();
    arr_ready_seen = 1'b0;
    release_apb_reset();
    for (int waited = 0; waited < 300 && !arr_ready_seen; waited++)
      @(negedge clk);
    if (!arr_ready_seen)
      fail("arr_ready did not rise after the APB reset restored ENABLE");
    drain("ENABLE restored");

    // an access offered during the APB reset waits and completes
    apb_master_resets = 1'b0;
    apb_wait_check = 1'b0;
    assert_apb_reset();
    @(negedge apb_pclk);
    crossing_busy = 1'b1;
    fork
      id_read_in_reset();
    join_none
    release_apb_reset();
    for (int waited = 0; waited < 2000 && crossing_busy; waited++)
      @(negedge clk);
    if (crossing_busy || crossing_error || crossing_aborted || crossing_data !== ID_VALUE)
      fail($sformatf("access offered during the APB reset: data %h, pslverr %b", crossing_data, crossing_error));
    apb_master_resets = 1'b1;
    apb_wait_check = 1'b1;

    // both resets together at their minimum length
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
    wait_cycles(500);
    assert_core_reset();
    assert_apb_reset();
    release_apb_reset();
    release_core_reset();
    expect_ready_after_reset("both resets");
    wait_cycles(600);
    traffic_on = 1'b0;
    check_counters("after both resets");

    // a core reset inside a back-to-back fill, then the queue filled without
    // a hole, which must read FULL in every slice and BLOCKED in none
    append_gap = 1;
    for (int i = 0; i < 600; i++)
      post_append(unique_key(64), make_desc(unique_tag));
    wait_cycles(200 + pick(50));
    assert_core_reset();
    release_core_reset();
    expect_ready_after_reset("reset inside a fill");
    wait_appends(2000, "reset inside a fill");
    for (longint n = reference.appends; n < QUEUE_ENTRIES; n++)
      post_append(unique_key(64), make_desc(unique_tag));
    wait_appends(2 * QUEUE_ENTRIES, "fill after the reset");
    if (reference.status() !== 32'h0000_00F1)
      fail($sformatf("fill after the reset: reference STATUS %h", reference.status()));
    settle_registers("fill after the reset");
    append_gap = 2;

    // core resets at each edge of a back-to-back stream
    reset_in_append_stream();
  endtask

  // The appends on the three edges after rst_n falls are lost, but one of
  // them can leave a step of its slice's live count behind. That count shows
  // only in BLOCKED, once the slice is full, so every reset is followed by a
  // fill without a hole, which must read FULL in every slice and BLOCKED in
  // none. Four phases of the round robin put each slice on each of the three
  // edges.
  task automatic reset_in_append_stream();
    bit covered [3][SLICES];
    longint lead;
    longint number;
    string what;

    append_gap = 1;
    for (int phase = 0; phase < SLICES; phase++) begin
      lead = 8 + phase;
      what = $sformatf("reset after %0d streamed appends", lead);

      // empty queue, next append to slice 0
      assert_core_reset();
      release_core_reset();
      expect_ready_after_reset(what);

      // fall once lead appends are in, with the stream still offered
      for (int i = 0; i < lead + 8; i++)
        post_append(unique_key(64), make_desc(unique_tag));
      for (int waited = 0; waited < 2000 && reference.appends < lead; waited++)
        @(negedge clk);
      if (reference.appends != lead)
        fail($sformatf("%s: %0d appends taken instead", what, reference.appends));
      assert_core_reset();

      // transfers at the three edges after the fall
      number = reference.appends;
      for (int k = 0; k < 3; k++) begin
        if (arr_valid === 1'b1 && arr_ready === 1'b1) begin
          covered[k][int'(number % SLICES)] = 1'b1;
          number++;
        end
        @(negedge clk);
      end
      release_core_reset();
      expect_ready_after_reset(what);

      // fill and compare
      wait_appends(2000, what);
      for (longint n = reference.appends; n < QUEUE_ENTRIES; n++)
        post_append(unique_key(64), make_desc(unique_tag));
      wait_appends(2 * QUEUE_ENTRIES, what);
      if (reference.status() !== 32'h0000_00F1)
        fail($sformatf("%s: reference STATUS %h after the fill", what, reference.status()));
      settle_registers({what, ", then a fill"});
    end
    append_gap = 2;

    for (int k = 0; k < 3; k++)
      for (int s = 0; s < SLICES; s++)
        if (!covered[k][s])
          fail($sformatf("no append to slice %0d was taken at edge %0d after rst_n fell", s, k + 1));
  endtask

  // RESETS DURING A CORE-VALUE READ

  task automatic id_read_in_reset();
    apb_access(1'b0, ADDR_ID, '0, crossing_data, crossing_error, crossing_aborted);
    crossing_busy = 1'b0;
  endtask

  task automatic crossing_read();
    apb_access(1'b0, ADDR_APPENDS, '0, crossing_data, crossing_error, crossing_aborted);
    crossing_busy = 1'b0;
  endtask

  task automatic run_crossing();
    watchdog_cycles = 250000;
    crossing_sweep();
  endtask

  task automatic crossing_sweep();
    int span;
    int step;
    int outcome [3];
    real started;
    real length;
    string kinds [3] = '{"rst_n", "apb_presetn", "both resets"};

    quiet_traffic();
    for (int i = 0; i < 6; i++)
      post_append(unique_key(63), make_desc(unique_tag));
    wait_appends(1000, "crossing set-up");

    // length of an undisturbed read in clk cycles
    started = $realtime;
    crossing_busy = 1'b1;
    crossing_read();
    length = $realtime - started;
    span = int'(length / clk_period) + 12;
    $display("crossing: a core-value read takes %0.1f ns, swept over %0d clk cycles", length, span);

    // rst_n in every clk cycle of the read, the APB reset in every half
    // pclk cycle, since it acts only at pclk edges
    for (int kind = 0; kind < 3; kind++) begin
      step = kind == 0 ? 1 : int'(apb_period / clk_period / 2.0);
      outcome = '{0, 0, 0};
      for (int offset = 0; offset < span; offset += step) begin
        post_append(unique_key(63), make_desc(unique_tag));
        wait_appends(1000, "crossing");
        crossing_busy = 1'b1;
        fork
          crossing_read();
        join_none
        wait (apb_state == APB_SETUP);
        wait_cycles(offset);
        if (kind != 1)
          assert_core_reset();
        if (kind != 0)
          assert_apb_reset();
        if (kind != 1)
          release_core_reset();
        if (kind != 0)
          release_apb_reset();
        for (int waited = 0; waited < 2000 && crossing_busy; waited++)
          @(negedge clk);
        if (crossing_busy)
          fail("crossing: the interrupted read never ended");
        outcome[crossing_aborted ? 2 : crossing_error ? 1 : 0]++;
        if (kind != 1)
          expect_ready_after_reset($sformatf("crossing %s at %0d", kinds[kind], offset));
        while ($realtime < core_release_time + 5.0 * apb_period)
          @(negedge clk);
        post_append(unique_key(63), make_desc(unique_tag));
        wait_appends(1000, "crossing");
        expect_register(ADDR_APPENDS, 32'(count_appends), $sformatf("read after %s at %0d", kinds[kind], offset));
        if (offset % (8 * step) == 0) begin
          post_receive('0, ANY);
          wait_results(2000, "crossing receive");
        end
      end
      $display("crossing: %s over the read: %0d values, %0d errors, %0d abandoned", kinds[kind], outcome[0],
               outcome[1], outcome[2]);
    end
  endtask

  // CAPACITY-LIMIT INTERRUPT
  // The blocked states below are built on a queue with holes. The head group
  // of each slice is left with its oldest entry alone, so that taking that
  // entry ends the slice's BLOCKED, and appends then fill the slice in turn.
  function automatic bit first_of_key(longint n);
    logic [63:0] key;
    longint numbers [$];
    key = entry_key(n);
    if (!reference.by_key.exists(key))
      return 1'b0;
    numbers = reference.by_key[key];
    foreach (numbers[i])
      if (reference.is_live(numbers[i]) && reference.key[numbers[i] % RING] == key)
        return numbers[i] == n;
    return 1'b0;
  endfunction

  // Live entries once every slice is full.
  function automatic longint queue_capacity();
    longint total;
    total = reference.live_total;
    for (int s = 0; s < SLICES; s++)
      total += reference.room(s);
    return total;
  endfunction

  // Removes count live entries outside the head groups by their keys.
  task automatic remove_spare(ref bit used [longint], input longint count, input string what);
    longint n;
    longint posted;
    int tries;
    posted = 0;
    tries = 0;
    while (posted < count && tries < 100000) begin
      n = 128 + pick(int'(reference.appends) - 128);
      tries++;
      if (!reference.is_live(n) || used.exists(n) || n / SLICES < reference.head(int'(n % SLICES)) + GROUP_COLUMNS
          || !first_of_key(n))
        continue;
      used[n] = 1'b1;
      post_receive(entry_key(n), EXACT);
      posted++;
    end
    if (posted < count)
      fail($sformatf("%s: only %0d of %0d entries found to remove", what, posted, count));
    wait_results(int'(count) * 60 + 4000, what);
  endtask

  task automatic single_head_entries(ref bit used [longint], input string what);
    longint first;
    longint n;
    for (int s = 0; s < SLICES; s++) begin
      first = reference.slice_first(s);
      if (first == NONE)
        continue;
      used[first] = 1'b1;
      for (n = first + SLICES; n / SLICES / GROUP_COLUMNS == first / SLICES / GROUP_COLUMNS; n += SLICES)
        if (reference.is_live(n) && first_of_key(n)) begin
          used[n] = 1'b1;
          post_receive(entry_key(n), EXACT);
        end
    end
    wait_results(4000, what);
  endtask

  // Appends until the slice in turn is full.
  task automatic fill_turn(string what);
    int gap;
    gap = append_gap;
    append_gap = 1;
    while (!reference.full(reference.next_slice())) begin
      post_append(unique_key(58), make_desc(unique_tag));
      wait_appends(10000, what);
    end
    append_gap = gap;
  endtask

  // A blocked slice in turn with LIVE at most limit, and one append waiting.
  task automatic build_stall(ref bit used [longint], input longint limit, input string what);
    longint capacity;
    single_head_entries(used, what);
    capacity = queue_capacity();
    if (capacity > limit)
      remove_spare(used, capacity - limit, what);
    fill_turn(what);
    post_append(unique_key(58), make_desc(unique_tag));
    wait_cycles(50);
    if (!reference.blocked(reference.next_slice()) || reference.live_total > limit)
      fail($sformatf("%s: STATUS %h and LIVE %0d in the reference", what, reference.status(), reference.live_total));
    $display("%s: STATUS %h, LIVE %0d", what, reference.status(), reference.live_total);
  endtask

  task automatic expect_irq(logic level, string what);
    if (apb_irq !== level)
      fail($sformatf("%s: apb_irq=%b, %b expected", what, apb_irq, level));
  endtask

  // apb_irq at the pclk edge after the completing one, and at the one after.
  task automatic write_with_irq(logic [11:0] addr, logic [31:0] data, logic completing_level, logic next_level,
                                input string what);
    apb_write(addr, data);
    @(negedge apb_pclk);
    expect_irq(completing_level, {what, ", at the completing edge"});
    @(negedge apb_pclk);
    expect_irq(next_level, {what, ", at the next edge"});
  endtask

  // The stall register follows at the next clk edge, and the output three or
  // four pclk edges later.
  task automatic expect_irq_within_bound(logic level, string what);
    @(posedge clk);
    repeat (4) @(posedge apb_pclk);
    @(negedge apb_pclk);
    expect_irq(level, what);
  endtask

  task automatic expect_irq_after_core_reset(string what);
    repeat (4) @(posedge clk);
    repeat (4) @(posedge apb_pclk);
    @(negedge apb_pclk);
    expect_irq(1'b0, what);
  endtask

  task automatic background_misses();
    while (traffic_on) begin
      @(negedge clk);
      if (receive_queue.size() < 2)
        post_receive(unique_key(59), EXACT);
    end
  endtask

  task automatic start_stall_traffic();
    traffic_on = 1'b1;
    poller_on = 1'b1;
    fork
      background_misses();
      id_poller();
    join_none
    wait_cycles(300 + pick(200));
  endtask

  // Firmware recovery: evictions with an all-ones mask until BLOCKED falls.
  // STATUS is read until it settles after each, since BLOCKED lags.
  task automatic evict_until_unblocked(string what);
    logic [31:0] status_value;
    int evictions;
    evictions = 0;
    forever begin
      settle_registers(what);
      status_value = reference.status();
      if (status_value[11:8] == 4'd0 && append_queue.size() == 0 && arr_valid !== 1'b1)
        break;
      if (evictions >= 12) begin
        fail($sformatf("%s: STATUS %h after %0d evictions", what, status_value, evictions));
        return;
      end
      post_receive('0, ANY);
      wait_results(2000, what);
      evictions++;
    end
    @(negedge apb_pclk);
    expect_irq(1'b0, $sformatf("%s, after %0d evictions", what, evictions));
  endtask

  // ARRIVAL-ORDER DRAIN
  // The oldest entries of the full queue leave in order while appends wait,
  // so slices read BLOCKED with LIVE near 16,384, which is no stall.
  task automatic arrival_order_drain();
    logic [31:0] data;
    bit blocked_seen;
    int reads;
    if (!irq_enable_register)
      fail("arrival-order drain: IRQ_ENABLE is 0");
    for (int i = 0; i < 64; i++)
      post_append(unique_key(57), make_desc(unique_tag));
    wait_cycles(50);
    irq_high_seen = 1'b0;
    blocked_seen = 1'b0;
    for (longint n = 0; n < 64; n++)
      post_receive(entry_key(n), EXACT);
    reads = 0;
    while ((outstanding() > 0 || receive_queue.size() > 0 || append_queue.size() > 0) && reads < 1000) begin
      apb_read(ADDR_STATUS, data);
      blocked_seen |= data[11:8] != 4'd0;
      reads++;
    end
    if (reads >= 1000)
      fail("arrival-order drain: receives or appends still waiting");
    if (!blocked_seen)
      fail("arrival-order drain: no STATUS read showed BLOCKED");
    if (irq_high_seen)
      fail("arrival-order drain: apb_irq rose with LIVE above the limit");
  endtask

  // LIVE ONE ABOVE AND AT THE LIMIT
  task automatic stall_boundary(ref bit used [longint]);
    longint issued;
    build_stall(used, STALL_LIVE + 1, "stall limit");
    if (reference.live_total != STALL_LIVE + 1)
      remove_spare(used, reference.live_total - STALL_LIVE - 1, "stall limit");
    settle_registers("LIVE one above the limit");
    wait_cycles(100);
    expect_irq(1'b0, "blocked with LIVE one above the limit");

    // the last removal with the bus idle since IRQ_ENABLE was written
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    issued = apb_issued;
    @(negedge apb_pclk);
    apb_busy_seen = 1'b0;
    remove_spare(used, 1, "LIVE at the limit");
    expect_irq_within_bound(1'b1, "blocked with LIVE at the limit, bus idle");
    if (apb_busy_seen || apb_issued != issued)
      fail("stall limit: an APB access while the interrupt rose");

    // each enable acts at the edge after its write
    write_with_irq(ADDR_IRQ_ENABLE, 32'h0, 1'b1, 1'b0, "IRQ_ENABLE cleared while blocked");
    wait_cycles(200);
    expect_irq(1'b0, "IRQ_ENABLE 0 while blocked");
    write_with_irq(ADDR_IRQ_ENABLE, 32'h1, 1'b0, 1'b1, "IRQ_ENABLE set while blocked");
    write_with_irq(ADDR_CTRL, 32'h0, 1'b1, 1'b0, "ENABLE cleared while blocked");
    wait_cycles(200);
    expect_irq(1'b0, "ENABLE 0 while blocked");
    write_with_irq(ADDR_CTRL, 32'h1, 1'b0, 1'b1, "ENABLE set while blocked");

    // APB reset alone in mid-traffic
    start_stall_traffic();
    expect_irq(1'b1, "before the APB reset");
    assert_apb_reset();
    poller_on = 1'b0;
    fork
      expect_register(ADDR_IRQ_ENABLE, 32'h0, "first access after the APB reset");
    join_none
    release_apb_reset();
    wait_cycles(100);
    expect_irq(1'b0, "after the APB reset");
    traffic_on = 1'b0;
    wait_results(4000, "stall traffic");
    write_with_irq(ADDR_IRQ_ENABLE, 32'h1, 1'b0, 1'b1, "IRQ_ENABLE set after the APB reset");

    evict_until_unblocked("recovery by evictions");
  endtask

  // APPLICATION RECEIVE OF THE OLD ENTRIES
  task automatic stall_recovery(ref bit used [longint]);
    logic [31:0] status_value;
    build_stall(used, STALL_LIVE - 16, "stall before application receives");
    settle_registers("stall before application receives");
    wait_cycles(100);
    expect_irq(1'b1, "blocked before application receives");
    for (int s = 0; s < SLICES; s++)
      if (reference.blocked(s))
        post_receive(entry_key(reference.slice_first(s)), EXACT);
    wait_results(3000, "application receives");
    settle_registers("after application receives");
    status_value = reference.status();
    if (status_value[11:8] != 4'd0)
      fail($sformatf("application receives: STATUS %h", status_value));
    @(negedge apb_pclk);
    expect_irq(1'b0, "after application receives of the old entries");
    wait_appends(10000, "append after application receives");
  endtask

  // CORE RESET ALONE WITH THE INTERRUPT HIGH
  task automatic stall_core_reset(ref bit used [longint]);
    build_stall(used, STALL_LIVE - 16, "stall before a core reset");
    settle_registers("stall before a core reset");
    wait_cycles(100);
    start_stall_traffic();
    expect_irq(1'b1, "before the core reset");
    assert_core_reset();
    fork
      expect_irq_after_core_reset("core reset alone");
    join_none
    release_core_reset();
    fork
      expect_register(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE at the core release");
    join_none
    expect_ready_after_reset("core reset with the interrupt high");
    poller_on = 1'b0;
    traffic_on = 1'b0;
    wait_results(4000, "stall traffic");
    expect_irq(1'b0, "after the core reset");
  endtask

  // BOTH RESETS WITH THE INTERRUPT HIGH
  task automatic stall_both_resets();
    bit used [longint];
    drain("stall before both resets");
    build_stall(used, STALL_LIVE - 16, "stall before both resets");
    settle_registers("stall before both resets");
    wait_cycles(100);
    start_stall_traffic();
    expect_irq(1'b1, "before both resets");
    assert_core_reset();
    assert_apb_reset();
    poller_on = 1'b0;
    fork
      expect_register(ADDR_IRQ_ENABLE, 32'h0, "first access after both resets");
    join_none
    release_apb_reset();
    release_core_reset();
    expect_ready_after_reset("both resets with the interrupt high");
    traffic_on = 1'b0;
    wait_results(4000, "stall traffic");
    expect_irq(1'b0, "after both resets");
  endtask

  // REGISTERS
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit aborted;
    logic [11:0] unmapped [$];
    bit [15:0] pilot;
    longint researches_start;
    longint researches_end;
    longint results_before;

    watchdog_cycles = 150000;
    quiet_traffic();

    // reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, 32'h1, "CTRL after reset");
    expect_register(ADDR_STATUS, 32'h1, "STATUS after reset");
    for (logic [11:0] addr = ADDR_LIVE; addr <= ADDR_RESEARCHES; addr += 4)
      expect_register(addr, 32'h0, "counter after reset");

    // writes to read-only registers change nothing
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    for (logic [11:0] addr = ADDR_STATUS; addr <= ADDR_RESEARCHES; addr += 4)
      apb_write(addr, 32'(next_random()));
    expect_register(ADDR_STATUS, 32'h1, "STATUS after a write");
    for (logic [11:0] addr = ADDR_LIVE; addr <= ADDR_RESEARCHES; addr += 4)
      expect_register(addr, 32'h0, "counter after a write");

    // CTRL bits
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDR_CTRL, 32'h0, "CTRL written FFFFFFFE");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'h1, "CTRL written FFFFFFFF");

    // IRQ_ENABLE bits, and the register before the write in PRDATA
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFE);
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE written FFFFFFFE");
    apb_access(1'b1, ADDR_IRQ_ENABLE, 32'h1, data, error, aborted);
    if (error || data !== 32'h0)
      fail($sformatf("IRQ_ENABLE write of 1 from 0 returned %h (pslverr %b)", data, error));
    expect_register(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE written 1");
    apb_access(1'b0, ADDR_IRQ_ENABLE, 32'hFFFF_FFFE, data, error, aborted);
    expect_register(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after a read with write data FFFFFFFE");
    apb_access(1'b1, ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, data, error, aborted);
    if (error || data !== 32'h1)
      fail($sformatf("IRQ_ENABLE write of FFFFFFFF from 1 returned %h (pslverr %b)", data, error));
    expect_register(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE written FFFFFFFF");
    apb_access(1'b1, ADDR_IRQ_ENABLE, 32'h0, data, error, aborted);
    if (error || data !== 32'h1)
      fail($sformatf("IRQ_ENABLE write of 0 from 1 returned %h (pslverr %b)", data, error));
    apb_access(1'b0, ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, data, error, aborted);
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a read with write data FFFFFFFF");

    // unmapped and unaligned offsets
    for (int b = 6; b < 12; b++) begin
      unmapped.push_back(12'(1 << b));
      unmapped.push_back(ADDR_CTRL | 12'(1 << b));
      unmapped.push_back(ADDR_IRQ_ENABLE | 12'(1 << b));
    end
    for (int offset = 1; offset < 4; offset++) begin
      unmapped.push_back(ADDR_ID + 12'(offset));
      unmapped.push_back(ADDR_CTRL + 12'(offset));
      unmapped.push_back(ADDR_STATUS + 12'(offset));
      unmapped.push_back(ADDR_APPENDS + 12'(offset));
      unmapped.push_back(ADDR_RESEARCHES + 12'(offset));
      unmapped.push_back(ADDR_IRQ_ENABLE + 12'(offset));
    end
    for (logic [11:0] addr = 12'h028; addr <= 12'h03C; addr += 4)
      unmapped.push_back(addr);
    unmapped.push_back(12'hFFC);
    unmapped.push_back(12'hFFF);
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0, data, error, aborted);
      apb_access(1'b1, unmapped[i], 32'h0, data, error, aborted);
    end
    expect_register(ADDR_CTRL, 32'h1, "CTRL after unmapped writes");

    // no other offset writes IRQ_ENABLE, set or clear
    foreach (unmapped[i])
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, data, error, aborted);
    for (logic [11:0] addr = ADDR_ID; addr <= ADDR_RESEARCHES; addr += 4)
      apb_write(addr, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writes of ones elsewhere");
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    for (logic [11:0] addr = ADDR_ID; addr <= ADDR_RESEARCHES; addr += 4)
      apb_write(addr, 32'h0);
    set_enable(1'b1);
    expect_register(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after writes of zeros elsewhere");

    // back-to-back core-value reads
    for (int i = 0; i < 6; i++)
      fork
        apb_read(ADDR_STATUS + 12'(4 * (i % 7)), data);
      join_none
    wait_cycles(100 * 12);

    // counters during and after traffic, with writes to the core values
    // between the reads
    poller_on = 1'b1;
    poller_writes = 1'b1;
    fork
      counter_poller(3);
    join_none
    for (int i = 0; i < 160; i++) begin
      post_append(make_key(80, pick(4), pick(16)), make_desc(++unique_tag));
      if (i % 4 != 0)
        post_receive(make_key(80, pick(4), pick(16)), random_mask());
    end
    drain("counters in traffic");
    poller_on = 1'b0;
    poller_writes = 1'b0;
    check_registers("counters after traffic");

    // ENABLE written 0 and 1 in mid-traffic
    for (int i = 0; i < 60; i++) begin
      post_append(make_key(81, 0, i), make_desc(++unique_tag));
      post_receive(make_key(81, 0, i), EXACT);
    end
    wait_cycles(150);
    results_before = total_results;
    set_enable(1'b0);
    wait_cycles(800);
    if (total_results == results_before)
      fail("no result left the block while ENABLE was 0");
    set_enable(1'b1);
    drain("ENABLE in mid-traffic");

    // one search again for two receives with one oldest match
    purge("registers");
    post_append(make_key(82, 0, 1), make_desc(++unique_tag));
    post_append(make_key(82, 0, 2), make_desc(++unique_tag));
    wait_appends(1000, "researches");
    read_researches(researches_start);
    post_pilot(pilot);
    post_receive(make_key(82, 0, 0), ANY_TAG);
    post_receive(make_key(82, 0, 0), ANY_TAG);
    wait_results(3000, "researches");
    read_researches(researches_end);
    if (researches_end - researches_start != 1)
      fail($sformatf("RESEARCHES rose by %0d for one receive that searched again", researches_end - researches_start));

    // test_mode with both resets high changes nothing seen at the ports
    wait_cycles(50);
    away_from_edges();
    test_mode = 1'b1;
    wait_cycles(20);
    expect_register(ADDR_ID, ID_VALUE, "ID in test mode");
    set_enable(1'b1);
    expect_register(ADDR_CTRL, 32'h1, "CTRL in test mode");
    post_append(make_key(83, 0, 0), make_desc(++unique_tag));
    post_receive(make_key(83, 0, 0), EXACT);
    drain("traffic in test mode");
    expect_register(ADDR_APPENDS, 32'(count_appends), "APPENDS in test mode");
    away_from_edges();
    test_mode = 1'b0;
    wait_cycles(20);
  endtask

  // ROW SELECT, HEAD ROW AND REFILL
  // Every entry of the fill has its own key, except pairs of entries that one
  // receive must find together. Append n sits in slice n mod 4 at position
  // n / 4 and has stamp n, so stamp bits 13:2 are the slot of the entry.
  logic [63:0] pair_key [longint];
  bit reserved [longint];
  bit paired [longint];

  function automatic longint entry_number(int s, int lap, int row, int column);
    return 4 * (longint'(lap) * SLICE_SLOTS + longint'(row) * COLUMNS + column) + s;
  endfunction

  function automatic logic [63:0] rows_key(longint n);
    if (pair_key.exists(n))
      return pair_key[n];
    return make_key(16'h70 + int'(n % 4), int'(n / 4), int'(n));
  endfunction

  function automatic logic [63:0] entry_key(longint n);
    return reference.key[n % RING];
  endfunction

  // Rows 0 to 7 hold the head row cases and the refill, and the rows at a
  // power of two hold the older partners of the head row.
  function automatic bit special_row(int row);
    return row < 8 || row == 8 || row == 16 || row == 32 || row == 64 || row == 128;
  endfunction

  function automatic int pair_row(int index);
    int row;
    int count;
    count = 0;
    for (row = 9; row < ROWS; row++) begin
      if (!special_row(row)) begin
        if (count == index)
          return row;
        count++;
      end
    end
    return -1;
  endfunction

  // Round q of the circle schedule pairs every column of a row once, and the
  // fifteen rounds together pair every two columns.
  function automatic int partner(int round, int column);
    if (column == COLUMNS - 1)
      return round;
    if (column == round)
      return COLUMNS - 1;
    return (2 * round - column + 2 * (COLUMNS - 1)) % (COLUMNS - 1);
  endfunction

  logic [63:0] matching_keys [$];         // row q, pair k at 8q + k
  logic [63:0] running_keys [$];          // lane l, case c at 16l + c
  longint refill_winners [$];

  // Matching rows: row q takes round q / P of the schedule and is searched by
  // lane q mod P, one pair per pass, so that each lane meets every two
  // columns of a row as the only hits, the lower one older.
  function automatic void design_matchings();
    int round;
    int lane;
    int s;
    int row;
    int k;
    int other;
    for (int q = 0; q < (COLUMNS - 1) * P; q++) begin
      round = q / P;
      lane = q % P;
      s = (lane + round) % 4;
      row = pair_row(q);
      k = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        reserved[entry_number(s, 0, row, c)] = 1'b1;
        other = partner(round, c);
        if (c < other) begin
          pair_key[entry_number(s, 0, row, c)] = make_key(16'h71, q, k);
          pair_key[entry_number(s, 0, row, other)] = make_key(16'h71, q, k);
          matching_keys.push_back(make_key(16'h71, q, k));
          k++;
        end
      end
    end
  endfunction

  // Running pairs: two entries of one slice in rows that differ in row bit j
  // alone, so the running compare decides on stamp bit j + 6. In case 0 the
  // older entry has the higher column, so the column bits disagree with the
  // row bit, and in case 1 they agree.
  function automatic void design_running_pairs();
    int s;
    int row;
    int newer_row;
    int older_column;
    int newer_column;
    int tries;
    longint older;
    longint newer;
    for (int lane = 0; lane < P; lane++)
      for (int c = 0; c < 16; c++) begin
        s = (lane + c) % 4;
        tries = 0;
        do begin
          row = (9 + pick(ROWS - 9)) & ~(1 << (c / 2));
          newer_row = row | (1 << (c / 2));
          if (c % 2 == 0) begin
            older_column = 1 + pick(COLUMNS - 1);
            newer_column = pick(older_column);
          end
          else begin
            older_column = pick(COLUMNS - 1);
            newer_column = older_column + 1 + pick(COLUMNS - 1 - older_column);
          end
          older = entry_number(s, 0, row, older_column);
          newer = entry_number(s, 0, newer_row, newer_column);
          tries++;
        end while (tries < 1000 && (special_row(row) || special_row(newer_row) || reserved.exists(older)
                                    || reserved.exists(newer)));
        reserved[older] = 1'b1;
        reserved[newer] = 1'b1;
        pair_key[older] = make_key(16'h72, lane, c);
        pair_key[newer] = make_key(16'h72, lane, c);
        running_keys.push_back(make_key(16'h72, lane, c));
      end
  endfunction

  // A live entry of row 0 or of a power-of-two row that no other case uses.
  function automatic longint free_partner(int s, int row, int column);
    longint n;
    for (int i = 0; i < COLUMNS; i++) begin
      n = entry_number(s, 0, row, (column + i) % COLUMNS);
      if (reference.is_live(n) && !paired.exists(n) && !reserved.exists(n))
        return n;
    end
    return -1;
  endfunction

  // Receives in passes of P behind a pilot, keyed by slice and column. With
  // eight columns a pass p gives lane l column (l + 2p) mod 8 of slice
  // (l + p) mod 4, and with four it gives column (2p + l / 4) mod 4 of that
  // slice, so each entry is sought once and each lane meets every slice.
  // A lane with no entry takes a receive that misses.
  task automatic post_by_lane(input logic [63:0] keys [int], input int first, input int count, input string what);
    bit [15:0] pilot;
    int s;
    int c;
    post_pilot(pilot);
    for (int p = 0; p < count / 2; p++)
      for (int lane = 0; lane < P; lane++) begin
        s = (lane + p) % 4;
        c = count == 8 ? (lane + 2 * p) % 8 : (2 * p + lane / 4) % count;
        if (keys.exists(16 * s + first + c))
          post_receive(keys[16 * s + first + c], EXACT);
        else
          post_receive(unique_key(54), EXACT);
      end
    wait_results(count * 4 * 300 + 2000, what);
  endtask

  // The head of every slice stands in row 0 at column first + count, and the
  // columns from first to first + count - 1 of row 0 are filled one lap on.
  // Each new entry copies the key of an older one, either in the head row at
  // or past the head, or in the row 2^k, so the running register holds the
  // new entry first and must take the older one from a later row.
  task automatic head_row_pairs(int first, int count, string what);
    longint n;
    longint older;
    longint last;
    int s;
    int column;
    int k;
    logic [63:0] keys [int];

    for (s = 0; s < 4; s++)
      for (int c = 0; c < first + count; c++) begin
        n = entry_number(s, 0, 0, c);
        if (reference.is_live(n))
          post_receive(entry_key(n), EXACT);
      end
    wait_results(4000, {what, ", head groups emptied"});

    last = entry_number(0, 1, 0, first + count);
    for (n = reference.appends; n < last; n++) begin
      s = int'(n % 4);
      column = int'(n / 4) - SLICE_SLOTS;
      k = column - first;
      older = -1;
      if (k % 2 == 0)
        older = free_partner(s, 0, first + count + (k / 2 + s) % (COLUMNS - first - count));
      if (older < 0)
        older = free_partner(s, 1 << ((k / 2 + 2 * s + first / 4) % 8), (3 * k + 5 * s + first) % COLUMNS);
      if (older < 0) begin
        fail($sformatf("%s: no older partner for append %0d", what, n));
        return;
      end
      paired[older] = 1'b1;
      keys[16 * s + column] = entry_key(older);
      post_append(entry_key(older), make_desc(n));
    end
    wait_appends(2000, what);

    post_by_lane(keys, first, count, {what, ", older of each pair"});
    post_by_lane(keys, first, count, {what, ", entries one lap on"});
  endtask

  // The head of every slice moves to row 1, and columns 12 to 15 of row 0
  // are filled one lap on, so the pass reads them last. Each new entry copies
  // the key of an older one in rows 1 to 3 at a lower column, so the running
  // compare sees the older slot above in the row bits and below in the
  // column bits, across the lap.
  task automatic ring_wrap_pairs(string what);
    longint n;
    longint older;
    bit [15:0] pilot;
    int s;
    int column;
    logic [63:0] keys [$];

    for (s = 0; s < 4; s++)
      for (int lap = 0; lap < 2; lap++)
        for (int c = 0; c < COLUMNS; c++) begin
          n = entry_number(s, lap, 0, c);
          if (reference.is_live(n))
            post_receive(entry_key(n), EXACT);
        end
    wait_results(4000, {what, ", row 0 emptied"});

    for (n = reference.appends; n < entry_number(0, 1, 1, 0); n++) begin
      s = int'(n % 4);
      column = int'(n / 4) - SLICE_SLOTS;
      older = -1;
      for (int i = 0; i < 12 && older < 0; i++) begin
        longint candidate;
        candidate = entry_number(s, 0, column < 15 ? 1 : 2 + s % 2, (column * 5 + s + i) % 12);
        if (reference.is_live(candidate) && !paired.exists(candidate) && !reserved.exists(candidate))
          older = candidate;
      end
      if (older < 0) begin
        fail($sformatf("%s: no older partner for append %0d", what, n));
        return;
      end
      paired[older] = 1'b1;
      keys.push_back(entry_key(older));
      post_append(entry_key(older), make_desc(n));
    end
    wait_appends(2000, what);

    // columns 12 to 14 first, so that the first pass gives every lane a
    // pair whose rows differ in row bit 0 alone
    post_pilot(pilot);
    foreach (keys[i])
      post_receive(keys[i], EXACT);
    wait_results(keys.size() * 300 + 2000, {what, ", older of each pair"});
    post_pilot(pilot);
    foreach (keys[i])
      post_receive(keys[i], EXACT);
    wait_results(keys.size() * 300 + 2000, {what, ", entries one lap on"});
  endtask

  task automatic run_rows();
    bit [15:0] pilot;
    logic [63:0] refill_key;
    longint researches_start;
    longint researches_end;
    int row;
    int group;

    watchdog_cycles = 150000;
    quiet_traffic();
    append_gap = 1;

    // keys of the fill
    design_matchings();
    design_running_pairs();
    for (int i = 0; i < 4 * 4; i++) begin
      row = i < 4 ? 3 : i < 8 ? 5 : i < 12 ? 6 : 7;
      group = i % 4;
      refill_winners.push_back(entry_number(0, 0, row, 4 * group + 1));
    end

    // back-to-back fill
    for (longint n = 0; n < QUEUE_ENTRIES; n++)
      post_append(rows_key(n), make_desc(n));
    wait_appends(2 * QUEUE_ENTRIES + 1000, "row fill");
    wait_cycles(100);

    // On the full queue the horizon lies half the stamp range past A0. The
    // all-ones receive must take A0, and A4 in the same group one lap on from
    // the tail group must stay live.
    post_receive('0, ANY);
    post_receive(rows_key(4), EXACT);
    post_receive(rows_key(8), EXACT);
    wait_results(3000, "head group of slice 0");

    // Refill. X waits on the full slice 0 while a pass takes P winners in
    // distinct words of slice 0, the head group's word last. The head passes
    // that group at the claim, X is accepted into it one lap on, and it must
    // survive the late removal write of the group.
    refill_key = make_key(16'h73, 0, 0);
    post_append(refill_key, make_desc(QUEUE_ENTRIES));
    wait_cycles(300);
    if (reference.appends != QUEUE_ENTRIES)
      fail("refill: X was taken into the full slice 0");
    post_pilot(pilot);
    for (int lane = 0; lane < P - 1; lane++)
      post_receive(entry_key(refill_winners[lane]), EXACT);
    post_receive(rows_key(12), EXACT);
    wait_results(3000, "refill pass");
    wait_appends(2000, "refill append");
    post_receive(refill_key, EXACT);
    wait_results(2000, "refill check");

    // head rows with two and three groups filled one lap on, then the ring
    // wrapped past row 255
    head_row_pairs(0, 8, "head row at column 8");
    head_row_pairs(8, 4, "head row at column 12");
    ring_wrap_pairs("head in row 1");

    // every two columns of a row in every lane, then the running pairs
    read_researches(researches_start);
    order_check = 1'b1;
    post_pilot(pilot);
    for (int u = 0; u < (COLUMNS - 1) * COLUMNS / 2; u++)
      for (int lane = 0; lane < P; lane++)
        post_receive(matching_keys[8 * ((u / 8) * P + lane) + u % 8], EXACT);
    wait_results((COLUMNS - 1) * COLUMNS / 2 * 300 + 4000, "column pairs");
    post_pilot(pilot);
    for (int c = 0; c < 16; c++)
      for (int lane = 0; lane < P; lane++)
        post_receive(running_keys[16 * lane + c], EXACT);
    wait_results(16 * 300 + 4000, "running pairs");
    order_check = 1'b0;
    read_researches(researches_end);
    if (researches_end != researches_start)
      fail($sformatf("rows: %0d searches again with distinct winners", researches_end - researches_start));
    stall_both_resets();
  endtask

  // COMMIT DECISION OVER LANE PAIRS AND STAMP BITS
  // Lanes d - 1 and d share an entry S, so lane d searches again, and each
  // later lane j takes an entry whose stamp first differs from that of S in a
  // chosen bit. Below that bit the stamp is one step the other way where it
  // can, so a compare that loses or misreads the bit decides on the lower
  // bits. Each pair of lanes (d, j) meets the seven bits below 14 whose parity is that
  // of 3j + d, which keeps the run to seven rounds for each d, and the
  // later entry is younger in the even rounds and older in the odd ones.
  function automatic longint commit_partner(longint shared, int bit_index);
    longint below_mask;
    longint low;
    longint shared_low;
    below_mask = (longint'(1) << bit_index) - 1;
    shared_low = shared & below_mask;
    if (shared[bit_index] && shared_low < below_mask)
      low = shared_low + 1;
    else if (!shared[bit_index] && shared_low > 0)
      low = shared_low - 1;
    else
      low = longint'(pick(int'(below_mask + 1)));
    return ((shared ^ (longint'(1) << bit_index)) & ~below_mask) | low;
  endfunction

  task automatic run_commit();
    bit used [longint];
    bit [15:0] pilot;
    longint shared;
    longint winner;
    longint researches_start;
    longint researches_end;
    int expected;
    int done;
    int bit_index;
    int tries;
    int round;
    logic [63:0] keys [$];
    bit [15:0] ids [$];

    watchdog_cycles = 150000;
    quiet_traffic();
    append_gap = 1;
    for (longint n = 0; n < QUEUE_ENTRIES; n++)
      post_append(full_key(n), make_desc(n));
    wait_appends(2 * QUEUE_ENTRIES + 1000, "commit fill");
    wait_cycles(100);
    arrival_order_drain();
    read_researches(researches_end);

    // The next round is posted once this round's commits have left, when the
    // pass of the receives that search again has started, so its receives
    // wait together and take lanes 0 to P - 1.
    post_pilot(pilot);
    round = 0;
    for (int duplicate = 1; duplicate <= P - 2; duplicate++)
      for (int step = 0; step < (STAMP_BITS - 1) / 2; step++) begin
        // In even steps S has a 0 in every chosen bit, so each later entry is
        // younger in that bit and older below it, and in odd steps a 1.
        // The lowest free bit of S takes the other value, so that one step
        // down or up from S changes only the bits below it.
        keys.delete();
        tries = 0;
        do begin
          bit [STAMP_BITS-2:0] chosen;
          chosen = '0;
          shared = 256 + pick(QUEUE_ENTRIES - 512);
          for (int lane = duplicate + 1; lane < P; lane++) begin
            bit_index = (2 * step + 3 * lane + duplicate) % (STAMP_BITS - 1);
            chosen[bit_index] = 1'b1;
            shared[bit_index] = step % 2;
          end
          for (int k = 0; k < STAMP_BITS - 1; k++)
            if (!chosen[k]) begin
              shared[k] = !(step % 2);
              break;
            end
          tries++;
        end while (tries < 200 && (used.exists(shared) || !reference.is_live(shared)));
        used[shared] = 1'b1;
        expected = 1;
        for (int lane = 0; lane < P; lane++) begin
          if (lane == duplicate - 1 || lane == duplicate) begin
            keys.push_back(full_key(shared));
            continue;
          end
          bit_index = (2 * step + 3 * lane + duplicate) % (STAMP_BITS - 1);
          tries = 0;
          do begin
            if (lane < duplicate)
              winner = 256 + pick(QUEUE_ENTRIES - 512);
            else
              winner = commit_partner(shared, bit_index);
            tries++;
          end while (tries < 100 && (used.exists(winner) || !reference.is_live(winner)));
          if (tries >= 100) begin
            do
              winner = 256 + pick(QUEUE_ENTRIES - 512);
            while (used.exists(winner) || !reference.is_live(winner));
          end
          used[winner] = 1'b1;
          if (lane > duplicate && winner > shared)
            expected++;
          keys.push_back(full_key(winner));
        end

        researches_start = researches_end;
        ids.delete();
        foreach (keys[i])
          ids.push_back(post_tracked_receive(keys[i], EXACT));
        done = 0;
        for (int waited = 0; waited < 2000 && done < P - expected; waited++) begin
          @(negedge clk);
          done = 0;
          foreach (ids[i])
            done += !id_in_use.exists(int'(ids[i]));
        end
        wait_cycles(8);
        read_researches(researches_end);
        if (researches_end - researches_start != expected)
          fail($sformatf("commit round %0d: RESEARCHES rose by %0d, %0d expected (S %0d, duplicate lane %0d)", round,
                         researches_end - researches_start, expected, shared, duplicate));
        round++;
      end
    wait_results(4000, "commit rounds");
  endtask

  // PROTOCOL MODEL SEQUENCES
  // The counterexamples of the protocol models at full size. Where a case
  // needs an event in a given cycle of a pass, the event is swept over the
  // cycles around it.
  task automatic append_now(logic [63:0] key, string what);
    longint taken;
    taken = count_appends;
    post_append(key, make_desc(++unique_tag));
    for (int waited = 0; waited < 2000 && count_appends == taken; waited++)
      @(negedge clk);
    if (count_appends == taken)
      fail($sformatf("%s: append not taken", what));
  endtask

  task automatic receive_now(logic [63:0] key, logic [63:0] mask, string what);
    longint taken;
    taken = count_receives;
    post_receive(key, mask);
    for (int waited = 0; waited < 2000 && count_receives == taken; waited++)
      @(negedge clk);
    if (count_receives == taken)
      fail($sformatf("%s: receive not taken", what));
  endtask

  // Fillers until the next append goes to slice s at a slot whose column
  // within its group is column.
  task automatic align_slice(int s, int column, string what);
    while (reference.appends % 4 != s || reference.tail(s) % 4 != column) begin
      post_append(unique_key(45), make_desc(unique_tag));
      wait_appends(400, what);
    end
  endtask

  task automatic fillers(int count, string what);
    for (int i = 0; i < count; i++)
      post_append(unique_key(45), make_desc(unique_tag));
    wait_appends(400, what);
  endtask

  task automatic expect_researches(longint start, int rise, string what);
    longint value;
    read_researches(value);
    if (value - start != rise)
      fail($sformatf("%s: RESEARCHES rose by %0d, %0d expected", what, value - start, rise));
  endtask

  // Removals in one pass that leave a single entry in the head group, with
  // that entry in each of the sixteen columns of every slice.
  task automatic head_group_survivors();
    longint survivor [4];
    longint leftover [$];
    longint first;
    int field;
    for (int s = 0; s < 4; s++)
      survivor[s] = -1;
    while (reference.appends % 16 != 0) begin
      leftover.push_back(reference.appends);
      fillers(1, "survivors");
    end
    for (int round = 0; round <= 16; round++) begin
      first = reference.appends;
      if (round < 16)
        for (int i = 0; i < 16; i++)
          post_append(unique_key(47), make_desc(unique_tag));
      wait_appends(1000, "survivors");
      foreach (leftover[i])
        post_receive(entry_key(leftover[i]), EXACT);
      leftover.delete();
      for (int s = 0; s < 4; s++)
        if (survivor[s] >= 0)
          post_receive(entry_key(survivor[s]), EXACT);
      if (round < 16)
        for (int s = 0; s < 4; s++) begin
          field = (round / 4 + s) % 4;
          survivor[s] = first + 4 * field + s;
          for (int f = 0; f < 4; f++)
            if (f != field)
              post_receive(entry_key(first + 4 * f + s), EXACT);
        end
      wait_results(3000, "survivors");
    end
  endtask

  // One pass with three winners in each of two slices: entries of groups 0
  // and 1 of a new block, then the newest entry of the slice in group 2. Code
  // 3s + g names group g of slice s, and -1 a receive that misses.
  task automatic tail_group_removal(int round);
    int plan [3][8] = '{'{0, 1, 2, 3, 4, 5, -1, -1},
                        '{6, 7, 9, 8, 10, -1, 11, -1},
                        '{0, 1, 3, 4, 2, -1, -1, 5}};
    logic [63:0] newest [$];
    longint first;
    longint n;
    bit [15:0] pilot;
    int code;
    while (reference.appends % 16 != 0)
      fillers(1, "tail group removal");
    first = reference.appends;
    for (int i = 0; i < 9 * 4; i++)
      post_append(unique_key(51), make_desc(unique_tag));
    wait_appends(1000, "tail group removal");

    post_pilot(pilot);
    for (int lane = 0; lane < P; lane++) begin
      code = lane < 8 ? plan[round][lane] : -1;
      if (code < 0) begin
        post_receive(unique_key(51), EXACT);
        continue;
      end
      n = first + 16 * (code % 3) + code / 3;
      post_receive(entry_key(n), EXACT);
      if (code % 3 == 2)
        newest.push_back(entry_key(n));
    end
    wait_results(3000, "tail group removal");
    foreach (newest[i])
      post_receive(newest[i], EXACT);
    wait_results(3000, "tail group removal check");
  endtask

  // Removals in one pass that empty depth groups of slice 0 in front of a
  // group left with a single entry, so that the head must move onto record
  // depth of the pass. The groups are set up by an earlier pass that leaves
  // one entry in each.
  task automatic deep_survivor(int depth);
    logic [63:0] keys [$];
    longint first;
    longint survivor;
    bit [15:0] pilot;
    int field;
    field = depth % 4;
    while (reference.appends % 4 != 0 || reference.tail(0) % 16 != 4 * ((2 * depth) % 4)) begin
      fillers(1, "deep survivor");
      if (reference.appends % 4 == 1)
        keys.push_back(entry_key(reference.appends - 1));
    end
    first = reference.appends;
    for (int i = 0; i < 16 * (depth + 1); i++)
      post_append(unique_key(53), make_desc(unique_tag));
    wait_appends(1000, "deep survivor");

    // slice 0 entry k of the block is append first + 4k
    for (int g = 0; g <= depth; g++)
      for (int f = 0; f < 4; f++)
        if (f != (g == depth ? field : 0))
          keys.push_back(entry_key(first + 4 * (4 * g + f)));
    foreach (keys[i])
      post_receive(keys[i], EXACT);
    wait_results(4000, "deep survivor set-up");

    post_pilot(pilot);
    for (int g = 0; g < depth; g++)
      post_receive(entry_key(first + 16 * g), EXACT);
    wait_results(3000, "deep survivor");
    survivor = first + 4 * (4 * depth + field);
    post_receive(entry_key(survivor), EXACT);
    wait_results(3000, "deep survivor check");
  endtask

  task automatic run_models();
    bit [15:0] pilot;
    logic [63:0] key;
    logic [63:0] other;
    logic [63:0] olds [4];
    logic [63:0] news [4];
    longint researches_start;
    int offsets [$];

    watchdog_cycles = 100000;
    quiet_traffic();

    // Slot bound after reset, and a receive right behind its append, which
    // must not start its pass before the append is written.
    for (int i = 0; i < 4; i++) begin
      key = unique_key(46);
      append_now(key, "append then receive");
      wait_cycles(i);
      post_receive(key, EXACT);
      wait_results(2000, "append then receive");
    end

    head_group_survivors();
    for (int depth = 1; depth <= 3; depth++)
      deep_survivor(depth);

    // same winner twice in one pass
    key = unique_key(46);
    append_now(key, "same winner");
    read_researches(researches_start);
    post_pilot(pilot);
    post_receive(key, EXACT);
    post_receive(key, EXACT);
    wait_results(3000, "same winner");
    expect_researches(researches_start, 1, "same winner");

    // Lost winner (review finding 4): R1 loses E0 to R0, and R2 must not
    // take E1, which R1 finds on its second search. R1 leaves the tag open
    // and matches only E0 and E1.
    align_slice(0, 0, "lost winner");
    key = make_key(52, 0, 1);
    other = make_key(52, 0, 2);
    post_append(key, make_desc(++unique_tag));
    post_append(other, make_desc(++unique_tag));
    wait_appends(400, "lost winner");
    read_researches(researches_start);
    post_pilot(pilot);
    post_receive(key, EXACT);
    post_receive(make_key(52, 0, 0), ANY_TAG);
    post_receive(other, EXACT);
    wait_results(3000, "lost winner");
    expect_researches(researches_start, 3, "lost winner");

    // A receive that searches again alone once the inputs stop.
    key = unique_key(46);
    post_append(key, make_desc(++unique_tag));
    post_append(unique_key(46), make_desc(++unique_tag));
    post_append(key, make_desc(++unique_tag));
    wait_appends(400, "receive left alone");
    read_researches(researches_start);
    post_pilot(pilot);
    post_receive(key, EXACT);
    post_receive(key, EXACT);
    wait_results(3000, "receive left alone");
    expect_researches(researches_start, 1, "receive left alone");

    // Held word, copy at the write and tail-group register. E1 enters E0's
    // group during the pass that removes E0, around its claim, or after it.
    // In the second variant E1 starts the next group, and its write takes
    // the claim cycle from the removal of E0. The claim reaches slice 0 about
    // 268 cycles after the receive and the append about 4 after its offset.
    offsets = '{30, 150, 258, 262, 264, 266, 268, 290};
    foreach (offsets[i])
      held_word(offsets[i], i % 3);
    for (int offset = 262; offset <= 267; offset++)
      held_word(offset, 3);

    // Overlapping pass and removal behind a scan (review findings 3 and 9):
    // R1 and R2 take E2 and E0 in two words of slice 0, about 262 cycles
    // after the pilot's result. R3 and the append of E3 arrive around that
    // claim, so E3's write delays the removal of E0. R3 must take E1.
    for (int offset = 254; offset <= 262; offset += 2) begin
      align_slice(0, 0, "overlapping pass");
      key = unique_key(50);
      other = unique_key(50);
      post_append(key, make_desc(++unique_tag));
      fillers(3, "overlapping pass");
      post_append(key, make_desc(++unique_tag));
      fillers(3 + 4 * 2, "overlapping pass");
      post_append(other, make_desc(++unique_tag));
      fillers(3, "overlapping pass");
      post_pilot(pilot);
      post_receive(other, EXACT);
      post_receive(key, EXACT);
      wait_result_of(pilot, 2000, "overlapping pass");
      wait_cycles(offset);
      post_receive(key, EXACT);
      post_append(key, make_desc(++unique_tag));
      wait_results(4000, "overlapping pass");
      wait_appends(1000, "overlapping pass");
    end

    // Queued removal in the tail group. The newest entry of a slice is its
    // third winner of the pass, in a word of its own, so its write waits in
    // the queue behind another one, and no append follows before it is
    // sought again. Over three passes the newest entries take lanes 2 to 7.
    for (int round = 0; round < 3; round++)
      tail_group_removal(round);
  endtask

  // PASS START
  // A pass reads its first row three edges after the receive that starts it,
  // or in the claim cycle of the previous pass for a receive that waited for
  // it. After that claim, four edges before the previous pass's first result,
  // slice s is free from the claim plus the longer of two cycles and its
  // removal writes, one per stamp word with a winner. A slice whose head group
  // is not its tail group then reads its head row for three cycles, unless the
  // new pass is already waiting. The result leaves 268 edges after the first
  // row read of the last slice to start.
  function automatic longint expected_latency(bit [15:0] id, bit [15:0] previous [$]);
    longint first;
    longint claim;
    longint start;
    longint latest;
    longint free;
    longint row_read;
    longint accepted;
    bit words [int][longint];
    bit reading;
    if (previous.size() == 0)
      return 271;
    first = -1;
    foreach (previous[i])
      if (first < 0 || result_edge[int'(previous[i])] < first)
        first = result_edge[int'(previous[i])];
    foreach (previous[i])
      if (winner_of[int'(previous[i])] >= 0)
        words[int'(winner_of[int'(previous[i])] % SLICES)][winner_of[int'(previous[i])] / SLICES / GROUP_COLUMNS] = 1'b1;
    claim = first - 4;
    accepted = accept_edge[int'(id)];
    start = accepted + 3 > claim ? accepted + 3 : claim;
    latest = start;
    for (int s = 0; s < SLICES; s++) begin
      free = claim + (words.exists(s) && words[s].size() > 2 ? words[s].size() : 2);
      reading = reference.head(s) / GROUP_COLUMNS != reference.tail(s) / GROUP_COLUMNS;
      if (start <= free)
        row_read = free;
      else if (reading && start < free + 3)
        row_read = free + 3;
      else
        row_read = start;
      if (row_read > latest)
        latest = row_read;
    end
    return latest + 268 - accepted;
  endfunction

  task automatic expect_latency(bit [15:0] id, bit [15:0] previous [$], string what);
    longint expected;
    wait_result_of(id, 3000, what);
    foreach (previous[i])
      wait_result_of(previous[i], 3000, what);
    expected = expected_latency(id, previous);
    if (result_latency(id) != expected)
      fail($sformatf("%s: receive %0d left %0d edges after its transfer, %0d expected", what, id, result_latency(id),
                     expected));
  endtask

  function automatic longint result_latency(bit [15:0] id);
    return result_edge[int'(id)] - accept_edge[int'(id)];
  endfunction

  // Posts a receive so that its transfer falls on edge target, which must
  // lie at least two edges ahead.
  task automatic receive_at(longint target, logic [63:0] key, output bit [15:0] id, input string what);
    while (cycle < target - 2)
      @(negedge clk);
    if (cycle != target - 2)
      fail($sformatf("%s: edge %0d passed before the receive was posted", what, target - 2));
    id = post_tracked_receive(key, EXACT);
    while (!accept_edge.exists(int'(id)) || accept_edge[int'(id)] < target - 1) begin
      if (cycle > target + 2)
        break;
      @(negedge clk);
    end
    if (accept_edge[int'(id)] != target)
      fail($sformatf("%s: receive taken at edge %0d, not %0d", what, accept_edge[int'(id)], target));
  endtask

  // Empties the queue and brings every tail to the first slot of a group.
  task automatic square_tails(string what);
    purge(what);
    while (reference.appends % (SLICES * GROUP_COLUMNS) != 0)
      fillers(1, what);
    purge(what);
    wait_cycles(20);
  endtask

  // Slice reading is the only one whose head group differs from its tail
  // group. Each receive misses and follows the previous one at an offset
  // from its transfer, which places the new pass's first row read in every
  // cycle from the previous claim to past the head read.
  task automatic timing_head_read(int reading);
    logic [63:0] keys [$];
    bit [15:0] previous [$];
    bit [15:0] chain [$];
    bit [15:0] id;
    longint accepted;
    square_tails("head read set-up");
    for (int i = 0; i < SLICES * GROUP_COLUMNS; i++) begin
      keys.push_back(unique_key(66));
      post_append(keys[i], make_desc(unique_tag));
    end
    wait_appends(1000, "head read set-up");
    foreach (keys[i])
      if (i % SLICES != reading)
        post_receive(keys[i], EXACT);
    wait_results(4000, "head read set-up");
    wait_cycles(20);

    // The first receive finds every slice settled. Each later one is placed
    // from the previous claim, known from the previous receive's latency.
    chain.push_back(post_tracked_receive(unique_key(66), EXACT));
    for (int offset = 264; offset <= 269; offset++) begin
      while (!accept_edge.exists(int'(chain[chain.size() - 1])))
        @(negedge clk);
      accepted = accept_edge[int'(chain[chain.size() - 1])];
      if (chain.size() > 1) begin
        previous = '{chain[chain.size() - 2]};
        wait_result_of(previous[0], 3000, "head read");
        accepted += expected_latency(chain[chain.size() - 1], previous) - 271;
      end
      receive_at(accepted + offset, unique_key(66), id, $sformatf("head read of slice %0d", reading));
      chain.push_back(id);
    end
    previous.delete();
    expect_latency(chain[0], previous, $sformatf("head read of slice %0d, quiet", reading));
    for (int i = 1; i < chain.size(); i++) begin
      previous = '{chain[i - 1]};
      expect_latency(chain[i], previous, $sformatf("head read of slice %0d, offset %0d", reading, 263 + i));
    end
    foreach (keys[i])
      if (i % SLICES == reading)
        post_receive(keys[i], EXACT);
    wait_results(4000, "head read");
  endtask

  // A pass whose winners lie in count stamp words of slice target, then a
  // receive that arrives around the end of the removal writes. When emptied
  // is set, the pass takes the last entry of the slice, which then reads no
  // head row.
  task automatic timing_writes(int target, int count, int delay, bit emptied = 1'b0);
    logic [63:0] keys [$];
    bit picks [longint];
    longint first;
    bit [15:0] pass [$];
    bit [15:0] pilot;
    bit [15:0] id;
    while (reference.appends % (SLICES * GROUP_COLUMNS) != 0)
      fillers(1, "removal writes set-up");
    for (int i = 0; i < SLICES * GROUP_COLUMNS * count; i++) begin
      keys.push_back(unique_key(67));
      post_append(keys[i], make_desc(unique_tag));
    end
    wait_appends(2000, "removal writes set-up");
    first = reference.appends - keys.size();
    for (int g = 0; g < count; g++)
      picks[first + SLICES * GROUP_COLUMNS * g + SLICES * (g % GROUP_COLUMNS) + target] = 1'b1;
    if (emptied) begin
      for (longint n = target; n < reference.appends; n += SLICES)
        if (reference.is_live(n) && !picks.exists(n))
          post_receive(reference.key[n % RING], EXACT);
      wait_results(8000, "removal writes set-up");
    end
    post_pilot(pilot);
    foreach (picks[n])
      pass.push_back(post_tracked_receive(reference.key[n % RING], EXACT));
    wait_result_of(pilot, 2000, "removal writes pilot");
    receive_at(result_edge[int'(pilot)] + 260 + count + delay, unique_key(67), id, "removal writes");
    expect_latency(id, pass, $sformatf("%0d removal writes in slice %0d, delay %0d", count, target, delay));
  endtask

  task automatic run_timing();
    watchdog_cycles = 60000;
    quiet_traffic();
    research_wait_passes();
    research_overflow_passes();
    for (int s = 0; s < SLICES; s++)
      timing_head_read(s);
    timing_writes(3, 6, 0, 1'b1);
    timing_writes(0, P, 1, 1'b1);
    for (int i = 0; i < 9; i++)
      timing_writes(i % SLICES, 3 + (5 * i) % 6, i % 3);
    timing_writes(1, P, 0);
    timing_writes(2, P, 1);
  endtask

  // RE-SEARCH AHEAD OF WAITING RECEIVES
  function automatic longint edge_or_none(ref longint edges [int], input bit [15:0] id);
    return edges.exists(int'(id)) ? edges[int'(id)] : -1;
  endfunction

  // Entry A is the only entry and sits in the first slot of a group, so no
  // slice reads a head row. Receive 0 misses and runs alone in pass 1.
  // Receives 1 to P follow back to back and form pass 2, in which receives 1
  // and 2 both find A, so receive 2 searches again. Receives P + 1 and P + 2
  // arrive while pass 2 runs, and pass 3 must hold receive 2 and both of them.
  task automatic research_wait_passes();
    logic [63:0] shared_key;
    bit [15:0] ids [$];
    longint first;
    longint pass_result [3];
    longint expected [$];
    longint researches_start;
    string edges;

    square_tails("re-search wait set-up");
    shared_key = unique_key(69);
    append_now(shared_key, "re-search wait set-up");
    wait_cycles(40);
    read_researches(researches_start);

    // passes 1 and 2
    ids.push_back(post_tracked_receive(unique_key(69), EXACT));
    for (int i = 1; i <= P; i++)
      ids.push_back(post_tracked_receive(i <= 2 ? shared_key : unique_key(69), EXACT));
    for (int waited = 0; waited < 200 && !accept_edge.exists(int'(ids[P])); waited++)
      @(negedge clk);
    first = edge_or_none(accept_edge, ids[0]);
    if (first < 0)
      fail("re-search wait: receive 0 not taken");
    for (int i = 1; i <= P; i++)
      if (edge_or_none(accept_edge, ids[i]) != first + i)
        fail($sformatf("re-search wait: receive %0d taken %0d edges after receive 0, %0d expected", i,
                       edge_or_none(accept_edge, ids[i]) - first, i));

    // two receives while pass 2 runs
    while (cycle < first + 266)
      @(negedge clk);
    if (cycle != first + 266)
      fail($sformatf("re-search wait: edge %0d passed before the waiting receives were posted", first + 266));
    ids.push_back(post_tracked_receive(unique_key(69), EXACT));
    ids.push_back(post_tracked_receive(unique_key(69), EXACT));
    wait_results(3000, "re-search wait");
    for (int i = P + 1; i <= P + 2; i++)
      if (edge_or_none(accept_edge, ids[i]) != first + 267 + i - P)
        fail($sformatf("re-search wait: receive %0d taken %0d edges after receive 0, %0d expected", i,
                       edge_or_none(accept_edge, ids[i]) - first, 267 + i - P));

    // expected result edges
    // Pass 1 starts in an idle engine, and its result leaves 271 edges after
    // receive 0 (interface specification, Latency). Each later pass waited for
    // the one before and reaches the slices in that pass's claim, four edges
    // before its first result. Pass 1 has no winner and pass 2 one, so every
    // slice is free two cycles after the claim, and the next result leaves 268
    // edges after that first row read (interface specification, Start of a
    // pass). Receive 2 leads pass 3 ahead of every newer receive (interface
    // specification, Result order), and both waiting receives join it, because
    // the intake holds P receives besides the running pass (design
    // specification, Pass period). A pass's results leave on consecutive edges
    // in commit order (design specification, Pass pipeline and Post-order
    // commit).
    pass_result[0] = first + 271;
    for (int p = 1; p < 3; p++)
      pass_result[p] = pass_result[p - 1] - 4 + 2 + 268;
    expected.push_back(pass_result[0]);
    expected.push_back(pass_result[1]);
    expected.push_back(pass_result[2]);
    for (int i = 3; i <= P; i++)
      expected.push_back(pass_result[1] + i - 2);
    expected.push_back(pass_result[2] + 1);
    expected.push_back(pass_result[2] + 2);

    edges = "";
    foreach (ids[i]) begin
      edges = {edges, $sformatf(" %0d", edge_or_none(result_edge, ids[i]) - first)};
      if (edge_or_none(result_edge, ids[i]) != expected[i])
        fail($sformatf("re-search wait: receive %0d left %0d edges after receive 0, %0d expected", i,
                       edge_or_none(result_edge, ids[i]) - first, expected[i] - first));
    end
    $display("research_wait: results of receives 0 to %0d at edges%s after receive 0", P + 2, edges);
    expect_researches(researches_start, 1, "re-search wait");
  endtask

  // Two entries, each in the first slot of its group, and the older one goes
  // in first. Receives 1 and 2 ask for the newer entry and receives 3 and 4
  // for the older one. Receive 3 commits ahead of receive 2 only because its
  // entry is older than the one receive 2 lost (design specification,
  // Post-order commit), so receives 2 and 4 search again. P receives then
  // wait behind pass 2, two more than pass 3 has lanes for.
  task automatic research_overflow_passes();
    logic [63:0] older_key;
    logic [63:0] newer_key;
    bit [15:0] ids [$];
    longint first;
    longint pass_result [4];
    longint expected [int];
    longint researches_start;
    int position;
    string edges;

    square_tails("re-search overflow set-up");
    older_key = unique_key(70);
    newer_key = unique_key(70);
    append_now(older_key, "re-search overflow set-up");
    append_now(newer_key, "re-search overflow set-up");
    wait_cycles(40);
    read_researches(researches_start);

    // passes 1 and 2
    ids.push_back(post_tracked_receive(unique_key(70), EXACT));
    for (int i = 1; i <= P; i++)
      ids.push_back(post_tracked_receive(i <= 2 ? newer_key : i <= 4 ? older_key : unique_key(70), EXACT));
    for (int waited = 0; waited < 200 && !accept_edge.exists(int'(ids[P])); waited++)
      @(negedge clk);
    first = edge_or_none(accept_edge, ids[0]);
    if (first < 0)
      fail("re-search overflow: receive 0 not taken");
    for (int i = 1; i <= P; i++)
      if (edge_or_none(accept_edge, ids[i]) != first + i)
        fail($sformatf("re-search overflow: receive %0d taken %0d edges after receive 0, %0d expected", i,
                       edge_or_none(accept_edge, ids[i]) - first, i));

    // P receives while pass 2 runs
    while (cycle < first + 266)
      @(negedge clk);
    if (cycle != first + 266)
      fail($sformatf("re-search overflow: edge %0d passed before the waiting receives were posted", first + 266));
    for (int j = 0; j < P; j++)
      ids.push_back(post_tracked_receive(unique_key(70), EXACT));
    wait_results(4000, "re-search overflow");
    for (int i = P + 1; i <= 2 * P; i++)
      if (edge_or_none(accept_edge, ids[i]) != first + 267 + i - P)
        fail($sformatf("re-search overflow: receive %0d taken %0d edges after receive 0, %0d expected", i,
                       edge_or_none(accept_edge, ids[i]) - first, 267 + i - P));

    // expected result edges
    // Pass timing is that of the single re-search above. Pass 2 has one
    // removal write in each of two slices, and both slices are empty after
    // it, so no slice reads a head row and every pass starts two cycles after
    // the previous claim (interface specification, Start of a pass). Pass 3
    // takes receives 2 and 4 first, then the P - 2 oldest waiting receives,
    // and the last two wait for pass 4 (interface specification, Start of a
    // pass and Result order). The intake holds all P waiting receives
    // (design specification, Pass period).
    pass_result[0] = first + 271;
    for (int p = 1; p < 4; p++)
      pass_result[p] = pass_result[p - 1] - 4 + 2 + 268;
    expected[0] = pass_result[0];
    position = 0;
    for (int i = 1; i <= P; i++)
      if (i != 2 && i != 4)
        expected[i] = pass_result[1] + position++;
    expected[2] = pass_result[2];
    expected[4] = pass_result[2] + 1;
    for (int j = 0; j < P; j++)
      expected[P + 1 + j] = j < P - 2 ? pass_result[2] + 2 + j : pass_result[3] + j - (P - 2);

    edges = "";
    foreach (ids[i]) begin
      edges = {edges, $sformatf(" %0d", edge_or_none(result_edge, ids[i]) - first)};
      if (edge_or_none(result_edge, ids[i]) != expected[i])
        fail($sformatf("re-search overflow: receive %0d left %0d edges after receive 0, %0d expected", i,
                       edge_or_none(result_edge, ids[i]) - first, expected[i] - first));
    end
    $display("research_wait: two kept lanes and %0d waiting, results of receives 0 to %0d at edges%s after receive 0",
             P, 2 * P, edges);
    expect_researches(researches_start, 2, "re-search overflow");
  endtask

  task automatic run_research_wait();
    watchdog_cycles = 30000;
    quiet_traffic();
    research_wait_passes();
    research_overflow_passes();
  endtask

  // LAP OF SLICE 0
  // Slice 0 keeps an old entry in group 1 of a row while the ring goes once
  // round, and every other entry of the slice but seven leaves behind it. Its
  // tail then stands in group 1 of the same row one lap on, so group 0 of that
  // row holds the newest entry and is the one wrapped group of the head row.
  // One pass takes the old entry, the six singles in groups of their own and
  // the newest entry, which empties the slice. With eight removal writes the
  // slice is free eight cycles after the claim, and since its head then
  // equals its tail it reads no head row. A receive two edges after the
  // pass's first result must see no delay.
  function automatic logic [63:0] lap_key(longint n);
    return make_key(68, int'(n / SLICES), int'(n));
  endfunction

  task automatic run_lap();
    longint base;
    longint kept [$];
    longint removed [$];
    longint position;
    longint entry;
    bit [15:0] pass [$];
    bit [15:0] pilot;
    bit [15:0] id;
    bit done;

    watchdog_cycles = 250000;
    quiet_traffic();
    for (int s = 0; s < SLICES; s++)
      timing_head_read(s);

    // tails at the first slot of a row
    square_tails("lap set-up");
    while (reference.appends % (SLICES * COLUMNS) != 0)
      fillers(1, "lap set-up");
    purge("lap set-up");
    base = reference.appends;
    // the newest entry first, so that lane 0 clears the wrapped group
    kept.push_back(SLICE_SLOTS);
    kept.push_back(4);
    for (int j = 1; j <= 6; j++)
      kept.push_back(COLUMNS * (37 * j) + GROUP_COLUMNS * (j % GROUP_COLUMNS) + (j + 1) % GROUP_COLUMNS);

    // first groups of slices 1 to 3, then slice 0 in slot order
    for (int s = 1; s < SLICES; s++)
      for (int k = 0; k < GROUP_COLUMNS; k++)
        removed.push_back(base + SLICES * k + s);
    for (position = 0; position < SLICE_SLOTS + GROUP_COLUMNS; position++)
      if (!(position inside {kept}))
        removed.push_back(base + SLICES * position);

    append_gap = 2;
    for (longint n = base; n <= base + SLICES * (SLICE_SLOTS + GROUP_COLUMNS - 1); n++)
      post_append(lap_key(n), make_desc(n));
    foreach (removed[i]) begin
      while (reference.appends <= removed[i])
        @(negedge clk);
      post_receive(lap_key(removed[i]), EXACT);
    end
    wait_appends(1000, "lap appends");
    wait_results(200000, "lap removals");
    if (!reference.full(0) || !reference.blocked(0) || reference.slice_live[0] != kept.size())
      fail($sformatf("lap: slice 0 holds %0d entries, full %b blocked %b", reference.slice_live[0], reference.full(0),
                     reference.blocked(0)));
    settle_registers("lap, slice 0 blocked");

    // the pass that empties slice 0
    post_pilot(pilot);
    foreach (kept[i])
      pass.push_back(post_tracked_receive(lap_key(base + SLICES * kept[i]), EXACT));
    done = 1'b0;
    while (!done) begin
      @(negedge clk);
      foreach (pass[i])
        done |= result_edge.exists(int'(pass[i])) && result_edge[int'(pass[i])] == cycle;
    end
    receive_at(cycle + 2, unique_key(68), id, "lap");
    expect_latency(id, pass, "receive after the pass that empties the lapped slice");
    wait_results(3000, "lap");
  endtask

  // E0 and its receive, then E1 with the same key in slice 0 at the offset.
  // Variants 0 to 2 put E0 in column 0 to 2 of its group, so that E1 joins
  // it, and variant 3 puts E0 last in its group. E1 must be the next hit.
  task automatic held_word(int offset, int variant);
    logic [63:0] key;
    align_slice(0, variant, "held word");
    key = unique_key(48);
    append_now(key, "held word");
    fillers(3, "held word");
    receive_now(key, EXACT, "held word");
    wait_cycles(offset);
    append_now(key, "held word");
    wait_results(3000, "held word");
    post_receive(key, EXACT);
    wait_results(3000, "held word check");
  endtask

endmodule
