// Slice partition of the match engine: 4,096 slots, their scan and their removals.
module uxq_slice
  import uxq_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,          // synchronous, active low
  input  logic                                      scan_en,
  // Scan chains are stitched in the layout, so the RTL leaves the test inputs open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                      test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0]              scan_out,
  input  logic [1:0]                                slice_index,

  // APPEND
  input  logic                                      app_valid,
  input  logic [KEY_BITS-1:0]                       app_key,
  input  logic [STAMP_BITS-1:0]                     app_stamp,

  // PASS LOAD
  input  logic                                      pass_start,
  input  logic [RECEIVES_PER_PASS-1:0]              pass_valid,
  input  logic [RECEIVES_PER_PASS*KEY_BITS-1:0]     pass_key,
  input  logic [RECEIVES_PER_PASS*KEY_BITS-1:0]     pass_mask,
  input  logic [RECEIVES_PER_PASS*STAMP_BITS-1:0]   pass_horizon,

  // CLAIMS
  input  logic                                      claim_valid,
  input  logic [RECEIVES_PER_PASS-1:0]              claim_hit,

  // RESULTS
  output logic                                      done_valid,
  output logic [RECEIVES_PER_PASS-1:0]              done_hit,
  output logic [RECEIVES_PER_PASS*STAMP_BITS-1:0]   done_stamp,
  output logic [RECEIVES_PER_PASS*SLOT_BITS-1:0]    done_slot,

  // STATUS
  output logic                                      ready,
  output logic [POINTER_BITS-$clog2(GROUP_COLUMNS)-1:0] head_group
);

  localparam int P = RECEIVES_PER_PASS;
  localparam int PAIRS = COLUMNS * (COLUMNS - 1) / 2;
  localparam int ROW_FIELD_BITS = COLUMNS * FIELD_BITS;

  // BOUNDARY REGISTERS
  logic                                reset_n;
  logic [1:0]                          slice_number;
  logic                                append;
  logic [KEY_BITS-1:0]                 append_key;
  logic [STAMP_BITS-1:0]               append_stamp;
  logic                                pass_loaded;
  logic                                receive_clk;
  logic [P-1:0]                        receive_valid;
  logic [P*KEY_BITS-1:0]               receive_key;
  logic [P*KEY_BITS-1:0]               receive_mask;
  logic [P*STAMP_BITS-1:0]             receive_horizon;
  logic                                claim;
  logic [P-1:0]                        claim_winner;

  // SRAM PORT
  logic [COLUMNS-1:0]                  key_enable;
  logic [GROUPS-1:0]                   stamp_enable;
  logic                                write_enable;
  logic [ROW_BITS-1:0]                 address;
  logic [WORD_BITS-1:0]                stamp_write_data;
  logic [COLUMNS*KEY_BITS-1:0]         key_read;
  logic [GROUPS*WORD_BITS-1:0]         stamp_read;
  logic                                key_capture;
  logic                                stamp_capture;
  logic                                port_free;

  // SCAN
  logic                                scan_busy;
  logic                                scan_read;
  logic [ROW_BITS-1:0]                 scan_row;
  logic                                pass_begin;
  logic                                row_valid_k1;
  logic [ROW_BITS-1:0]                 row_index_k1;
  logic [ROW_BITS-1:0]                 row_k1;
  logic                                row_lap_k1;
  logic [P*COLUMNS-1:0]                eligible_k2;
  logic [ROW_BITS-1:0]                 row_k3;
  logic [COLUMNS-1:0]                  column_lap_k3;
  logic                                valid_k3;
  logic                                first_k3;

  // ROW DATA
  logic                                stamp_clk;
  logic [ROW_FIELD_BITS-1:0]           row_fields_k2;
  logic [ROW_FIELD_BITS-1:0]           row_fields_k3;
  logic [ROW_FIELD_BITS-1:0]           row_fields_k4;
  logic [COLUMNS-1:0]                  entry_valid_k2;
  logic [COLUMNS*P-1:0]                column_hit;      // column c, receive i in bit P*c+i
  logic [PAIRS-1:0]                    newer;

  // PER RECEIVE
  logic [P-1:0]                        selected_hit;
  logic [P*STAMP_BITS-1:0]             selected_stamp;
  logic [P*POINTER_BITS-1:0]           selected_slot;
  logic [P*POINTER_BITS-1:0]           winner_slot;
  logic [P*WORD_BITS-1:0]              winner_word;

  // SCAN
  assign scan_out = '0;

  // RESET AND STATUS
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      ready <= 1'b0;
    else
      ready <= 1'b1;
  end

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      append <= 1'b0;
      pass_loaded <= 1'b0;
      claim <= 1'b0;
    end
    else begin
      append <= app_valid;
      pass_loaded <= pass_start;
      claim <= claim_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_number <= slice_index;
    append_key <= app_key;
    append_stamp <= app_stamp;
    claim_winner <= claim_hit;
  end

  // RECEIVE REGISTERS
  // The data registers behind the clock gates of the slice have no reset, so their gates
  // stay closed during reset.
  uxq_clock_gate u_receive_gate (
    .clk       (clk),
    .enable    (pass_start),
    .scan_en   (scan_en),
    .gated_clk (receive_clk)
  );

  always_ff @(posedge receive_clk) begin
    receive_valid <= pass_valid;
    receive_key <= pass_key;
    receive_mask <= pass_mask;
    receive_horizon <= pass_horizon;
  end

  // PORT SCHEDULE
  uxq_slice_port u_port (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .append           (append),
    .append_stamp     (append_stamp),
    .scan_busy        (scan_busy),
    .scan_read        (scan_read),
    .scan_row         (scan_row),
    .pass_begin       (pass_begin),
    .row_valid_k1     (row_valid_k1),
    .row_index_k1     (row_index_k1),
    .row_k1           (row_k1),
    .row_lap_k1       (row_lap_k1),
    .row_fields_k2    (row_fields_k2),
    .claim            (claim),
    .claim_hit        (claim_winner),
    .winner_slot      (winner_slot),
    .winner_word      (winner_word),
    .key_enable       (key_enable),
    .stamp_enable     (stamp_enable),
    .write_enable     (write_enable),
    .address          (address),
    .stamp_write_data (stamp_write_data),
    .key_capture      (key_capture),
    .stamp_capture    (stamp_capture),
    .head_group       (head_group),
    .port_free        (port_free)
  );

  // ROW SCAN
  uxq_slice_scan u_scan (
    .clk            (clk),
    .rst_n          (reset_n),
    .pass_start     (pass_loaded),
    .pass_valid     (receive_valid),
    .pass_horizon   (receive_horizon),
    .slice_index    (slice_number),
    .claim          (claim),
    .append         (append),
    .port_free      (port_free),
    .head_group     (head_group),
    .scan_busy      (scan_busy),
    .scan_read      (scan_read),
    .scan_row       (scan_row),
    .pass_begin     (pass_begin),
    .row_valid_k1   (row_valid_k1),
    .row_index_k1   (row_index_k1),
    .row_k1         (row_k1),
    .row_lap_k1     (row_lap_k1),
    .entry_valid_k2 (entry_valid_k2),
    .eligible_k2    (eligible_k2),
    .row_k3         (row_k3),
    .column_lap_k3  (column_lap_k3),
    .valid_k3       (valid_k3),
    .first_k3       (first_k3),
    .done           (done_valid)
  );

  // KEY BANKS
  uxq_sram_256x64 u_key0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (key_enable[0]),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (append_key),
    .rd_out  (key_read[0*KEY_BITS +: KEY_BITS])
  );

  uxq_sram_256x64 u_key1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (key_enable[1]),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (append_key),
    .rd_out  (key_read[1*KEY_BITS +: KEY_BITS])
  );

  uxq_sram_256x64 u_key2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (key_enable[2]),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (append_key),
    .rd_out  (key_read[2*KEY_BITS +: KEY_BITS])
  );

  uxq_sram_256x64 u_key3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (key_enable[3]),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (append_key),
    .rd_out  (key_read[3*KEY_BITS +: KEY_BITS])
  );

  uxq_sram_256x64 u_key4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (key_enable[4]),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (append_key),
    .rd_out  (key_read[4*KEY_BITS +: KEY_BITS])
  );

  uxq_sram_256x64 u_key5 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (key_enable[5]),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (append_key),
    .rd_out  (key_read[5*KEY_BITS +: KEY_BITS])
  );

  uxq_sram_256x64 u_key6 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (key_enable[6]),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (append_key),
    .rd_out  (key_read[6*KEY_BITS +: KEY_BITS])
  );

  uxq_sram_256x64 u_key7 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (key_enable[7]),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (append_key),
    .rd_out  (key_read[7*KEY_BITS +: KEY_BITS])
  );

  uxq_sram_256x64 u_key8 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (key_enable[8]),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (append_key),
    .rd_out  (key_read[8*KEY_BITS +: KEY_BITS])
  );

  uxq_sram_256x64 u_key9 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (key_enable[9]),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (append_key),
    .rd_out  (key_read[9*KEY_BITS +: KEY_BITS])
  );

  uxq_sram_256x64 u_key10 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (key_enable[10]),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (append_key),
    .rd_out  (key_read[10*KEY_BITS +: KEY_BITS])
  );

  uxq_sram_256x64 u_key11 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (key_enable[11]),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (append_key),
    .rd_out  (key_read[11*KEY_BITS +: KEY_BITS])
  );

  uxq_sram_256x64 u_key12 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (key_enable[12]),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (append_key),
    .rd_out  (key_read[12*KEY_BITS +: KEY_BITS])
  );

  uxq_sram_256x64 u_key13 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (key_enable[13]),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (append_key),
    .rd_out  (key_read[13*KEY_BITS +: KEY_BITS])
  );

  uxq_sram_256x64 u_key14 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (key_enable[14]),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (append_key),
    .rd_out  (key_read[14*KEY_BITS +: KEY_BITS])
  );

  uxq_sram_256x64 u_key15 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (key_enable[15]),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (append_key),
    .rd_out  (key_read[15*KEY_BITS +: KEY_BITS])
  );

  // STAMP BANKS
  uxq_sram_256x64 u_stamp0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (stamp_enable[0]),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (stamp_write_data),
    .rd_out  (stamp_read[0*WORD_BITS +: WORD_BITS])
  );

  uxq_sram_256x64 u_stamp1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (stamp_enable[1]),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (stamp_write_data),
    .rd_out  (stamp_read[1*WORD_BITS +: WORD_BITS])
  );

  uxq_sram_256x64 u_stamp2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (stamp_enable[2]),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (stamp_write_data),
    .rd_out  (stamp_read[2*WORD_BITS +: WORD_BITS])
  );

  uxq_sram_256x64 u_stamp3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (stamp_enable[3]),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (stamp_write_data),
    .rd_out  (stamp_read[3*WORD_BITS +: WORD_BITS])
  );

  // STAMP OUTPUT REGISTER
  uxq_clock_gate u_stamp_gate (
    .clk       (clk),
    .enable    (stamp_capture),
    .scan_en   (scan_en),
    .gated_clk (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    row_fields_k2 <= stamp_read;
  end

  always_ff @(posedge clk) begin
    row_fields_k3 <= row_fields_k2;
    row_fields_k4 <= row_fields_k3;
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++)
      entry_valid_k2[c] = row_fields_k2[c*FIELD_BITS + STAMP_BITS];
  end

  // COMPARATOR ARRAY
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [P-1:0] column_eligible;

    always_comb begin
      for (int i = 0; i < P; i++)
        column_eligible[i] = eligible_k2[i*COLUMNS + c];
    end

    uxq_compare u_compare (
      .clk          (clk),
      .scan_en      (scan_en),
      .capture      (key_capture),
      .read_key     (key_read[c*KEY_BITS +: KEY_BITS]),
      .receive_key  (receive_key),
      .receive_mask (receive_mask),
      .eligible     (column_eligible),
      .hit          (column_hit[c*P +: P])
    );
  end

  // AGE MATRIX
  uxq_age_matrix u_age_matrix (
    .clk        (clk),
    .row_fields (row_fields_k2),
    .newer      (newer)
  );

  // ROW SELECT AND RUNNING OLDEST
  for (genvar i = 0; i < P; i++) begin : g_receive
    logic [COLUMNS-1:0] row_hit;

    always_comb begin
      for (int c = 0; c < COLUMNS; c++)
        row_hit[c] = column_hit[c*P + i];
    end

    uxq_row_select u_row_select (
      .clk            (clk),
      .hit            (row_hit),
      .newer          (newer),
      .row_fields     (row_fields_k3),
      .row            (row_k3),
      .column_lap     (column_lap_k3),
      .selected_hit   (selected_hit[i]),
      .selected_stamp (selected_stamp[i*STAMP_BITS +: STAMP_BITS]),
      .selected_slot  (selected_slot[i*POINTER_BITS +: POINTER_BITS])
    );

    uxq_running u_running (
      .clk           (clk),
      .rst_n         (reset_n),
      .valid         (valid_k3),
      .first         (first_k3),
      .row_hit       (selected_hit[i]),
      .row_stamp     (selected_stamp[i*STAMP_BITS +: STAMP_BITS]),
      .row_slot      (selected_slot[i*POINTER_BITS +: POINTER_BITS]),
      .row_words     (row_fields_k4),
      .running_hit   (done_hit[i]),
      .running_stamp (done_stamp[i*STAMP_BITS +: STAMP_BITS]),
      .running_slot  (winner_slot[i*POINTER_BITS +: POINTER_BITS]),
      .running_word  (winner_word[i*WORD_BITS +: WORD_BITS])
    );

    assign done_slot[i*SLOT_BITS +: SLOT_BITS] = winner_slot[i*POINTER_BITS +: SLOT_BITS];
  end

endmodule
