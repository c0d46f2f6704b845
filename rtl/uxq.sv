// Top level of the unexpected-message match engine.
module uxq
  import uxq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // ARRIVAL
  input  logic                    arr_valid,
  output logic                    arr_ready,
  input  logic [KEY_BITS-1:0]     arr_key,
  input  logic [DESC_BITS-1:0]    arr_desc,

  // POSTED RECEIVE
  input  logic                    rcv_valid,
  output logic                    rcv_ready,
  input  logic [KEY_BITS-1:0]     rcv_key,
  input  logic [KEY_BITS-1:0]     rcv_mask,
  input  logic [ID_BITS-1:0]      rcv_id,

  // RESULT
  output logic                    res_valid,
  input  logic                    res_ready,
  output logic [ID_BITS-1:0]      res_id,
  output logic                    res_hit,
  output logic [DESC_BITS-1:0]    res_desc,

  // APB
  input  logic                    apb_pclk,
  input  logic                    apb_presetn,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  output logic                    apb_irq,

  // TEST
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int P = RECEIVES_PER_PASS;
  localparam int COUNT_BITS = $clog2(RECEIVES_PER_PASS + 1);
  localparam int GROUP_POINTER_BITS = POINTER_BITS - $clog2(GROUP_COLUMNS);

  // CORE RESET
  // Port flops take the synchronized reset first. The rest of the top
  // follows one cycle later and the slices one cycle after that. The
  // larger units and every slice get copies of their own.
  logic              port_rst_n;
  logic              intake_rst_n;
  logic              pass_rst_n;
  logic              select_rst_n;
  logic              commit_rst_n;
  logic              result_rst_n;
  logic              core_rst_n;
  logic [SLICES-1:0] slice_rst_n;

  uxq_reset_sync #(
    .TAPS   (7 + SLICES),
    .DELAYS ({{SLICES{4'd2}}, {6{4'd1}}, 4'd0})
  ) u_core_reset (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_n     ({slice_rst_n, core_rst_n, result_rst_n, commit_rst_n, select_rst_n, pass_rst_n, intake_rst_n,
                 port_rst_n})
  );

  // SLICE STATUS
  logic [SLICES-1:0]                    slice_ready;
  logic [SLICES-1:0]                    slice_ready_q;
  logic [SLICES*GROUP_POINTER_BITS-1:0] slice_head_group;
  logic [SLICES*GROUP_POINTER_BITS-1:0] head_group_q;
  logic                                 core_up;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      core_up <= 1'b0;
    else
      core_up <= &slice_ready_q;
  end

  // INTAKE
  logic                                enable_core;
  logic [SLICES-1:0]                   app_valid;
  logic [KEY_BITS-1:0]                 app_key;
  logic [STAMP_BITS-1:0]               app_stamp;
  logic [1:0]                          app_slice;
  logic [SLOT_BITS-1:0]                app_slot;
  logic [DESC_BITS-1:0]                app_desc;
  logic                                walk_busy;
  logic [P-1:0]                        shadow_wait;
  logic [P*KEY_BITS-1:0]               shadow_key;
  logic [P*KEY_BITS-1:0]               shadow_mask;
  logic [P*STAMP_BITS-1:0]             shadow_horizon;
  logic [P*ID_BITS-1:0]                shadow_id;
  logic [P*P-1:0]                      shadow_older;
  logic [P-1:0]                        admit;
  logic                                removal_valid;
  logic [SLICES*COUNT_BITS-1:0]        removal_count;
  logic [COUNT_BITS-1:0]               removal_total;
  logic [31:0]                         append_total;
  logic [31:0]                         receive_total;
  logic [STAMP_BITS-1:0]               live_total;
  logic [SLICES-1:0]                   slice_full;
  logic [SLICES-1:0]                   slice_blocked;
  logic                                intake_idle;

  uxq_intake u_intake (
    .clk            (clk),
    .port_rst_n     (port_rst_n),
    .rst_n          (intake_rst_n),
    .scan_en        (scan_en),
    .enable         (enable_core),
    .core_up        (core_up),
    .arr_valid      (arr_valid),
    .arr_ready      (arr_ready),
    .arr_key        (arr_key),
    .arr_desc       (arr_desc),
    .rcv_valid      (rcv_valid),
    .rcv_ready      (rcv_ready),
    .rcv_key        (rcv_key),
    .rcv_mask       (rcv_mask),
    .rcv_id         (rcv_id),
    .app_valid      (app_valid),
    .app_key        (app_key),
    .app_stamp      (app_stamp),
    .app_slice      (app_slice),
    .app_slot       (app_slot),
    .app_desc       (app_desc),
    .head_group     (head_group_q),
    .head_hold      (walk_busy),
    .shadow_wait    (shadow_wait),
    .shadow_key     (shadow_key),
    .shadow_mask    (shadow_mask),
    .shadow_horizon (shadow_horizon),
    .shadow_id      (shadow_id),
    .shadow_older   (shadow_older),
    .admit          (admit),
    .removal_valid  (removal_valid),
    .removal_count  (removal_count),
    .removal_total  (removal_total),
    .append_total   (append_total),
    .receive_total  (receive_total),
    .live_total     (live_total),
    .slice_full     (slice_full),
    .slice_blocked  (slice_blocked),
    .intake_idle    (intake_idle)
  );

  // PASS
  logic                    credit_ok;
  logic                    decision_valid;
  logic [P-1:0]            research;
  logic                    pass_start;
  logic [P-1:0]            pass_valid;
  logic [P*KEY_BITS-1:0]   pass_key;
  logic [P*KEY_BITS-1:0]   pass_mask;
  logic [P*STAMP_BITS-1:0] pass_horizon;
  logic [P*ID_BITS-1:0]    lane_id;
  logic [P*P-1:0]          lane_older;
  logic                    pass_idle;

  uxq_pass u_pass (
    .clk            (clk),
    .rst_n          (pass_rst_n),
    .scan_en        (scan_en),
    .core_up        (core_up),
    .credit_ok      (credit_ok),
    .shadow_wait    (shadow_wait),
    .shadow_key     (shadow_key),
    .shadow_mask    (shadow_mask),
    .shadow_horizon (shadow_horizon),
    .shadow_id      (shadow_id),
    .shadow_older   (shadow_older),
    .admit          (admit),
    .decision_valid (decision_valid),
    .research       (research),
    .pass_start     (pass_start),
    .pass_valid     (pass_valid),
    .pass_key       (pass_key),
    .pass_mask      (pass_mask),
    .pass_horizon   (pass_horizon),
    .lane_id        (lane_id),
    .lane_older     (lane_older),
    .pass_idle      (pass_idle)
  );

  // SLICES
  logic                                claim_valid;
  logic [SLICES*P-1:0]                 claim_hit;
  logic [SLICES-1:0]                   done_valid;
  logic [SLICES*P-1:0]                 done_hit;
  logic [SLICES*P*STAMP_BITS-1:0]      done_stamp;
  logic [SLICES*P*SLOT_BITS-1:0]       done_slot;
  logic [SLICE_SCAN_CHAINS-1:0]        chain [SLICES+1];

  // Chains 0 to 7 run through the slices, and the top's own segments are
  // stitched in after synthesis
  assign chain[0] = scan_in[SLICE_SCAN_CHAINS-1:0];

  uxq_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (chain[0]),
    .scan_out     (chain[1]),
    .slice_index  (2'd0),
    .app_valid    (app_valid[0]),
    .app_key      (app_key),
    .app_stamp    (app_stamp),
    .pass_start   (pass_start),
    .pass_valid   (pass_valid),
    .pass_key     (pass_key),
    .pass_mask    (pass_mask),
    .pass_horizon (pass_horizon),
    .claim_valid  (claim_valid),
    .claim_hit    (claim_hit[0*P +: P]),
    .done_valid   (done_valid[0]),
    .done_hit     (done_hit[0*P +: P]),
    .done_stamp   (done_stamp[0*P*STAMP_BITS +: P*STAMP_BITS]),
    .done_slot    (done_slot[0*P*SLOT_BITS +: P*SLOT_BITS]),
    .ready        (slice_ready[0]),
    .head_group   (slice_head_group[0*GROUP_POINTER_BITS +: GROUP_POINTER_BITS])
  );

  uxq_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (chain[1]),
    .scan_out     (chain[2]),
    .slice_index  (2'd1),
    .app_valid    (app_valid[1]),
    .app_key      (app_key),
    .app_stamp    (app_stamp),
    .pass_start   (pass_start),
    .pass_valid   (pass_valid),
    .pass_key     (pass_key),
    .pass_mask    (pass_mask),
    .pass_horizon (pass_horizon),
    .claim_valid  (claim_valid),
    .claim_hit    (claim_hit[1*P +: P]),
    .done_valid   (done_valid[1]),
    .done_hit     (done_hit[1*P +: P]),
    .done_stamp   (done_stamp[1*P*STAMP_BITS +: P*STAMP_BITS]),
    .done_slot    (done_slot[1*P*SLOT_BITS +: P*SLOT_BITS]),
    .ready        (slice_ready[1]),
    .head_group   (slice_head_group[1*GROUP_POINTER_BITS +: GROUP_POINTER_BITS])
  );

  uxq_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (chain[2]),
    .scan_out     (chain[3]),
    .slice_index  (2'd2),
    .app_valid    (app_valid[2]),
    .app_key      (app_key),
    .app_stamp    (app_stamp),
    .pass_start   (pass_start),
    .pass_valid   (pass_valid),
    .pass_key     (pass_key),
    .pass_mask    (pass_mask),
    .pass_horizon (pass_horizon),
    .claim_valid  (claim_valid),
    .claim_hit    (claim_hit[2*P +: P]),
    .done_valid   (done_valid[2]),
    .done_hit     (done_hit[2*P +: P]),
    .done_stamp   (done_stamp[2*P*STAMP_BITS +: P*STAMP_BITS]),
    .done_slot    (done_slot[2*P*SLOT_BITS +: P*SLOT_BITS]),
    .ready        (slice_ready[2]),
    .head_group   (slice_head_group[2*GROUP_POINTER_BITS +: GROUP_POINTER_BITS])
  );

  uxq_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (chain[3]),
    .scan_out     (chain[4]),
    .slice_index  (2'd3),
    .app_valid    (app_valid[3]),
    .app_key      (app_key),
    .app_stamp    (app_stamp),
    .pass_start   (pass_start),
    .pass_valid   (pass_valid),
    .pass_key     (pass_key),
    .pass_mask    (pass_mask),
    .pass_horizon (pass_horizon),
    .claim_valid  (claim_valid),
    .claim_hit    (claim_hit[3*P +: P]),
    .done_valid   (done_valid[3]),
    .done_hit     (done_hit[3*P +: P]),
    .done_stamp   (done_stamp[3*P*STAMP_BITS +: P*STAMP_BITS]),
    .done_slot    (done_slot[3*P*SLOT_BITS +: P*SLOT_BITS]),
    .ready        (slice_ready[3]),
    .head_group   (slice_head_group[3*GROUP_POINTER_BITS +: GROUP_POINTER_BITS])
  );

  // Chain 8 holds the APB domain and is stitched after synthesis as well
  assign scan_out = {scan_in[SCAN_CHAINS-1], chain[SLICES]};

  // SLICE OUTPUT REGISTERS
  // Every slice output lands in a register of its own with nothing in front of it, so
  // that the wire from the slice pin ends in a flop. They have no reset because the
  // slices hold their outputs at reset values all through a core reset.
  logic [SLICES-1:0]               done_valid_q;
  logic [SLICES*P-1:0]             done_hit_q;
  logic [SLICES*P*STAMP_BITS-1:0]  done_stamp_q;
  logic [SLICES*P*SLOT_BITS-1:0]   done_slot_q;

  always_ff @(posedge clk) begin
    done_valid_q <= done_valid;
    done_hit_q <= done_hit;
    done_stamp_q <= done_stamp;
    done_slot_q <= done_slot;
    slice_ready_q <= slice_ready;
    head_group_q <= slice_head_group;
  end

  // SELECT AND COMMIT
  logic                            select_valid;
  logic [P-1:0]                    win_hit;
  logic [P*2-1:0]                  win_slice;
  logic [P*SLOT_BITS-1:0]          win_slot;
  logic [P*STAMP_BITS-1:0]         win_stamp;
  logic [P-1:0]                    commit;
  logic [COUNT_BITS-1:0]           return_count;
  logic [31:0]                     research_total;

  uxq_select u_select (
    .clk          (clk),
    .rst_n        (select_rst_n),
    .scan_en      (scan_en),
    .lane_valid   (pass_valid),
    .done_valid   (done_valid_q),
    .done_hit     (done_hit_q),
    .done_stamp   (done_stamp_q),
    .done_slot    (done_slot_q),
    .select_valid (select_valid),
    .win_hit      (win_hit),
    .win_slice    (win_slice),
    .win_slot     (win_slot),
    .win_stamp    (win_stamp)
  );

  uxq_commit u_commit (
    .clk            (clk),
    .rst_n          (commit_rst_n),
    .select_valid   (select_valid),
    .win_hit        (win_hit),
    .win_slice      (win_slice),
    .win_slot       (win_slot),
    .win_stamp      (win_stamp),
    .lane_valid     (pass_valid),
    .lane_older     (lane_older),
    .decision_valid (decision_valid),
    .commit         (commit),
    .research       (research),
    .claim_valid    (claim_valid),
    .claim_hit      (claim_hit),
    .removal_valid  (removal_valid),
    .removal_count  (removal_count),
    .removal_total  (removal_total),
    .return_count   (return_count),
    .research_total (research_total)
  );

  // DESCRIPTORS AND RESULTS
  logic [DESC_MACROS-1:0]       write_busy;
  logic                         read_valid;
  logic [DESC_MACROS-1:0]       read_macro;
  logic [DESC_ADDRESS_BITS-1:0] read_address;
  logic [DESC_BITS-1:0]         read_data;
  logic                         result_idle;
  logic [31:0]                  hit_total;
  logic [31:0]                  miss_total;

  uxq_desc_store u_desc_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write_valid  (|app_valid),
    .write_slice  (app_slice),
    .write_slot   (app_slot),
    .write_desc   (app_desc),
    .write_busy   (write_busy),
    .read_valid   (read_valid),
    .read_macro   (read_macro),
    .read_address (read_address),
    .read_data    (read_data)
  );

  uxq_result u_result (
    .clk            (clk),
    .port_rst_n     (port_rst_n),
    .rst_n          (result_rst_n),
    .scan_en        (scan_en),
    .select_valid   (select_valid),
    .decision_valid (decision_valid),
    .commit         (commit),
    .win_hit        (win_hit),
    .win_slice      (win_slice),
    .win_slot       (win_slot),
    .lane_id        (lane_id),
    .lane_older     (lane_older),
    .pass_start     (pass_start),
    .return_valid   (removal_valid),
    .return_count   (return_count),
    .credit_ok      (credit_ok),
    .write_busy     (write_busy),
    .read_valid     (read_valid),
    .read_macro     (read_macro),
    .read_address   (read_address),
    .read_data      (read_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_id         (res_id),
    .res_hit        (res_hit),
    .res_desc       (res_desc),
    .walk_busy      (walk_busy),
    .result_idle    (result_idle),
    .hit_total      (hit_total),
    .miss_total     (miss_total)
  );

  // REGISTERS
  logic        apb_rst_n;
  logic        enable_apb;
  logic        request;
  logic [2:0]  index;
  logic        acknowledge_apb;
  logic        core_up_apb;
  logic [31:0] value;
  logic [31:0] status;
  logic        stall_apb;

  uxq_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .raw_rst_n (apb_presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  uxq_apb u_apb (
    .pclk        (apb_pclk),
    .prst_n      (apb_rst_n),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .irq         (apb_irq),
    .enable      (enable_apb),
    .request     (request),
    .index       (index),
    .acknowledge (acknowledge_apb),
    .core_up     (core_up_apb),
    .value       (value),
    .stall       (stall_apb)
  );

  assign status = {20'd0, slice_blocked, slice_full, 3'd0, intake_idle & pass_idle & result_idle};

  uxq_cdc u_cdc (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pclk            (apb_pclk),
    .enable_apb      (enable_apb),
    .request         (request),
    .index           (index),
    .acknowledge_apb (acknowledge_apb),
    .core_up_apb     (core_up_apb),
    .value           (value),
    .enable_core     (enable_core),
    .core_up         (core_up),
    .status          (status),
    .live            (32'(live_total)),
    .appends         (append_total),
    .receives        (receive_total),
    .hits            (hit_total),
    .misses          (miss_total),
    .researches      (research_total),
    .blocked         (|slice_blocked),
    .stall_apb       (stall_apb)
  );

endmodule
