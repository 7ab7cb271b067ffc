// Reset synchronizer: asynchronous assertion, release after two stages and a stretch.
module mcast_reset_sync #(
  parameter int STRETCH = 4                 // extra cycles so every AXI flop sees two edges in reset
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic [STRETCH+1:0] stages;

  // Kept out of scan: a shifted zero here would reset the test control register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[STRETCH:0], 1'b1};
    end
  end

  assign rst_sync_n = stages[STRETCH+1];

endmodule
