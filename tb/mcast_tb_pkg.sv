package mcast_tb_pkg;

  // SRAM FAULTS
  // The bench's macro models read these, so a BIST run can be made to fail on one kind of macro.
  bit value_ram_fault = 1'b0;
  bit bitmap_ram_fault = 1'b0;
  localparam logic [7:0] FAULT_ADDRESS = 8'h5A;

endpackage
