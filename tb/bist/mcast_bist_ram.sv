module mcast_bist_ram #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [WIDTH-1:0] wd_in,
  output logic [WIDTH-1:0] rd_out
);

  logic [WIDTH-1:0] memory [0:255];
  bit               faulty;
  bit               stuck;

  // +sram_fault=NAME sticks bit 0 of word 0x5A in the macro whose path holds NAME.
  initial begin
    faulty = mcast_bist_fault::selected($sformatf("%m"));
    stuck = mcast_bist_fault::stuck_value();
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        if (faulty && addr_in == mcast_bist_fault::ADDRESS) begin
          memory[addr_in][0] <= stuck;
        end
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
