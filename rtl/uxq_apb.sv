// APB register file in the apb_pclk domain.
module uxq_apb (
  input  logic        pclk,
  input  logic        prst_n,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,         // only the enable bits are writable
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // CONTROL
  output logic        enable,

  // CORE VALUE HANDSHAKE
  output logic        request,
  output logic [2:0]  index,
  input  logic        acknowledge,
  input  logic        core_up,
  input  logic [31:0] value,

  // INTERRUPT
  input  logic        stall,
  output logic        irq
);

  localparam logic [31:0] ID_VALUE = 32'h5558_0001;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t      state;
  logic [31:0] data_q;
  logic        error_q;

  // DECODE
  logic       access;
  logic       aligned;
  logic       id_hit;
  logic       ctrl_hit;
  logic       core_hit;
  logic       irq_hit;
  logic [3:0] word;

  assign access = psel & penable;
  assign word = paddr[5:2];
  assign aligned = (paddr[11:6] == '0) && (paddr[1:0] == 2'b00);
  assign id_hit = aligned && (word == 4'd0);
  assign ctrl_hit = aligned && (word == 4'd1);
  assign core_hit = aligned && (word >= 4'd2) && (word <= 4'd8);
  assign irq_hit = aligned && (word == 4'd9);

  // The previous handshake must be closed before a new request
  logic core_read;
  logic launch;

  assign core_read = access && core_hit && !pwrite && (state == IDLE);
  assign launch = core_read && core_up && !acknowledge;

  logic irq_enable;

  // RESPONSE
  always_comb begin
    pready = 1'b0;
    pslverr = 1'b0;
    prdata = '0;
    if (!prst_n) begin
      pready = 1'b0;
    end
    else if (state == DONE) begin
      pready = 1'b1;
      pslverr = error_q;
      prdata = data_q;
    end
    else if (access && (state == IDLE)) begin
      if (id_hit) begin
        pready = 1'b1;
        prdata = ID_VALUE;
      end
      else if (ctrl_hit) begin
        pready = 1'b1;
        prdata = {31'd0, enable};
      end
      else if (core_hit && pwrite) begin
        pready = 1'b1;
      end
      else if (core_hit) begin
        pready = !core_up;
        pslverr = !core_up;
      end
      else if (irq_hit) begin
        pready = 1'b1;
        prdata = {31'd0, irq_enable};
      end
      else begin
        pready = 1'b1;
        pslverr = 1'b1;
      end
    end
  end

  // CONTROL REGISTER
  always_ff @(posedge pclk) begin
    if (!prst_n)
      enable <= 1'b1;
    else if (access && ctrl_hit && pwrite && (state == IDLE))
      enable <= pwdata[0];
  end

  // INTERRUPT
  always_ff @(posedge pclk) begin
    if (!prst_n)
      irq_enable <= 1'b0;
    else if (access && irq_hit && pwrite && (state == IDLE))
      irq_enable <= pwdata[0];
  end

  // Held low while the engine is disabled, since no eviction can end the stall then
  always_ff @(posedge pclk) begin
    if (!prst_n)
      irq <= 1'b0;
    else
      irq <= irq_enable && enable && stall;
  end

  // HANDSHAKE
  // A core reset seen while waiting ends the access with an error. The
  // core answers again only after it has seen the request fall, so an
  // acknowledge from before that reset cannot close a later access.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      state <= IDLE;
      request <= 1'b0;
      error_q <= 1'b0;
      data_q <= '0;
    end
    else begin
      case (state)
        IDLE: begin
          if (launch) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_up) begin
            request <= 1'b0;
            error_q <= 1'b1;
            data_q <= '0;
            state <= DONE;
          end
          else if (acknowledge) begin
            request <= 1'b0;
            error_q <= 1'b0;
            data_q <= value;
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (launch)
      index <= 3'(word - 4'd2);
  end

endmodule
