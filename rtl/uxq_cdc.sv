// Crossings between the APB and core clock domains.
module uxq_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,

  // APB SIDE
  input  logic        enable_apb,
  input  logic        request,
  input  logic [2:0]  index,
  output logic        acknowledge_apb,
  output logic        core_up_apb,
  output logic [31:0] value,

  // CORE SIDE
  output logic        enable_core,
  input  logic        core_up,
  input  logic [31:0] status,
  input  logic [31:0] live,
  input  logic [31:0] appends,
  input  logic [31:0] receives,
  input  logic [31:0] hits,
  input  logic [31:0] misses,
  input  logic [31:0] researches,

  // STALL TERM
  input  logic        blocked,
  output logic        stall_apb
);

  // SYNCHRONIZERS
  logic request_core;
  logic acknowledge;

  uxq_sync u_enable_sync (
    .clk      (clk),
    .data_in  (enable_apb),
    .data_out (enable_core)
  );

  uxq_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_core)
  );

  uxq_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_apb)
  );

  uxq_sync u_core_up_sync (
    .clk      (pclk),
    .data_in  (core_up),
    .data_out (core_up_apb)
  );

  // CORE ANSWER
  // After a core reset the answer waits until the request has been seen
  // low, so a request left over from before the reset gets none.
  logic        armed;
  logic        capture;
  logic [31:0] selected;

  assign capture = armed && core_up && request_core && !acknowledge;

  always_comb begin
    case (index)
      3'd0:    selected = status;
      3'd1:    selected = live;
      3'd2:    selected = appends;
      3'd3:    selected = receives;
      3'd4:    selected = hits;
      3'd5:    selected = misses;
      3'd6:    selected = researches;
      default: selected = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end
    else begin
      if (!request_core)
        armed <= 1'b1;
      if (capture)
        acknowledge <= 1'b1;
      else if (!request_core)
        acknowledge <= 1'b0;
    end
  end

  // Held while the request is high, read in the APB domain after the acknowledge
  always_ff @(posedge clk) begin
    if (capture)
      value <= selected;
  end

  // STALL TERM
  // A blocked slice counts only with at least 1,024 entries free, so that the
  // ordinary drain of a full queue does not raise it.
  localparam logic [31:0] STALL_LIVE = 32'd15360;

  logic stall;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stall <= 1'b0;
    else
      stall <= blocked && (live <= STALL_LIVE);
  end

  uxq_sync u_stall_sync (
    .clk      (pclk),
    .data_in  (stall),
    .data_out (stall_apb)
  );

endmodule
