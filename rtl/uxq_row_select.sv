// Oldest hit of one receive within a row, chosen by all-pairs comparison.
module uxq_row_select
  import uxq_pkg::*;
(
  input  logic                                 clk,
  input  logic [COLUMNS-1:0]                   hit,
  input  logic [COLUMNS*(COLUMNS-1)/2-1:0]     newer,
  input  logic [COLUMNS*FIELD_BITS-1:0]        row_fields,
  input  logic [ROW_BITS-1:0]                  row,
  input  logic [COLUMNS-1:0]                   column_lap,
  output logic                                 selected_hit,
  output logic [STAMP_BITS-1:0]                selected_stamp,
  output logic [POINTER_BITS-1:0]              selected_slot
);

  logic [COLUMNS-1:0]        winner;
  logic [STAMP_BITS-1:0]     stamp;
  logic [COLUMN_BITS-1:0]    column;
  logic                      lap;

  function automatic int pair_index(input int a, input int b);
    return a * (2 * COLUMNS - 1 - a) / 2 + b - a - 1;
  endfunction

  // ONE-HOT OLDEST
  // Column a wins when it is not newer than any other hit, and a lower column wins a tie.
  always_comb begin
    for (int a = 0; a < COLUMNS; a++) begin
      winner[a] = hit[a];
      for (int b = 0; b < COLUMNS; b++) begin
        if (b < a) begin
          if (hit[b] && !newer[pair_index(b, a)])
            winner[a] = 1'b0;
        end
        else if (b > a) begin
          if (hit[b] && newer[pair_index(a, b)])
            winner[a] = 1'b0;
        end
      end
    end
  end

  // WINNER FIELDS
  always_comb begin
    stamp = '0;
    column = '0;
    for (int a = 0; a < COLUMNS; a++) begin
      stamp = stamp | ({STAMP_BITS{winner[a]}} & row_fields[a*FIELD_BITS +: STAMP_BITS]);
      column = column | ({COLUMN_BITS{winner[a]}} & COLUMN_BITS'(a));
    end
    lap = |(winner & column_lap);
  end

  always_ff @(posedge clk) begin
    selected_hit <= |hit;
    selected_stamp <= stamp;
    selected_slot <= {lap, row, column};
  end

endmodule
