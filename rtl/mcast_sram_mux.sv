// SRAM input selection: memory BIST against the packer's writes and the reader's reads.
module mcast_sram_mux (
  // MEMORY BIST
  input  logic          bist_active,
  input  logic          bist_ram_enable,
  input  logic          bist_ram_write,
  input  logic [7:0]    bist_ram_address,
  input  logic          bist_ram_data,

  // WRITES, SHARED BY BOTH SETS
  input  logic          write_set,
  input  logic          write0_enable,
  input  logic [7:0]    write0_address,
  input  logic [127:0]  write0_data,
  input  logic          write1_enable,
  input  logic [7:0]    write1_address,
  input  logic [127:0]  write1_data,
  input  logic          bitmap_write_enable,
  input  logic [7:0]    bitmap_write_address,
  input  logic [31:0]   bitmap_write_data,

  // READS
  input  logic [1:0]    value_read_enable,
  input  logic [7:0]    value_read_address0,
  input  logic [7:0]    value_read_address1,
  input  logic [1:0]    bitmap_read_enable,
  input  logic [7:0]    bitmap_read_address,

  // MACRO PINS (set 0 value 0, value 1, bitmap, then set 1)
  output logic [5:0]    ram_enable,
  output logic [5:0]    ram_write,
  output logic [47:0]   ram_address,
  output logic [127:0]  value0_data,        // both sets' bank 0
  output logic [127:0]  value1_data,        // both sets' bank 1
  output logic [31:0]   bitmap_data
);

  logic [5:0] write_hit;
  logic [5:0] read_hit;
  logic [7:0] write_address [3];
  logic [7:0] read_address [3];

  assign write_address[0] = write0_address;
  assign write_address[1] = write1_address;
  assign write_address[2] = bitmap_write_address;
  assign read_address[0] = value_read_address0;
  assign read_address[1] = value_read_address1;
  assign read_address[2] = bitmap_read_address;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      write_hit[3*s] = write0_enable && (write_set == 1'(s));
      write_hit[3*s+1] = write1_enable && (write_set == 1'(s));
      write_hit[3*s+2] = bitmap_write_enable && (write_set == 1'(s));
      read_hit[3*s] = value_read_enable[s];
      read_hit[3*s+1] = value_read_enable[s];
      read_hit[3*s+2] = bitmap_read_enable[s];
    end
  end

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      if (bist_active) begin
        ram_enable[m] = bist_ram_enable;
        ram_write[m] = bist_ram_write;
        ram_address[8*m +: 8] = bist_ram_address;
      end else begin
        ram_enable[m] = write_hit[m] || read_hit[m];
        ram_write[m] = write_hit[m];
        ram_address[8*m +: 8] = write_hit[m] ? write_address[m % 3] : read_address[m % 3];
      end
    end
  end

  assign value0_data = bist_active ? {128{bist_ram_data}} : write0_data;
  assign value1_data = bist_active ? {128{bist_ram_data}} : write1_data;
  assign bitmap_data = bist_active ? {32{bist_ram_data}} : bitmap_write_data;

endmodule
