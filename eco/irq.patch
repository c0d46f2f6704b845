--- a/rtl/uxq.sv
+++ b/rtl/uxq.sv
@@ -36,6 +36,7 @@
   output logic [31:0]             apb_prdata,
   output logic                    apb_pready,
   output logic                    apb_pslverr,
+  output logic                    apb_irq,
 
   // TEST
   input  logic                    scan_en,
@@ -445,6 +446,7 @@
   logic        core_up_apb;
   logic [31:0] value;
   logic [31:0] status;
+  logic        stall_apb;
 
   uxq_reset_sync u_apb_reset (
     .clk       (apb_pclk),
@@ -464,12 +466,14 @@
     .prdata      (apb_prdata),
     .pready      (apb_pready),
     .pslverr     (apb_pslverr),
+    .irq         (apb_irq),
     .enable      (enable_apb),
     .request     (request),
     .index       (index),
     .acknowledge (acknowledge_apb),
     .core_up     (core_up_apb),
-    .value       (value)
+    .value       (value),
+    .stall       (stall_apb)
   );
 
   assign status = {20'd0, slice_blocked, slice_full, 3'd0, intake_idle & pass_idle & result_idle};
@@ -492,7 +496,9 @@
     .receives        (receive_total),
     .hits            (hit_total),
     .misses          (miss_total),
-    .researches      (research_total)
+    .researches      (research_total),
+    .blocked         (|slice_blocked),
+    .stall_apb       (stall_apb)
   );
 
 endmodule
--- a/rtl/uxq_apb.sv
+++ b/rtl/uxq_apb.sv
@@ -9,7 +9,7 @@
   input  logic        pwrite,
   input  logic [11:0] paddr,
   /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [31:0] pwdata,         // only ENABLE is writable
+  input  logic [31:0] pwdata,         // only the enable bits are writable
   /* verilator lint_on UNUSEDSIGNAL */
   output logic [31:0] prdata,
   output logic        pready,
@@ -23,7 +23,11 @@
   output logic [2:0]  index,
   input  logic        acknowledge,
   input  logic        core_up,
-  input  logic [31:0] value
+  input  logic [31:0] value,
+
+  // INTERRUPT
+  input  logic        stall,
+  output logic        irq
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5558_0001;
@@ -44,6 +48,7 @@
   logic       id_hit;
   logic       ctrl_hit;
   logic       core_hit;
+  logic       irq_hit;
   logic [3:0] word;
 
   assign access = psel & penable;
