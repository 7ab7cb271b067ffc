module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [0:255];

  // The read port returns the old word during a write and is unknown when the macro is idle,
  // so a design that relies on a held output fails here.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
      if (mcast_tb_pkg::value_ram_fault && addr_in == mcast_tb_pkg::FAULT_ADDRESS) begin
        rd_out <= memory[addr_in] ^ 128'h1;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
