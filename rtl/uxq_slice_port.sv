// SRAM port schedule, head and tail, and removal writes of a slice.
module uxq_slice_port
  import uxq_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // APPEND
  input  logic                                         append,
  input  logic [STAMP_BITS-1:0]                        append_stamp,

  // SCAN
  input  logic                                         scan_busy,
  input  logic                                         scan_read,
  input  logic [ROW_BITS-1:0]                          scan_row,
  input  logic                                         pass_begin,
  input  logic                                         row_valid_k1,
  input  logic [ROW_BITS-1:0]                          row_index_k1,
  input  logic [ROW_BITS-1:0]                          row_k1,
  input  logic                                         row_lap_k1,
  input  logic [COLUMNS*FIELD_BITS-1:0]                row_fields_k2,

  // CLAIM
  input  logic                                         claim,
  input  logic [RECEIVES_PER_PASS-1:0]                 claim_hit,
  input  logic [RECEIVES_PER_PASS*POINTER_BITS-1:0]    winner_slot,
  input  logic [RECEIVES_PER_PASS*WORD_BITS-1:0]       winner_word,

  // SRAM
  output logic [COLUMNS-1:0]                           key_enable,
  output logic [GROUPS-1:0]                            stamp_enable,
  output logic                                         write_enable,
  output logic [ROW_BITS-1:0]                          address,
  output logic [WORD_BITS-1:0]                         stamp_write_data,
  output logic                                         key_capture,
  output logic                                         stamp_capture,

  // STATUS
  output logic [POINTER_BITS-$clog2(GROUP_COLUMNS)-1:0] head_group,
  output logic                                         port_free
);

  localparam int P = RECEIVES_PER_PASS;
  localparam int GROUP_BITS = POINTER_BITS - $clog2(GROUP_COLUMNS);   // group pointer with lap bit
  localparam int RECORDS = P + 1;
  localparam int COUNT_BITS = $clog2(RECORDS + GROUPS + 1);
  localparam int CANDIDATES = RECORDS + GROUPS + 1;
  localparam int LIMIT_ROW_BITS = GROUP_BITS - 2;
  localparam logic [LIMIT_ROW_BITS-1:0] WRAP_ROW = LIMIT_ROW_BITS'(ROWS);

  function automatic logic [WORD_BITS-1:0] valid_bits(input logic [GROUP_COLUMNS-1:0] fields);
    logic [WORD_BITS-1:0] bits;
    bits = '0;
    for (int f = 0; f < GROUP_COLUMNS; f++)
      bits[f*FIELD_BITS + STAMP_BITS] = fields[f];
    return bits;
  endfunction

  function automatic logic [GROUP_COLUMNS-1:0] field_valid(input logic [WORD_BITS-1:0] word);
    logic [GROUP_COLUMNS-1:0] fields;
    for (int f = 0; f < GROUP_COLUMNS; f++)
      fields[f] = word[f*FIELD_BITS + STAMP_BITS];
    return fields;
  endfunction

  // HEAD, TAIL AND COPIES
  logic                            settled;            // the head group holds an entry
  logic [POINTER_BITS-1:0]         tail;
  logic [WORD_BITS-1:0]            tail_word;
  logic [WORD_BITS-1:0]            append_word;
  logic [GROUP_COLUMNS-1:0]        tail_clear;
  logic [GROUP_BITS-1:0]           start_group;
  logic [WORD_BITS-1:0]            start_word;
  logic                            start_is_tail;
  logic [GROUP_BITS-1:0]           run_limit;          // groups from the head row to the start group

  // CLAIM DECODE
  logic [P-1:0]                    claimed;
  logic [GROUP_BITS-1:0]           winner_group [P];
  logic [P*GROUP_COLUMNS-1:0]      winner_column;      // one-hot field of each winner
  logic [P*P-1:0]                  same_word;          // winners i and j share a stamp word, bit P*i+j
  logic [P-1:0]                    from_copy;
  logic [P-1:0]                    first_in_word;
  logic [P*GROUP_COLUMNS-1:0]      word_clear;
  logic [P*WORD_BITS-1:0]          cleared_word;
  logic [GROUP_COLUMNS-1:0]        start_clear;

  // CLAIM CYCLE WRITE
  logic [P-1:0]                    claim_first;
  logic                            write_claim;
  logic [ROW_BITS-1:0]             claim_row;
  logic [1:0]                      claim_bank;
  logic                            claim_copy;
  logic [WORD_BITS-1:0]            claim_data;
  logic [WORD_BITS-1:0]            copy_data;

  // REMOVAL WRITE QUEUE
  logic                            data_clk;
  logic [P-1:0]                    pending;
  logic [P-1:0]                    grant;
  logic [P-1:0]                    pending_left;
  logic [P-1:0]                    pending_next;
  logic [P-1:0]                    reused;
  logic                            write_queue;
  logic [ROW_BITS-1:0]             write_row [P];
  logic [1:0]                      write_bank [P];
  logic [P-1:0]                    write_copy;
  logic [WORD_BITS-1:0]            write_data [P];
  logic [ROW_BITS-1:0]             selected_row;
  logic [1:0]                      selected_bank;
  logic                            selected_copy;
  logic [WORD_BITS-1:0]            selected_data;
  logic [WORD_BITS-1:0]            removal_data;

  // HEAD RECORD
  logic [GROUPS-1:0]               normal_run;
  logic [GROUPS-1:0]               wrap_run_next;
  logic [GROUPS-1:0]               run_k2;
  logic [GROUPS-1:0]               wrap_run_k2;
  logic                            first_k2;
  logic [ROW_BITS-1:0]             row_k2;
  logic                            lap_k2;
  logic [GROUPS-1:0]               occupied;
  logic [COLUMNS-1:0]              entry_valid;
  logic [GROUPS-1:0]               flags_k3;
  logic [COLUMNS-1:0]              entry_valid_k3;
  logic [ROW_BITS-1:0]             row_k3;
  logic                            lap_k3;
  logic [COUNT_BITS-1:0]           record_position [GROUPS+1];
  logic [COUNT_BITS-1:0]           record_count;
  logic [GROUP_BITS-1:0]           record_group [RECORDS];
  logic [GROUP_COLUMNS-1:0]        record_valid [RECORDS];
  logic [GROUPS-1:0]               wrap_run;
  logic [COLUMNS-1:0]              wrap_valid;
  logic [GROUP_BITS-1:0]           wrap_group [GROUPS];
  logic [GROUP_COLUMNS-1:0]        record_clear [RECORDS];
  logic [GROUP_COLUMNS-1:0]        wrap_clear [GROUPS];
  logic [RECORDS-1:0]              survive;
  logic [GROUPS-1:0]               wrap_survive;
  logic                            head_update;
  logic [CANDIDATES-1:0]           candidate;
  logic [CANDIDATES-1:0]           first_candidate;
  logic [GROUP_BITS-1:0]           pass_group;

  // IDLE HEAD READS
  logic                            idle_read;
  logic                            idle_k1;
  logic                            idle_k2;
  logic [GROUP_BITS-1:0]           idle_limit;
  logic [GROUPS-1:0]               idle_stop;
  logic [GROUP_BITS-1:0]           idle_group;
  logic                            idle_settle;

  // APPEND WORD
  // The field is picked by compare, not by a computed part-select base, so that every
  // reading of the RTL builds the same multiplexer.
  always_comb begin
    append_word = tail_word;
    for (int f = 0; f < GROUP_COLUMNS; f++) begin
      if (tail[1:0] == 2'(f))
        append_word[f*FIELD_BITS +: FIELD_BITS] = {1'b1, append_stamp};
    end
  end

  // WINNER PAIRS
  // Which winners share a stamp word, and which lie in the group that held the tail at
  // pass start, is registered from the running registers, so that the first removal write
  // can leave in the claim cycle. A claim comes at least one cycle after the last running
  // update. The start group is matched with the lap bit, because in a full slice it is the
  // same physical group as the head group.
  always_comb begin
    for (int i = 0; i < P; i++) begin
      winner_group[i] = winner_slot[i*POINTER_BITS + 2 +: GROUP_BITS];
      for (int f = 0; f < GROUP_COLUMNS; f++)
        winner_column[i*GROUP_COLUMNS + f] = winner_slot[i*POINTER_BITS +: 2] == 2'(f);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < P; i++) begin
      from_copy[i] <= winner_group[i] == start_group;
      for (int j = 0; j < P; j++)
        same_word[i*P + j] <= winner_group[i][GROUP_BITS-2:0] == winner_group[j][GROUP_BITS-2:0];
    end
  end

  // CLAIM DECODE
  // A word is written once for all the winners it holds. Winners in the group that held
  // the tail at pass start are written from its copy.
  always_comb begin
    for (int i = 0; i < P; i++)
      claimed[i] = claim && claim_hit[i];

    start_clear = '0;
    for (int i = 0; i < P; i++) begin
      first_in_word[i] = claimed[i];
      word_clear[i*GROUP_COLUMNS +: GROUP_COLUMNS] = '0;
      for (int j = 0; j < P; j++) begin
        if (claimed[j] && same_word[i*P + j]) begin
          word_clear[i*GROUP_COLUMNS +: GROUP_COLUMNS] = word_clear[i*GROUP_COLUMNS +: GROUP_COLUMNS]
                                                        | winner_column[j*GROUP_COLUMNS +: GROUP_COLUMNS];
          if (j < i)
            first_in_word[i] = 1'b0;
        end
      end
      if (claimed[i] && from_copy[i])
        start_clear = start_clear | winner_column[i*GROUP_COLUMNS +: GROUP_COLUMNS];
      cleared_word[i*WORD_BITS +: WORD_BITS] = winner_word[i*WORD_BITS +: WORD_BITS]
                                               & ~valid_bits(word_clear[i*GROUP_COLUMNS +: GROUP_COLUMNS]);
    end
  end

  assign tail_clear = start_is_tail ? start_clear : '0;

  // TAIL GROUP REGISTER
  // A new tail group is entirely free, so its word starts from zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      tail_word <= '0;
    end
    else if (append) begin
      tail <= tail + 1'b1;
      if (tail[1:0] == 2'd3)
        tail_word <= '0;
      else
        tail_word <= append_word & ~valid_bits(tail_clear);
    end
    else begin
      tail_word <= tail_word & ~valid_bits(tail_clear);
    end
  end

  // PASS START COPY
  // The copy follows the tail group until the tail leaves it, and keeps the removals.
  always_ff @(posedge clk) begin
    if (!rst_n)
      start_is_tail <= 1'b0;
    else if (pass_begin)
      start_is_tail <= 1'b1;
    else if (append && (tail[1:0] == 2'd3))
      start_is_tail <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pass_begin) begin
      start_group <= tail[POINTER_BITS-1:2];
      start_word <= tail_word;
      run_limit <= tail[POINTER_BITS-1:2] - {head_group[GROUP_BITS-1:2], 2'b00};
    end
    else if (start_is_tail && append) begin
      start_word <= append_word & ~valid_bits(start_clear);
    end
    else begin
      start_word <= start_word & ~valid_bits(start_clear);
    end
  end

  // CLAIM CYCLE WRITE
  // The word of the lowest claimed receive goes out in the claim cycle, unless an append
  // takes the port. The other words follow from the queue, one per cycle.
  always_comb begin
    for (int i = 0; i < P; i++)
      claim_first[i] = claimed[i] && !(|(claimed & P'((1 << i) - 1)));

    claim_row = '0;
    claim_bank = '0;
    claim_copy = 1'b0;
    claim_data = '0;
    for (int i = 0; i < P; i++) begin
      claim_row = claim_row | ({ROW_BITS{claim_first[i]}} & winner_slot[i*POINTER_BITS + COLUMN_BITS +: ROW_BITS]);
      claim_bank = claim_bank | ({2{claim_first[i]}} & winner_slot[i*POINTER_BITS + 2 +: 2]);
      claim_copy = claim_copy | (claim_first[i] & from_copy[i]);
      claim_data = claim_data | ({WORD_BITS{claim_first[i]}} & cleared_word[i*WORD_BITS +: WORD_BITS]);
    end
  end

  assign copy_data = start_word & ~valid_bits(start_clear);
  assign write_claim = (|claimed) && !append;

  // REMOVAL WRITE QUEUE
  uxq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (claim),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < P; i++) begin
      write_row[i] <= winner_slot[i*POINTER_BITS + COLUMN_BITS +: ROW_BITS];
      write_bank[i] <= winner_slot[i*POINTER_BITS + 2 +: 2];
      write_copy[i] <= from_copy[i];
      write_data[i] <= cleared_word[i*WORD_BITS +: WORD_BITS];
    end
  end

  // The head passes a group at the claim, before its removal write. When an append
  // starts that group again, the write is dropped so that it cannot overwrite the append.
  always_comb begin
    for (int i = 0; i < P; i++) begin
      reused[i] = append && (tail[1:0] == 2'd0)
                  && (write_row[i] == tail[COLUMN_BITS +: ROW_BITS])
                  && (write_bank[i] == tail[COLUMN_BITS-1:2]);
    end
  end

  assign write_queue = (|pending) && !append;
  assign pending_left = pending & ~(write_queue ? grant : '0) & ~reused;
  assign pending_next = claim ? (first_in_word & ~(write_claim ? claim_first : '0)) : pending_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      grant <= '0;
    end
    else begin
      pending <= pending_next;
      grant <= pending_next & (~pending_next + 1'b1);
    end
  end

  always_comb begin
    selected_row = '0;
    selected_bank = '0;
    selected_copy = 1'b0;
    selected_data = '0;
    for (int i = 0; i < P; i++) begin
      selected_row = selected_row | ({ROW_BITS{grant[i]}} & write_row[i]);
      selected_bank = selected_bank | ({2{grant[i]}} & write_bank[i]);
      selected_copy = selected_copy | (grant[i] & write_copy[i]);
      selected_data = selected_data | ({WORD_BITS{grant[i]}} & write_data[i]);
    end
  end

  // The copy is read at the write, so appends made since the claim are kept.
  assign removal_data = selected_copy ? start_word : selected_data;

  // GROUP RUN MASK
  // Groups before the start group may let the head pass. The head row's groups below the
  // head group come last in the ring.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic wrapped;
      logic below;
      wrapped = (row_index_k1 == '0) && (2'(g) < head_group[1:0]);
      below = 2'(g) < run_limit[1:0];
      normal_run[g] = !wrapped
                      && ((LIMIT_ROW_BITS'(row_index_k1) < run_limit[GROUP_BITS-1:2])
                          || ((LIMIT_ROW_BITS'(row_index_k1) == run_limit[GROUP_BITS-1:2]) && below));
      wrap_run_next[g] = wrapped && (run_limit[GROUP_BITS-1:2] == WRAP_ROW) && below;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_k2 <= '0;
      first_k2 <= 1'b0;
      flags_k3 <= '0;
    end
    else begin
      run_k2 <= row_valid_k1 ? normal_run : '0;
      first_k2 <= row_valid_k1 && (row_index_k1 == '0);
      flags_k3 <= run_k2 & occupied;
    end
  end

  always_ff @(posedge clk) begin
    wrap_run_k2 <= wrap_run_next;
    row_k2 <= row_k1;
    lap_k2 <= row_lap_k1;
    entry_valid_k3 <= entry_valid;
    row_k3 <= row_k2;
    lap_k3 <= lap_k2;
    if (first_k2) begin
      wrap_run <= wrap_run_k2;
      wrap_valid <= entry_valid;
    end
  end

  // OCCUPIED GROUPS
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      entry_valid[g*GROUP_COLUMNS +: GROUP_COLUMNS] = field_valid(row_fields_k2[g*WORD_BITS +: WORD_BITS]);
      occupied[g] = |entry_valid[g*GROUP_COLUMNS +: GROUP_COLUMNS];
    end
  end

  // HEAD RECORD
  // The first P + 1 occupied groups of the run are kept in scan order. P removals can
  // empty at most P of them, so the new head is among them or past them all.
  always_comb begin
    for (int g = 0; g <= GROUPS; g++)
      record_position[g] = record_count + COUNT_BITS'($countones(flags_k3 & GROUPS'((1 << g) - 1)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      record_count <= '0;
    else if (pass_begin)
      record_count <= '0;
    else if (record_position[GROUPS] > COUNT_BITS'(RECORDS))
      record_count <= COUNT_BITS'(RECORDS);
    else
      record_count <= record_position[GROUPS];
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < RECORDS; n++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (flags_k3[g] && (record_position[g] == COUNT_BITS'(n))) begin
          record_group[n] <= {lap_k3, row_k3, 2'(g)};
          record_valid[n] <= entry_valid_k3[g*GROUP_COLUMNS +: GROUP_COLUMNS];
        end
      end
    end
  end

  // HEAD AFTER THE CLAIMS
  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      wrap_group[g] = {!head_group[GROUP_BITS-1], head_group[GROUP_BITS-2:2], 2'(g)};

    for (int n = 0; n < RECORDS; n++) begin
      record_clear[n] = '0;
      for (int i = 0; i < P; i++) begin
        if (claimed[i] && (winner_group[i] == record_group[n]))
          record_clear[n] = record_clear[n] | winner_column[i*GROUP_COLUMNS +: GROUP_COLUMNS];
      end
    end

    for (int g = 0; g < GROUPS; g++) begin
      wrap_clear[g] = '0;
      for (int i = 0; i < P; i++) begin
        if (claimed[i] && (winner_group[i] == wrap_group[g]))
          wrap_clear[g] = wrap_clear[g] | winner_column[i*GROUP_COLUMNS +: GROUP_COLUMNS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      for (int n = 0; n < RECORDS; n++)
        survive[n] <= (COUNT_BITS'(n) < record_count) && (|(record_valid[n] & ~record_clear[n]));
      for (int g = 0; g < GROUPS; g++)
        wrap_survive[g] <= wrap_run[g] && (|(wrap_valid[g*GROUP_COLUMNS +: GROUP_COLUMNS] & ~wrap_clear[g]));
    end
  end

  // The first survivor in ring order: the record, then the wrapped groups, then the start group.
  always_comb begin
    candidate = {1'b1, wrap_survive, survive};
    first_candidate = candidate & (~candidate + 1'b1);
    pass_group = {GROUP_BITS{first_candidate[CANDIDATES-1]}} & start_group;
    for (int n = 0; n < RECORDS; n++)
      pass_group = pass_group | ({GROUP_BITS{first_candidate[n]}} & record_group[n]);
    for (int g = 0; g < GROUPS; g++)
      pass_group = pass_group | ({GROUP_BITS{first_candidate[RECORDS + g]}} & wrap_group[g]);
  end

  // IDLE HEAD READS
  // An idle slice reads its head row and moves the head past empty groups, never past
  // the tail group of the read. The reads stop while the head group holds an entry.
  assign idle_read = !append && !scan_busy && !claim && !head_update && !idle_k1 && !idle_k2 && !settled
                     && (pending == '0) && (head_group != tail[POINTER_BITS-1:2]);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      idle_stop[g] = (2'(g) >= head_group[1:0])
                     && (occupied[g] || ({head_group[GROUP_BITS-1:2], 2'(g)} == idle_limit));
    end
    idle_group = {head_group[GROUP_BITS-1:2] + 1'b1, 2'b00};
    idle_settle = 1'b0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (idle_stop[g]) begin
        idle_group = {head_group[GROUP_BITS-1:2], 2'(g)};
        idle_settle = occupied[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (idle_read)
      idle_limit <= tail[POINTER_BITS-1:2];
  end

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_update <= 1'b0;
      idle_k1 <= 1'b0;
      idle_k2 <= 1'b0;
      head_group <= '0;
      settled <= 1'b0;
    end
    else begin
      head_update <= claim;
      idle_k1 <= idle_read;
      idle_k2 <= idle_k1;
      if (head_update) begin
        head_group <= pass_group;
        settled <= 1'b0;
      end
      else if (idle_k2) begin
        head_group <= idle_group;
        settled <= idle_settle;
      end
    end
  end

  // The scan may read when no removal write is due and the head is settled.
  assign port_free = !claim && !head_update && !idle_k1 && !idle_k2 && (pending == '0);

  // PORT SCHEDULE
  // Appends come first. The address falls back to the scan row, which is the head row
  // outside a scan, so neither a scan read nor an idle read selects it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_capture <= 1'b0;
      stamp_capture <= 1'b0;
    end
    else begin
      key_capture <= scan_read;
      stamp_capture <= scan_read || idle_read;
    end
  end

  always_comb begin
    key_enable = '0;
    stamp_enable = '0;
    write_enable = 1'b0;
    address = scan_row;
    stamp_write_data = append_word;
    if (append) begin
      for (int c = 0; c < COLUMNS; c++)
        key_enable[c] = tail[COLUMN_BITS-1:0] == COLUMN_BITS'(c);
      for (int g = 0; g < GROUPS; g++)
        stamp_enable[g] = tail[COLUMN_BITS-1:2] == 2'(g);
      write_enable = 1'b1;
      address = tail[COLUMN_BITS +: ROW_BITS];
    end
    else if (write_claim) begin
      for (int g = 0; g < GROUPS; g++)
        stamp_enable[g] = claim_bank == 2'(g);
      write_enable = 1'b1;
      address = claim_row;
      stamp_write_data = claim_copy ? copy_data : claim_data;
    end
    else if (write_queue) begin
      for (int g = 0; g < GROUPS; g++)
        stamp_enable[g] = selected_bank == 2'(g);
      write_enable = 1'b1;
      address = selected_row;
      stamp_write_data = removal_data;
    end
    else if (scan_read) begin
      key_enable = '1;
      stamp_enable = '1;
    end
    else if (idle_read) begin
      stamp_enable = '1;
    end
  end

endmodule