@@ -52,6 +57,7 @@
   assign id_hit = aligned && (word == 4'd0);
   assign ctrl_hit = aligned && (word == 4'd1);
   assign core_hit = aligned && (word >= 4'd2) && (word <= 4'd8);
+  assign irq_hit = aligned && (word == 4'd9);
 
   // The previous handshake must be closed before a new request
   logic core_read;
@@ -60,6 +66,8 @@
   assign core_read = access && core_hit && !pwrite && (state == IDLE);
   assign launch = core_read && core_up && !acknowledge;
 
+  logic irq_enable;
+
   // RESPONSE
   always_comb begin
     pready = 1'b0;
@@ -89,6 +97,10 @@
         pready = !core_up;
         pslverr = !core_up;
       end
+      else if (irq_hit) begin
+        pready = 1'b1;
+        prdata = {31'd0, irq_enable};
+      end
       else begin
         pready = 1'b1;
         pslverr = 1'b1;
@@ -104,6 +116,22 @@
       enable <= pwdata[0];
   end
 
+  // INTERRUPT
+  always_ff @(posedge pclk) begin
+    if (!prst_n)
+      irq_enable <= 1'b0;
+    else if (access && irq_hit && pwrite && (state == IDLE))
+      irq_enable <= pwdata[0];
+  end
+
+  // Held low while the engine is disabled, since no eviction can end the stall then
+  always_ff @(posedge pclk) begin
+    if (!prst_n)
+      irq <= 1'b0;
+    else
+      irq <= irq_enable && enable && stall;
+  end
+
   // HANDSHAKE
   // A core reset seen while waiting ends the access with an error. The
   // core answers again only after it has seen the request fall, so an
--- a/rtl/uxq_cdc.sv
+++ b/rtl/uxq_cdc.sv
@@ -21,7 +21,11 @@
   input  logic [31:0] receives,
   input  logic [31:0] hits,
   input  logic [31:0] misses,
-  input  logic [31:0] researches
+  input  logic [31:0] researches,
+
+  // STALL TERM
+  input  logic        blocked,
+  output logic        stall_apb
 );
 
   // SYNCHRONIZERS
@@ -95,4 +99,24 @@
       value <= selected;
   end
 
+  // STALL TERM
+  // A blocked slice counts only with at least 1,024 entries free, so that the
+  // ordinary drain of a full queue does not raise it.
+  localparam logic [31:0] STALL_LIVE = 32'd15360;
+
+  logic stall;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      stall <= 1'b0;
+    else
+      stall <= blocked && (live <= STALL_LIVE);
+  end
+
+  uxq_sync u_stall_sync (
+    .clk      (pclk),
+    .data_in  (stall),
+    .data_out (stall_apb)
+  );
+
 endmodule
--- a/constraints/uxq/apb.sdc
+++ b/constraints/uxq/apb.sdc
@@ -1,6 +1,6 @@
 # APB
 set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
-set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
+set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
 set_input_delay {*}$apb_timing -max 4000 $apb_inputs
 set_input_delay {*}$apb_timing -min 0 $apb_inputs
 set_output_delay {*}$apb_timing -max 4000 $apb_outputs
--- a/tb/uxq_reference.sv
+++ b/tb/uxq_reference.sv
@@ -4,6 +4,7 @@
   localparam int SLICE_COUNT = 4;
   localparam longint SLICE_CAPACITY = 4096;
   localparam longint NONE = -1;
+  localparam int STALL_LIVE = 15360;     // capacity-limit interrupt: 1,024 entries below the queue size
 
   class uxq_reference;
 
@@ -74,10 +75,23 @@
       return tail(s) - head(s) >= SLICE_CAPACITY;
     endfunction
 
+    // Appends the slice can take before it is full.
+    function longint room(int s);
+      return SLICE_CAPACITY - (tail(s) - head(s));
+    endfunction
+
     function bit blocked(int s);
       return full(s) && slice_live[s] < SLICE_CAPACITY;
     endfunction
 
+    // Stall term of the interrupt: a blocked slice while at least 1,024
+    // entries of the queue are free.
+    function bit stall();
+      logic [31:0] value;
+      value = status();
+      return value[11:8] != 4'd0 && live_total <= STALL_LIVE;
+    endfunction
+
     function int next_slice();
       return int'(appends % SLICE_COUNT);
     endfunction
--- a/tb/uxq_tb.sv
+++ b/tb/uxq_tb.sv
@@ -24,6 +24,7 @@
   localparam logic [11:0] ADDR_HITS = 12'h018;
   localparam logic [11:0] ADDR_MISSES = 12'h01C;
   localparam logic [11:0] ADDR_RESEARCHES = 12'h020;
+  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h024;
 
   // CLOCKS AND RESETS
   logic clk = 1'b0;
@@ -56,6 +57,7 @@
   logic [31:0] apb_prdata;
   logic        apb_pready;
   logic        apb_pslverr;
+  logic        apb_irq;
   logic        scan_en = 1'b0;
   logic        test_mode = 1'b0;
   logic [8:0]  scan_in = '0;
@@ -88,6 +90,7 @@
     .apb_prdata  (apb_prdata),
     .apb_pready  (apb_pready),
     .apb_pslverr (apb_pslverr),
+    .apb_irq     (apb_irq),
     .scan_en     (scan_en),
     .test_mode   (test_mode),
     .scan_in     (scan_in),
@@ -309,6 +312,27 @@
   real enable_low_end = 1.0e18;
   bit enable_register = 1'b1;
 
+  // INTERRUPT TRACKING
+  // The stall term follows LIVE and BLOCKED, which lag the reference, so
+  // apb_irq is held to the reference exactly only once those registers are
+  // known to have settled, and otherwise to what the recent reference allows.
+  bit irq_enable_register = 1'b0;
+  bit irq_enable_early = 1'b0;            // IRQ_ENABLE and ENABLE after the last pclk edge
+  bit enable_early = 1'b1;
+  bit irq_enable_late = 1'b0;             // the same one edge earlier, as the output flop took them
+  bit enable_late = 1'b1;
+  bit stall_reference = 1'b0;
+  longint last_blocked_cycle = -1000000000;
+  longint last_low_live_cycle = -1000000000;
+  bit append_history [64];
+  int recent_appends = 0;                 // appends of the last 64 edges, which LIVE may not count yet
+  int stall_clear_samples = -1;           // pclk edges since the core reset cleared the stall register
+  longint settled_from_cycle = -1;        // STATUS and LIVE read equal to the reference, no transfer since
+  real settled_time = 0.0;
+  int settled_clears = 0;
+  bit irq_high_seen = 1'b0;
+  bit apb_busy_seen = 1'b0;
+
   // PREVIOUS EDGE
   bit result_waiting = 1'b0;
   logic [15:0] waiting_id;
@@ -481,6 +505,17 @@
     if (core_low_edges == 3 && core_started)
       clear_core_state();
 
+    // reference stall term, and the last edges at which each of its parts held
+    if (core_low_edges == 4)
+      stall_clear_samples = 0;
+    recent_appends += int'(arr_fire) - int'(append_history[cycle % 64]);
+    append_history[cycle % 64] = arr_fire;
+    stall_reference = reference.stall();
+    if (reference.status() & 32'h0000_0F00)
+      last_blocked_cycle = cycle;
+    if (reference.live_total - recent_appends <= STALL_LIVE)
+      last_low_live_cycle = cycle;
+
     history_time[history_next] = $realtime;
     history_count[history_next][0] = count_appends;
     history_count[history_next][1] = count_receives;
@@ -632,6 +667,7 @@
         apb_high_edges++;
     end
     quiet = apb_low_edges >= 3 || (apb_high_edges >= 1 && apb_high_edges <= 2);
+    check_interrupt();
 
     if (quiet && (apb_started || apb_low_edges >= 3) && apb_pready !== 1'b0)
       fail($sformatf("APB in reset but apb_pready=%b", apb_pready));
@@ -645,8 +681,8 @@
 
     // read data outside reads
     // PRDATA is 0 in every cycle but the one that completes an access. There it
-    // carries the read value, or for a write to ID or CTRL the register as it
-    // stood before the write.
+    // carries the read value, or for a write to ID, CTRL or IRQ_ENABLE the
+    // register as it stood before the write.
     // The APB logic enters reset two edges after apb_presetn falls. Until then
     // an access that the master dropped at the reset can still complete, and
     // CTRL keeps the value of a write, so these two edges are not judged.
@@ -658,6 +694,8 @@
         shown = ID_VALUE;
       else if (completing && apb_paddr === ADDR_CTRL)
         shown = {31'd0, enable_register};
+      else if (completing && apb_paddr === ADDR_IRQ_ENABLE)
+        shown = {31'd0, irq_enable_register};
       if (apb_prdata !== shown)
         fail($sformatf("apb_prdata=%h with psel=%b penable=%b pwrite=%b pready=%b at %h, %h expected", apb_prdata,
                        apb_psel, apb_penable, apb_pwrite, apb_pready, apb_paddr, shown));
@@ -702,7 +740,8 @@
           next_apb_penable = 1'b0;
           next_apb_pwrite = apb_current.write;
           next_apb_paddr = apb_current.addr;
-          next_apb_pwdata = apb_current.write ? apb_current.data : 'x;
+          // A read drives write data only when a test gives some, to show that it is ignored.
+          next_apb_pwdata = apb_current.write || apb_current.data != '0 ? apb_current.data : 'x;
           apb_state = APB_SETUP;
           apb_reset_seen = apb_presetn !== 1'b1;
           apb_start_high_edges = apb_high_edges;
@@ -731,8 +770,69 @@
         end
       end
     end
+
+    irq_enable_late = irq_enable_early;
+    enable_late = enable_early;
+    irq_enable_early = irq_enable_register;
+    enable_early = enable_register;
   end
 
+  // INTERRUPT MONITOR
+  // Runs at each pclk edge before the flops update. The output flop takes
+  // IRQ_ENABLE and ENABLE at the edge after the completing one, so a write
+  // shows at the second edge after it. The APB flops clear at the third edge
+  // after apb_presetn falls, and the stall register at the fourth clk edge
+  // after rst_n falls, with four pclk edges more to the output.
+  function automatic void check_interrupt();
+    int margin;
+    bit possible;
+    bit strict;
+    if (apb_irq === 1'b1)
+      irq_high_seen = 1'b1;
+    if (apb_psel === 1'b1)
+      apb_busy_seen = 1'b1;
+    if (stall_clear_samples >= 0 && stall_clear_samples < 1000000)
+      stall_clear_samples++;
+    if (stall_clear_samples == 5)
+      last_blocked_cycle = -1000000000;
+
+    if (apb_low_edges >= 4) begin
+      if (apb_irq !== 1'b0)
+        fail($sformatf("apb_irq=%b at edge %0d of the APB reset", apb_irq, apb_low_edges));
+      return;
+    end
+    if (!apb_started || apb_low_edges > 0)
+      return;
+    if (apb_irq !== 1'b0 && apb_irq !== 1'b1) begin
+      fail($sformatf("apb_irq=%b", apb_irq));
+      return;
+    end
+    if (apb_irq === 1'b1 && !(irq_enable_late && enable_late)) begin
+      fail($sformatf("apb_irq is 1 with IRQ_ENABLE %b and ENABLE %b", irq_enable_late, enable_late));
+      return;
+    end
+
+    // Some blocked slice and LIVE at most 15,360 must have held in the
+    // reference recently. BLOCKED may lag by the settling time, and LIVE by
+    // the appends not yet written and the synchronizer.
+    margin = int'(6.0 * apb_period / clk_period) + 8;
+    possible = cycle - last_blocked_cycle <= 2 * QUIET_CYCLES + margin && cycle - last_low_live_cycle <= margin;
+    if (apb_irq === 1'b1 && !possible) begin
+      fail($sformatf("apb_irq is 1, but the reference had no blocked slice (last at cycle %0d) with LIVE at most %0d (last at cycle %0d)",
+                     last_blocked_cycle, STALL_LIVE, last_low_live_cycle));
+      return;
+    end
+
+    // exact once STATUS and LIVE have settled
+    strict = core_started && !core_low_now && settled_from_cycle >= 0 && settled_clears == core_clears
+             && last_transfer_cycle < settled_from_cycle && $realtime > settled_time + 5.0 * apb_period;
+    strict |= core_started && core_low_edges == 0 && outstanding() == 0 && core_high_edges > QUIET_CYCLES + margin
+              && cycle - last_transfer_cycle > QUIET_CYCLES + margin;
+    if (strict && apb_irq !== (irq_enable_late && enable_late && stall_reference))
+      fail($sformatf("apb_irq=%b with settled registers: IRQ_ENABLE %b, ENABLE %b, reference stall term %b (STATUS %h, LIVE %0d)",
+                     apb_irq, irq_enable_late, enable_late, stall_reference, reference.status(), reference.live_total));
+  endfunction
+
   function automatic void finish_apb(bit aborted);
     apb_result_data[apb_completed] = apb_prdata;
     apb_result_error[apb_completed] = apb_pslverr === 1'b1;
@@ -745,7 +845,7 @@
   endfunction
 
   function automatic bit mapped(logic [11:0] addr);
-    return addr <= ADDR_RESEARCHES && addr[1:0] == 2'b00;
+    return addr <= ADDR_IRQ_ENABLE && addr[1:0] == 2'b00;
   endfunction
 
   // Checks every completed access against the register map. Exact values
@@ -792,6 +892,8 @@
           enable_low_end = 1.0e18;
         end
       end
+      if (addr == ADDR_IRQ_ENABLE)
+        irq_enable_register = apb_current.data[0];
       return;
     end
     if (in_reset && !error)
@@ -813,6 +915,9 @@
       ADDR_CTRL:
         if (apb_prdata !== {31'd0, enable_register})
           fail($sformatf("CTRL read %h, ENABLE is %b", apb_prdata, enable_register));
+      ADDR_IRQ_ENABLE:
+        if (apb_prdata !== {31'd0, irq_enable_register})
+          fail($sformatf("IRQ_ENABLE read %h, %b expected", apb_prdata, irq_enable_register));
       ADDR_STATUS: begin
         if (apb_prdata[31:12] !== '0 || apb_prdata[3:1] !== '0)
           fail($sformatf("STATUS reserved bits set: %h", apb_prdata));
@@ -969,11 +1074,20 @@
   task automatic settle_registers(string what);
     logic [31:0] status_value;
     logic [31:0] live_value;
+    longint start;
     forever begin
+      start = cycle;
       apb_read(ADDR_STATUS, status_value);
       apb_read(ADDR_LIVE, live_value);
-      if (status_value === reference.status() && live_value === 32'(reference.live_total))
+      if (status_value === reference.status() && live_value === 32'(reference.live_total)) begin
+        // With no receive in the block and no transfer since, the values stay.
+        if (outstanding() == 0 && last_transfer_cycle < start - 64) begin
+          settled_from_cycle = start;
+          settled_time = $realtime;
+          settled_clears = core_clears;
+        end
         return;
+      end
       if (cycle - last_transfer_cycle > QUIET_CYCLES) begin
         fail($sformatf("%s: STATUS %h and LIVE %0d, reference %h and %0d", what, status_value, live_value,
                        reference.status(), reference.live_total));
@@ -1042,6 +1156,7 @@
     if (enable_low_end > $realtime)
       enable_low_end = $realtime;
     enable_register = 1'b1;
+    irq_enable_register = 1'b0;
   endtask
 
   task automatic release_apb_reset();
@@ -1068,6 +1183,12 @@
     apb_assert_time = 0.0;
     release_core_reset();
     release_apb_reset();
+    // The enable write is queued beside the traffic, so that every run's core traffic keeps the
+    // timing that it had without the interrupt.
+    if (test_name != "registers")
+      fork
+        apb_write(ADDR_IRQ_ENABLE, 32'h1);
+      join_none
     wait_cycles(20);
   endtask
 
@@ -1993,8 +2114,11 @@
     // oldest choice and commit order over stamp distances
     full_age_pairs(used);
     full_commit_ages(used, 40);
+    stall_boundary(used);
+    stall_recovery(used);
     full_kept_ages(used, 16);
     check_registers("full queue");
+    stall_core_reset(used);
   endtask
 
   // BLOCKED STATE AFTER APPENDS THAT COME AND GO, AND STAMP WRAP
@@ -2114,11 +2238,19 @@
       join_none
     if (kind != 1)
       release_core_reset();
+
+    // IRQ_ENABLE is kept through a core reset alone
+    if (kind != 1)
+      fork
+        expect_register(ADDR_IRQ_ENABLE, {31'd0, irq_enable_register}, {what, ", IRQ_ENABLE at the core release"});
+      join_none
     if (kind != 0)
       release_apb_reset();
     if (kind != 1)
       expect_ready_after_reset(what);
     wait_cycles(300 + pick(300));
+    if (kind != 0)
+      apb_write(ADDR_IRQ_ENABLE, 32'h1);
   endtask
 
   task automatic run_reset();
@@ -2322,6 +2454,313 @@
     end
   endtask
 
+  // CAPACITY-LIMIT INTERRUPT
+  // The blocked states below are built on a queue with holes. The head group
+  // of each slice is left with its oldest entry alone, so that taking that
+  // entry ends the slice's BLOCKED, and appends then fill the slice in turn.
+  function automatic bit first_of_key(longint n);
+    logic [63:0] key;
+    longint numbers [$];
+    key = entry_key(n);
+    if (!reference.by_key.exists(key))
+      return 1'b0;
+    numbers = reference.by_key[key];
+    foreach (numbers[i])
+      if (reference.is_live(numbers[i]) && reference.key[numbers[i] % RING] == key)
+        return numbers[i] == n;
+    return 1'b0;
+  endfunction
+
+  // Live entries once every slice is full.
+  function automatic longint queue_capacity();
+    longint total;
+    total = reference.live_total;
+    for (int s = 0; s < SLICES; s++)
+      total += reference.room(s);
+    return total;
+  endfunction
+
+  // Removes count live entries outside the head groups by their keys.
+  task automatic remove_spare(ref bit used [longint], input longint count, input string what);
+    longint n;
+    longint posted;
+    int tries;
+    posted = 0;
+    tries = 0;
+    while (posted < count && tries < 100000) begin
+      n = 128 + pick(int'(reference.appends) - 128);
+      tries++;
+      if (!reference.is_live(n) || used.exists(n) || n / SLICES < reference.head(int'(n % SLICES)) + GROUP_COLUMNS
+          || !first_of_key(n))
+        continue;
+      used[n] = 1'b1;
+      post_receive(entry_key(n), EXACT);
+      posted++;
+    end
+    if (posted < count)
+      fail($sformatf("%s: only %0d of %0d entries found to remove", what, posted, count));
+    wait_results(int'(count) * 60 + 4000, what);
+  endtask
+
+  task automatic single_head_entries(ref bit used [longint], input string what);
+    longint first;
+    longint n;
+    for (int s = 0; s < SLICES; s++) begin
+      first = reference.slice_first(s);
+      if (first == NONE)
+        continue;
+      used[first] = 1'b1;
+      for (n = first + SLICES; n / SLICES / GROUP_COLUMNS == first / SLICES / GROUP_COLUMNS; n += SLICES)
+        if (reference.is_live(n) && first_of_key(n)) begin
+          used[n] = 1'b1;
+          post_receive(entry_key(n), EXACT);
+        end
+    end
+    wait_results(4000, what);
+  endtask
+
+  // Appends until the slice in turn is full.
+  task automatic fill_turn(string what);
+    int gap;
+    gap = append_gap;
+    append_gap = 1;
+    while (!reference.full(reference.next_slice())) begin
+      post_append(unique_key(58), make_desc(unique_tag));
+      wait_appends(10000, what);
+    end
+    append_gap = gap;
+  endtask
+
+  // A blocked slice in turn with LIVE at most limit, and one append waiting.
+  task automatic build_stall(ref bit used [longint], input longint limit, input string what);
+    longint capacity;
+    single_head_entries(used, what);
+    capacity = queue_capacity();
+    if (capacity > limit)
+      remove_spare(used, capacity - limit, what);
+    fill_turn(what);
+    post_append(unique_key(58), make_desc(unique_tag));
+    wait_cycles(50);
+    if (!reference.blocked(reference.next_slice()) || reference.live_total > limit)
+      fail($sformatf("%s: STATUS %h and LIVE %0d in the reference", what, reference.status(), reference.live_total));
+    $display("%s: STATUS %h, LIVE %0d", what, reference.status(), reference.live_total);
+  endtask
+
+  task automatic expect_irq(logic level, string what);
+    if (apb_irq !== level)
+      fail($sformatf("%s: apb_irq=%b, %b expected", what, apb_irq, level));
+  endtask
+
+  // apb_irq at the pclk edge after the completing one, and at the one after.
+  task automatic write_with_irq(logic [11:0] addr, logic [31:0] data, logic completing_level, logic next_level,
+                                input string what);
+    apb_write(addr, data);
+    @(negedge apb_pclk);
+    expect_irq(completing_level, {what, ", at the completing edge"});
+    @(negedge apb_pclk);
+    expect_irq(next_level, {what, ", at the next edge"});
+  endtask
+
+  // The stall register follows at the next clk edge, and the output three or
+  // four pclk edges later.
+  task automatic expect_irq_within_bound(logic level, string what);
+    @(posedge clk);
+    repeat (4) @(posedge apb_pclk);
+    @(negedge apb_pclk);
+    expect_irq(level, what);
+  endtask
+
+  task automatic expect_irq_after_core_reset(string what);
+    repeat (4) @(posedge clk);
+    repeat (4) @(posedge apb_pclk);
+    @(negedge apb_pclk);
+    expect_irq(1'b0, what);
+  endtask
+
+  task automatic background_misses();
+    while (traffic_on) begin
+      @(negedge clk);
+      if (receive_queue.size() < 2)
+        post_receive(unique_key(59), EXACT);
+    end
+  endtask
+
+  task automatic start_stall_traffic();
+    traffic_on = 1'b1;
+    poller_on = 1'b1;
+    fork
+      background_misses();
+      id_poller();
+    join_none
+    wait_cycles(300 + pick(200));
+  endtask
+
+  // Firmware recovery: evictions with an all-ones mask until BLOCKED falls.
+  // STATUS is read until it settles after each, since BLOCKED lags.
+  task automatic evict_until_unblocked(string what);
+    logic [31:0] status_value;
+    int evictions;
+    evictions = 0;
+    forever begin
+      settle_registers(what);
+      status_value = reference.status();
+      if (status_value[11:8] == 4'd0 && append_queue.size() == 0 && arr_valid !== 1'b1)
+        break;
+      if (evictions >= 12) begin
+        fail($sformatf("%s: STATUS %h after %0d evictions", what, status_value, evictions));
+        return;
+      end
+      post_receive('0, ANY);
+      wait_results(2000, what);
+      evictions++;
+    end
+    @(negedge apb_pclk);
+    expect_irq(1'b0, $sformatf("%s, after %0d evictions", what, evictions));
+  endtask
+
+  // ARRIVAL-ORDER DRAIN
+  // The oldest entries of the full queue leave in order while appends wait,
+  // so slices read BLOCKED with LIVE near 16,384, which is no stall.
+  task automatic arrival_order_drain();
+    logic [31:0] data;
+    bit blocked_seen;
+    int reads;
+    if (!irq_enable_register)
+      fail("arrival-order drain: IRQ_ENABLE is 0");
+    for (int i = 0; i < 64; i++)
+      post_append(unique_key(57), make_desc(unique_tag));
+    wait_cycles(50);
+    irq_high_seen = 1'b0;
+    blocked_seen = 1'b0;
+    for (longint n = 0; n < 64; n++)
+      post_receive(entry_key(n), EXACT);
+    reads = 0;
+    while ((outstanding() > 0 || receive_queue.size() > 0 || append_queue.size() > 0) && reads < 1000) begin
+      apb_read(ADDR_STATUS, data);
+      blocked_seen |= data[11:8] != 4'd0;
+      reads++;
+    end
+    if (reads >= 1000)
+      fail("arrival-order drain: receives or appends still waiting");
+    if (!blocked_seen)
+      fail("arrival-order drain: no STATUS read showed BLOCKED");
+    if (irq_high_seen)
+      fail("arrival-order drain: apb_irq rose with LIVE above the limit");
+  endtask
+
+  // LIVE ONE ABOVE AND AT THE LIMIT
+  task automatic stall_boundary(ref bit used [longint]);
+    longint issued;
+    build_stall(used, STALL_LIVE + 1, "stall limit");
+    if (reference.live_total != STALL_LIVE + 1)
+      remove_spare(used, reference.live_total - STALL_LIVE - 1, "stall limit");
+    settle_registers("LIVE one above the limit");
+    wait_cycles(100);
+    expect_irq(1'b0, "blocked with LIVE one above the limit");
+
+    // the last removal with the bus idle since IRQ_ENABLE was written
+    apb_write(ADDR_IRQ_ENABLE, 32'h1);
+    issued = apb_issued;
+    @(negedge apb_pclk);
+    apb_busy_seen = 1'b0;
+    remove_spare(used, 1, "LIVE at the limit");
+    expect_irq_within_bound(1'b1, "blocked with LIVE at the limit, bus idle");
+    if (apb_busy_seen || apb_issued != issued)
+      fail("stall limit: an APB access while the interrupt rose");
+
+    // each enable acts at the edge after its write
+    write_with_irq(ADDR_IRQ_ENABLE, 32'h0, 1'b1, 1'b0, "IRQ_ENABLE cleared while blocked");
+    wait_cycles(200);
+    expect_irq(1'b0, "IRQ_ENABLE 0 while blocked");
+    write_with_irq(ADDR_IRQ_ENABLE, 32'h1, 1'b0, 1'b1, "IRQ_ENABLE set while blocked");
+    write_with_irq(ADDR_CTRL, 32'h0, 1'b1, 1'b0, "ENABLE cleared while blocked");
+    wait_cycles(200);
+    expect_irq(1'b0, "ENABLE 0 while blocked");
+    write_with_irq(ADDR_CTRL, 32'h1, 1'b0, 1'b1, "ENABLE set while blocked");
+
+    // APB reset alone in mid-traffic
+    start_stall_traffic();
+    expect_irq(1'b1, "before the APB reset");
+    assert_apb_reset();
+    poller_on = 1'b0;
+    fork
+      expect_register(ADDR_IRQ_ENABLE, 32'h0, "first access after the APB reset");
+    join_none
+    release_apb_reset();
+    wait_cycles(100);
+    expect_irq(1'b0, "after the APB reset");
+    traffic_on = 1'b0;
+    wait_results(4000, "stall traffic");
+    write_with_irq(ADDR_IRQ_ENABLE, 32'h1, 1'b0, 1'b1, "IRQ_ENABLE set after the APB reset");
+
+    evict_until_unblocked("recovery by evictions");
+  endtask
+
+  // APPLICATION RECEIVE OF THE OLD ENTRIES
+  task automatic stall_recovery(ref bit used [longint]);
+    logic [31:0] status_value;
+    build_stall(used, STALL_LIVE - 16, "stall before application receives");
+    settle_registers("stall before application receives");
+    wait_cycles(100);
+    expect_irq(1'b1, "blocked before application receives");
+    for (int s = 0; s < SLICES; s++)
+      if (reference.blocked(s))
+        post_receive(entry_key(reference.slice_first(s)), EXACT);
+    wait_results(3000, "application receives");
+    settle_registers("after application receives");
+    status_value = reference.status();
+    if (status_value[11:8] != 4'd0)
+      fail($sformatf("application receives: STATUS %h", status_value));
+    @(negedge apb_pclk);
+    expect_irq(1'b0, "after application receives of the old entries");
+    wait_appends(10000, "append after application receives");
+  endtask
+
+  // CORE RESET ALONE WITH THE INTERRUPT HIGH
+  task automatic stall_core_reset(ref bit used [longint]);
+    build_stall(used, STALL_LIVE - 16, "stall before a core reset");
+    settle_registers("stall before a core reset");
+    wait_cycles(100);
+    start_stall_traffic();
+    expect_irq(1'b1, "before the core reset");
+    assert_core_reset();
+    fork
+      expect_irq_after_core_reset("core reset alone");
+    join_none
+    release_core_reset();
+    fork
+      expect_register(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE at the core release");
+    join_none
+    expect_ready_after_reset("core reset with the interrupt high");
+    poller_on = 1'b0;
+    traffic_on = 1'b0;
+    wait_results(4000, "stall traffic");
+    expect_irq(1'b0, "after the core reset");
+  endtask
+
+  // BOTH RESETS WITH THE INTERRUPT HIGH
+  task automatic stall_both_resets();
+    bit used [longint];
+    drain("stall before both resets");
+    build_stall(used, STALL_LIVE - 16, "stall before both resets");
+    settle_registers("stall before both resets");
+    wait_cycles(100);
+    start_stall_traffic();
+    expect_irq(1'b1, "before both resets");
+    assert_core_reset();
+    assert_apb_reset();
+    poller_on = 1'b0;
+    fork
+      expect_register(ADDR_IRQ_ENABLE, 32'h0, "first access after both resets");
+    join_none
+    release_apb_reset();
+    release_core_reset();
+    expect_ready_after_reset("both resets with the interrupt high");
+    traffic_on = 1'b0;
+    wait_results(4000, "stall traffic");
+    expect_irq(1'b0, "after both resets");
+  endtask
+
   // REGISTERS
   task automatic run_registers();
     logic [31:0] data;
@@ -2359,10 +2798,31 @@
     apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
     expect_register(ADDR_CTRL, 32'h1, "CTRL written FFFFFFFF");
 
+    // IRQ_ENABLE bits, and the register before the write in PRDATA
+    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
+    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFE);
+    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE written FFFFFFFE");
+    apb_access(1'b1, ADDR_IRQ_ENABLE, 32'h1, data, error, aborted);
+    if (error || data !== 32'h0)
+      fail($sformatf("IRQ_ENABLE write of 1 from 0 returned %h (pslverr %b)", data, error));
+    expect_register(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE written 1");
+    apb_access(1'b0, ADDR_IRQ_ENABLE, 32'hFFFF_FFFE, data, error, aborted);
+    expect_register(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after a read with write data FFFFFFFE");
+    apb_access(1'b1, ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, data, error, aborted);
+    if (error || data !== 32'h1)
+      fail($sformatf("IRQ_ENABLE write of FFFFFFFF from 1 returned %h (pslverr %b)", data, error));
+    expect_register(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE written FFFFFFFF");
+    apb_access(1'b1, ADDR_IRQ_ENABLE, 32'h0, data, error, aborted);
+    if (error || data !== 32'h1)
+      fail($sformatf("IRQ_ENABLE write of 0 from 1 returned %h (pslverr %b)", data, error));
+    apb_access(1'b0, ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, data, error, aborted);
+    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a read with write data FFFFFFFF");
+
     // unmapped and unaligned offsets
     for (int b = 6; b < 12; b++) begin
       unmapped.push_back(12'(1 << b));
       unmapped.push_back(ADDR_CTRL | 12'(1 << b));
+      unmapped.push_back(ADDR_IRQ_ENABLE | 12'(1 << b));
     end
     for (int offset = 1; offset < 4; offset++) begin
       unmapped.push_back(ADDR_ID + 12'(offset));
@@ -2370,11 +2830,10 @@
       unmapped.push_back(ADDR_STATUS + 12'(offset));
       unmapped.push_back(ADDR_APPENDS + 12'(offset));
       unmapped.push_back(ADDR_RESEARCHES + 12'(offset));
+      unmapped.push_back(ADDR_IRQ_ENABLE + 12'(offset));
     end
-    unmapped.push_back(12'h024);
-    unmapped.push_back(12'h028);
-    unmapped.push_back(12'h030);
-    unmapped.push_back(12'h03C);
+    for (logic [11:0] addr = 12'h028; addr <= 12'h03C; addr += 4)
+      unmapped.push_back(addr);
     unmapped.push_back(12'hFFC);
     unmapped.push_back(12'hFFF);
     foreach (unmapped[i]) begin
@@ -2383,6 +2842,18 @@
     end
     expect_register(ADDR_CTRL, 32'h1, "CTRL after unmapped writes");
 
+    // no other offset writes IRQ_ENABLE, set or clear
+    foreach (unmapped[i])
+      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, data, error, aborted);
+    for (logic [11:0] addr = ADDR_ID; addr <= ADDR_RESEARCHES; addr += 4)
+      apb_write(addr, 32'hFFFF_FFFF);
+    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writes of ones elsewhere");
+    apb_write(ADDR_IRQ_ENABLE, 32'h1);
+    for (logic [11:0] addr = ADDR_ID; addr <= ADDR_RESEARCHES; addr += 4)
+      apb_write(addr, 32'h0);
+    set_enable(1'b1);
+    expect_register(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after writes of zeros elsewhere");
+
     // back-to-back core-value reads
     for (int i = 0; i < 6; i++)
       fork
@@ -2787,6 +3258,7 @@
     read_researches(researches_end);
     if (researches_end != researches_start)
       fail($sformatf("rows: %0d searches again with distinct winners", researches_end - researches_start));
+    stall_both_resets();
   endtask
 
   // COMMIT DECISION OVER LANE PAIRS AND STAMP BITS
@@ -2834,6 +3306,7 @@
       post_append(full_key(n), make_desc(n));
     wait_appends(2 * QUEUE_ENTRIES + 1000, "commit fill");
     wait_cycles(100);
+    arrival_order_drain();
     read_researches(researches_end);
 
     // The next round is posted once this round's commits have left, when the
