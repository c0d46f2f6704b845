// Row scan of a pass, with the visibility masks of each row made one cycle after its read.
module uxq_slice_scan
  import uxq_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // PASS AND CLAIM
  input  logic                                      pass_start,     // receive registers hold a new pass
  input  logic [RECEIVES_PER_PASS-1:0]              pass_valid,
  input  logic [RECEIVES_PER_PASS*STAMP_BITS-1:0]   pass_horizon,
  input  logic [1:0]                                slice_index,
  input  logic                                      claim,

  // PORT SCHEDULE
  input  logic                                      append,         // an append takes the banks this cycle
  input  logic                                      port_free,
  input  logic [POINTER_BITS-$clog2(GROUP_COLUMNS)-1:0] head_group,
  output logic                                      scan_busy,
  output logic                                      scan_read,
  output logic [ROW_BITS-1:0]                       scan_row,
  output logic                                      pass_begin,

  // ROW PIPELINE
  output logic                                      row_valid_k1,
  output logic [ROW_BITS-1:0]                       row_index_k1,
  output logic [ROW_BITS-1:0]                       row_k1,
  output logic                                      row_lap_k1,
  input  logic [COLUMNS-1:0]                        entry_valid_k2,
  output logic [RECEIVES_PER_PASS*COLUMNS-1:0]      eligible_k2,    // receive i, column c in bit 16i+c
  output logic [ROW_BITS-1:0]                       row_k3,
  output logic [COLUMNS-1:0]                        column_lap_k3,
  output logic                                      valid_k3,
  output logic                                      first_k3,
  output logic                                      done
);

  localparam int P = RECEIVES_PER_PASS;
  localparam int MASK_BITS = P * COLUMNS;
  localparam int LIMIT_ROW_BITS = POINTER_BITS - COLUMN_BITS;

  // Largest real limit, reached by a full slice whose head sits in the last group of its row
  localparam logic [POINTER_BITS-1:0] LIMIT_MAX = POINTER_BITS'(SLICE_SLOTS + COLUMNS - GROUP_COLUMNS);
  localparam logic [LIMIT_ROW_BITS-1:0] WRAP_ROW = LIMIT_ROW_BITS'(ROWS);

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    DRAIN,
    CLAIM_WAIT
  } state_t;

  state_t                        state;
  logic                          pass_pending;
  logic                          accept;
  logic [POINTER_BITS-1:0]       head;
  logic [ROW_BITS-1:0]           row_index;
  logic [ROW_BITS-1:0]           row_count;      // next row while scanning
  logic                          row_lap;
  logic                          lap;
  logic [POINTER_BITS-1:0]       limit [P];
  logic [POINTER_BITS-1:0]       row_base;
  logic [COLUMNS-1:0]            wrapped;
  logic [COLUMNS-1:0]            column_lap;
  logic [MASK_BITS-1:0]          row_mask;

  logic                          valid_k2;
  logic                          update_k4;
  logic                          first_k1;
  logic                          first_k2;
  logic                          last_k1;
  logic                          last_k2;
  logic                          last_k3;
  logic                          last_k4;
  logic [ROW_BITS-1:0]           row_k2;
  logic [COLUMNS-1:0]            column_lap_k2;
  logic [MASK_BITS-1:0]          mask_k2;

  assign head = {head_group, $clog2(GROUP_COLUMNS)'(0)};

  // PASS CONTROL
  // The first row is read in the cycle that accepts the pass, from the head register.
  assign accept = (state == IDLE) && (pass_pending || pass_start) && port_free;
  assign scan_busy = pass_start || pass_pending || (state != IDLE);
  assign scan_read = ((state == SCAN) || accept) && !append;
  assign pass_begin = scan_read && (row_index == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pass_pending <= 1'b0;
    end
    else begin
      pass_pending <= (pass_pending || pass_start) && !accept;
      case (state)
        IDLE: begin
          if (accept)
            state <= SCAN;
        end
        SCAN: begin
          if (scan_read && (row_index == ROW_BITS'(ROWS - 1)))
            state <= DRAIN;
        end
        DRAIN: begin
          if (update_k4 && last_k4)
            state <= CLAIM_WAIT;
        end
        CLAIM_WAIT: begin
          if (claim)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // ROW COUNTER
  // The row index wraps to zero after the last row, so it is zero whenever no pass is read.
  assign scan_row = (state == SCAN) ? row_count : head[POINTER_BITS-2 -: ROW_BITS];
  assign lap = (state == SCAN) ? row_lap : head[POINTER_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_index <= '0;
    else if (scan_read)
      row_index <= row_index + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (scan_read) begin
      row_count <= scan_row + 1'b1;
      row_lap <= (scan_row == ROW_BITS'(ROWS - 1)) ? !lap : lap;
    end
    else if (accept) begin
      row_count <= scan_row;
      row_lap <= lap;
    end
  end

  // SLOT BOUNDS
  // Append m of slice s takes stamp 4m + s and slot pointer m, so the appends before
  // horizon H fill the slots below H[14:2], plus one when H[1:0] is above s.
  assign row_base = {head[POINTER_BITS-1:COLUMN_BITS], COLUMN_BITS'(0)};

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int i = 0; i < P; i++) begin
        limit[i] <= pass_horizon[i*STAMP_BITS + 2 +: POINTER_BITS]
                    + POINTER_BITS'(pass_horizon[i*STAMP_BITS +: 2] > slice_index)
                    - row_base;
      end
    end
  end

  // ROW MASKS
  // The head row's columns below the head column hold the newest slots of the ring,
  // so they are judged against the limit as if they were row 256.
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      wrapped[c] = (row_index_k1 == '0) && (COLUMN_BITS'(c) < head[COLUMN_BITS-1:0]);
      column_lap[c] = wrapped[c] ? !head[POINTER_BITS-1] : row_lap_k1;
    end
  end

  always_comb begin
    for (int i = 0; i < P; i++) begin
      logic [LIMIT_ROW_BITS-1:0] limit_row;
      logic                      open;
      logic                      row_before;
      logic                      row_at;
      logic                      below;
      limit_row = limit[i][POINTER_BITS-1:COLUMN_BITS];
      open = pass_valid[i] && (limit[i] <= LIMIT_MAX);
      row_before = LIMIT_ROW_BITS'(row_index_k1) < limit_row;
      row_at = LIMIT_ROW_BITS'(row_index_k1) == limit_row;
      for (int c = 0; c < COLUMNS; c++) begin
        below = COLUMN_BITS'(c) < limit[i][COLUMN_BITS-1:0];
        if (wrapped[c])
          row_mask[i*COLUMNS + c] = open && (limit_row == WRAP_ROW) && below;
        else
          row_mask[i*COLUMNS + c] = open && (row_before || (row_at && below));
      end
    end
  end

  // ROW PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_k1 <= 1'b0;
      valid_k2 <= 1'b0;
      valid_k3 <= 1'b0;
      update_k4 <= 1'b0;
      done <= 1'b0;
    end
    else begin
      row_valid_k1 <= scan_read;
      valid_k2 <= row_valid_k1;
      valid_k3 <= valid_k2;
      update_k4 <= valid_k3;
      done <= update_k4 && last_k4;
    end
  end

  always_ff @(posedge clk) begin
    first_k1 <= row_index == '0;
    last_k1 <= row_index == ROW_BITS'(ROWS - 1);
    row_index_k1 <= row_index;
    row_k1 <= scan_row;
    row_lap_k1 <= lap;

    first_k2 <= first_k1;
    last_k2 <= last_k1;
    row_k2 <= row_k1;
    column_lap_k2 <= column_lap;
    mask_k2 <= row_mask;

    first_k3 <= first_k2;
    last_k3 <= last_k2;
    row_k3 <= row_k2;
    column_lap_k3 <= column_lap_k2;

    last_k4 <= last_k3;
  end

  // ELIGIBLE SLOTS
  assign eligible_k2 = mask_k2 & {P{entry_valid_k2}};

endmodule
