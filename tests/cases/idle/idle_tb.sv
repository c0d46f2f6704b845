// Fills the final netlist of the block with appends and dumps its activity over an idle window.
`timescale 1ns/10fs
module idle_tb;

  localparam real CLK_HALF = 0.43475;          // ns, the signed-off period of 869.5 ps
  localparam real APB_HALF = 5.0;              // ns, 100 MHz
  localparam int RESET_CYCLES = 64;
  localparam int READ_LIMIT = 64;              // apb_pclk cycles that a read may wait
  localparam int WRITE_CYCLES = 64;            // clk cycles for the last appends to reach LIVE
  localparam int SETTLE_CYCLES = 16;           // apb_pclk cycles from the last access to the window

  int appends = 4000;
  int window = 2000;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         arr_valid = 1'b0;
  logic         arr_ready;
  logic [63:0]  arr_key = '0;
  logic [38:0]  arr_desc = '0;
  logic         rcv_valid = 1'b0;
  logic         rcv_ready;
  logic [63:0]  rcv_key = '0;
  logic [63:0]  rcv_mask = '0;
  logic [15:0]  rcv_id = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [15:0]  res_id;
  logic         res_hit;
  logic [38:0]  res_desc;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  uxq dut (.*);

  // CLOCKS
  always #(CLK_HALF) clk = ~clk;
  always #(APB_HALF) apb_pclk = ~apb_pclk;

  // APB READ
  // Inputs change on the falling edge, and PREADY is looked at just after it.
  task automatic apb_read(input logic [11:0] address);
    int waited;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      #1;
      if (apb_pready !== 1'b0 || waited == READ_LIMIT)
        break;
      @(negedge apb_pclk);
      waited++;
    end
    if (apb_pready === 1'b1)
      $display("read %h prdata %h pslverr %b", address, apb_prdata, apb_pslverr);
    else
      $display("read %h pready %b after %0d cycles", address, apb_pready, waited);
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
  endtask

  // SEQUENCE
  initial begin
    int accepted;
    int cycles;
    logic ready;

    void'($value$plusargs("appends=%d", appends));
    void'($value$plusargs("window=%d", window));

    // RESET
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;

    // APPENDS
    // Inputs change on the falling edge of clk. arr_ready comes from a flop, so the value seen there
    // decides the transfer at the next rising edge.
    accepted = 0;
    cycles = 0;
    arr_valid = 1'b1;
    while (accepted < appends && cycles < 4 * appends + 1000) begin
      arr_key = {accepted[15:0] * 16'h9e37, 16'h5a5a ^ accepted[15:0], ~accepted};
      arr_desc = {7'h15, accepted * 32'h0101_0001};
      ready = arr_ready;
      @(negedge clk);
      cycles++;
      if (ready === 1'b1)
        accepted++;
      else if (ready !== 1'b0)
        $display("arr_ready %b at cycle %0d", ready, cycles);
    end
    arr_valid = 1'b0;
    arr_key = '0;
    arr_desc = '0;
    $display("appends %0d accepted in %0d clk cycles", accepted, cycles);

    // REGISTERS
    repeat (WRITE_CYCLES) @(posedge clk);
    apb_read(12'h00c);
    apb_read(12'h008);

    // WINDOW
    repeat (SETTLE_CYCLES) @(posedge apb_pclk);
    @(negedge clk);
    #0.1;
    $dumpfile("idle.vcd");
    $dumpvars(0, idle_tb.dut);
    $display("window from %0.5f ns", $realtime);
    repeat (window) @(negedge clk);
    #0.1;
    $display("window to %0.5f ns, %0d clk cycles", $realtime, window);
    $display("outputs arr_ready %b rcv_ready %b res_valid %b apb_irq %b", arr_ready, rcv_ready, res_valid,
             apb_irq);
    $display("idle run done");
    $finish;
  end

endmodule
