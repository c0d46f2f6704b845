// Descriptor store in eight 2048x39 macros with registered pins and read arbitration.
module uxq_desc_store
  import uxq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // APPEND WRITES
  input  logic                          write_valid,
  input  logic [1:0]                    write_slice,
  input  logic [SLOT_BITS-1:0]          write_slot,
  input  logic [DESC_BITS-1:0]          write_desc,
  output logic [DESC_MACROS-1:0]        write_busy,     // macro that the write in the append register takes

  // RESULT READS
  input  logic                          read_valid,
  input  logic [DESC_MACROS-1:0]        read_macro,
  input  logic [DESC_ADDRESS_BITS-1:0]  read_address,
  output logic [DESC_BITS-1:0]          read_data       // four cycles after read_valid
);

  localparam int GROUP_MACROS = 4;
  localparam int DESC_GROUPS = DESC_MACROS / GROUP_MACROS;

  // WRITE REQUEST
  // A write and a read pass the same register stages on their way to a macro, so the
  // result walker sees a collision through write_busy in the cycle it picks and holds
  // that read. Writes always win the macro. A descriptor lands a cycle after the slice
  // writes its key, and no pass can commit that slot and read it back that soon.
  logic [DESC_MACROS-1:0]       write_select;
  logic [DESC_ADDRESS_BITS-1:0] write_address;
  logic [DESC_BITS-1:0]         write_data;
  logic [2:0]                   write_index;

  assign write_index = {write_slice, write_slot[SLOT_BITS-1]};

  always_comb begin
    for (int m = 0; m < DESC_MACROS; m++)
      write_busy[m] = write_valid && (write_index == 3'(m));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_select <= '0;
    else
      write_select <= write_busy;
  end

  always_ff @(posedge clk) begin
    write_address <= write_slot[DESC_ADDRESS_BITS-1:0];
    write_data <= write_desc;
  end

  // READ REQUEST
  logic [DESC_MACROS-1:0]       read_select;
  logic [DESC_ADDRESS_BITS-1:0] read_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_select <= '0;
    else
      read_select <= read_valid ? read_macro : '0;
  end

  // The address loads every cycle and counts only where read_select is set
  always_ff @(posedge clk)
    read_address_q <= read_address;

  // MACRO PIN REGISTERS
  // The macros stand at both ends of the south strip, far from the request registers.
  // Every pin is driven straight from a register placed at its macro, so that the long
  // wire ends in a flop and carries only the write-or-read select in front of it.
  logic [DESC_MACROS-1:0]       access;
  logic [DESC_MACROS-1:0]       macro_enable;
  logic [DESC_MACROS-1:0]       macro_write;
  logic [DESC_ADDRESS_BITS-1:0] macro_address [DESC_MACROS];
  logic [DESC_BITS-1:0]         group_data [DESC_GROUPS];

  assign access = write_select | read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write <= '0;
    end
    else begin
      macro_enable <= access;
      macro_write <= write_select;
    end
  end

  for (genvar g = 0; g < DESC_GROUPS; g++) begin : g_group
    logic                         gated_clk;
    logic [DESC_BITS-1:0]         data_q;
    logic [DESC_ADDRESS_BITS-1:0] address_q [GROUP_MACROS];

    uxq_clock_gate u_gate (
      .clk       (clk),
      .enable    ((|access[g*GROUP_MACROS +: GROUP_MACROS]) | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= write_data;
      for (int i = 0; i < GROUP_MACROS; i++)
        address_q[i] <= write_select[g*GROUP_MACROS+i] ? write_address : read_address_q;
    end

    assign group_data[g] = data_q;

    for (genvar i = 0; i < GROUP_MACROS; i++) begin : g_macro
      assign macro_address[g*GROUP_MACROS+i] = address_q[i];
    end
  end

  // MACROS
  logic [DESC_BITS-1:0] macro_data [DESC_MACROS];

  uxq_sram_2048x39 u_desc0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (macro_enable[0]),
    .we_in   (macro_write[0]),
    .addr_in (macro_address[0]),
    .wd_in   (group_data[0]),
    .rd_out  (macro_data[0])
  );

  uxq_sram_2048x39 u_desc1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (macro_enable[1]),
    .we_in   (macro_write[1]),
    .addr_in (macro_address[1]),
    .wd_in   (group_data[0]),
    .rd_out  (macro_data[1])
  );

  uxq_sram_2048x39 u_desc2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (macro_enable[2]),
    .we_in   (macro_write[2]),
    .addr_in (macro_address[2]),
    .wd_in   (group_data[0]),
    .rd_out  (macro_data[2])
  );

  uxq_sram_2048x39 u_desc3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (macro_enable[3]),
    .we_in   (macro_write[3]),
    .addr_in (macro_address[3]),
    .wd_in   (group_data[0]),
    .rd_out  (macro_data[3])
  );

  uxq_sram_2048x39 u_desc4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (macro_enable[4]),
    .we_in   (macro_write[4]),
    .addr_in (macro_address[4]),
    .wd_in   (group_data[1]),
    .rd_out  (macro_data[4])
  );

  uxq_sram_2048x39 u_desc5 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (macro_enable[5]),
    .we_in   (macro_write[5]),
    .addr_in (macro_address[5]),
    .wd_in   (group_data[1]),
    .rd_out  (macro_data[5])
  );

  uxq_sram_2048x39 u_desc6 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (macro_enable[6]),
    .we_in   (macro_write[6]),
    .addr_in (macro_address[6]),
    .wd_in   (group_data[1]),
    .rd_out  (macro_data[6])
  );

  uxq_sram_2048x39 u_desc7 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (macro_enable[7]),
    .we_in   (macro_write[7]),
    .addr_in (macro_address[7]),
    .wd_in   (group_data[1]),
    .rd_out  (macro_data[7])
  );

  // OUTPUT CAPTURE
  // Each macro output goes straight into a register at the macro, loaded only in the
  // cycle after a read. The selection among the macros follows in the next cycle.
  logic [DESC_MACROS-1:0] fetched;
  logic [DESC_MACROS-1:0] taken;
  logic [DESC_BITS-1:0]   captured [DESC_MACROS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched <= '0;
      taken <= '0;
    end
    else begin
      fetched <= macro_enable & ~macro_write;
      taken <= fetched;
    end
  end

  for (genvar m = 0; m < DESC_MACROS; m++) begin : g_capture
    logic                 gated_clk;
    logic [DESC_BITS-1:0] data_q;

    uxq_clock_gate u_gate (
      .clk       (clk),
      .enable    (fetched[m] | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk)
      data_q <= macro_data[m];

    assign captured[m] = data_q;
  end

  // READ DATA
  always_comb begin
    read_data = '0;
    for (int m = 0; m < DESC_MACROS; m++) begin
      if (taken[m])
        read_data = read_data | captured[m];
    end
  end

endmodule
