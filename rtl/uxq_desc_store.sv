// Descriptor store in eight 2048x39 macros with a write register and read arbitration.
module uxq_desc_store
  import uxq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // APPEND WRITES
  input  logic                          write_valid,
  input  logic [1:0]                    write_slice,
  input  logic [SLOT_BITS-1:0]          write_slot,
  input  logic [DESC_BITS-1:0]          write_desc,
  output logic [DESC_MACROS-1:0]        write_busy,     // macro that the next write takes

  // RESULT READS
  input  logic                          read_valid,
  input  logic [DESC_MACROS-1:0]        read_macro,
  input  logic [DESC_ADDRESS_BITS-1:0]  read_address,
  output logic [DESC_BITS-1:0]          read_data
);

  // WRITE REGISTER
  // An append is written in the cycle in which the slice writes its key,
  // so no search can find a slot before its descriptor is stored. Writes
  // always win the macro, and the result walker holds a read that
  // collides with one.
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

  // READ REGISTER
  logic [DESC_MACROS-1:0]       read_select;
  logic [DESC_MACROS-1:0]       read_issued;
  logic [DESC_ADDRESS_BITS-1:0] read_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
      read_issued <= '0;
    end
    else begin
      read_select <= read_valid ? read_macro : '0;
      read_issued <= read_select;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid)
      read_address_q <= read_address;
  end

  // MACROS
  logic [DESC_BITS-1:0] macro_data [DESC_MACROS];

  uxq_sram_2048x39 u_desc0 (
    .clk     (clk),
    .ce_in   (write_select[0] | read_select[0]),
    .we_in   (write_select[0]),
    .addr_in (write_select[0] ? write_address : read_address_q),
    .wd_in   (write_data),
    .rd_out  (macro_data[0])
  );

  uxq_sram_2048x39 u_desc1 (
    .clk     (clk),
    .ce_in   (write_select[1] | read_select[1]),
    .we_in   (write_select[1]),
    .addr_in (write_select[1] ? write_address : read_address_q),
    .wd_in   (write_data),
    .rd_out  (macro_data[1])
  );

  uxq_sram_2048x39 u_desc2 (
    .clk     (clk),
    .ce_in   (write_select[2] | read_select[2]),
    .we_in   (write_select[2]),
    .addr_in (write_select[2] ? write_address : read_address_q),
    .wd_in   (write_data),
    .rd_out  (macro_data[2])
  );

  uxq_sram_2048x39 u_desc3 (
    .clk     (clk),
    .ce_in   (write_select[3] | read_select[3]),
    .we_in   (write_select[3]),
    .addr_in (write_select[3] ? write_address : read_address_q),
    .wd_in   (write_data),
    .rd_out  (macro_data[3])
  );

  uxq_sram_2048x39 u_desc4 (
    .clk     (clk),
    .ce_in   (write_select[4] | read_select[4]),
    .we_in   (write_select[4]),
    .addr_in (write_select[4] ? write_address : read_address_q),
    .wd_in   (write_data),
    .rd_out  (macro_data[4])
  );

  uxq_sram_2048x39 u_desc5 (
    .clk     (clk),
    .ce_in   (write_select[5] | read_select[5]),
    .we_in   (write_select[5]),
    .addr_in (write_select[5] ? write_address : read_address_q),
    .wd_in   (write_data),
    .rd_out  (macro_data[5])
  );

  uxq_sram_2048x39 u_desc6 (
    .clk     (clk),
    .ce_in   (write_select[6] | read_select[6]),
    .we_in   (write_select[6]),
    .addr_in (write_select[6] ? write_address : read_address_q),
    .wd_in   (write_data),
    .rd_out  (macro_data[6])
  );

  uxq_sram_2048x39 u_desc7 (
    .clk     (clk),
    .ce_in   (write_select[7] | read_select[7]),
    .we_in   (write_select[7]),
    .addr_in (write_select[7] ? write_address : read_address_q),
    .wd_in   (write_data),
    .rd_out  (macro_data[7])
  );

  // READ DATA
  // An unread macro drives an unknown value, so only the one read in the
  // previous cycle is selected.
  always_comb begin
    read_data = '0;
    for (int m = 0; m < DESC_MACROS; m++) begin
      if (read_issued[m])
        read_data = read_data | macro_data[m];
    end
  end

endmodule
