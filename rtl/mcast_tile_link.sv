// Credit side of one core link: link_ready, the flit credit counter and its overflow pulse.
module mcast_tile_link
  import mcast_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic link_credit,
  input  logic send,
  output logic credit_ok,
  output logic link_ready,
  output logic credit_err
);

  localparam int CREDIT_W = $clog2(LINK_CREDIT_MAX + 1);
  localparam int READY_W = $clog2(LINK_READY_DELAY);

  logic [READY_W-1:0]  ready_count;
  logic                credit_in;         // pulse seen while link_ready was high
  logic [CREDIT_W-1:0] credits;
  logic                at_max;
  logic                credit_add;
  logic [CREDIT_W-1:0] credits_added;

  // LINK READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= '0;
      link_ready <= 1'b0;
    end else if (!link_ready) begin
      ready_count <= ready_count + 1'b1;
      link_ready <= ready_count == READY_W'(LINK_READY_DELAY - 1);
    end
  end

  // CREDIT INPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= link_credit & link_ready;
    end
  end

  // CREDIT COUNTER
  // credit_ok is kept as its own register, chosen between two precomputed levels by send,
  // to keep the counter out of the aligner's decision path.
  assign at_max = credits == CREDIT_W'(LINK_CREDIT_MAX);
  assign credit_add = credit_in & ~at_max;
  assign credits_added = credits + CREDIT_W'(credit_add);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      credit_ok <= 1'b0;
      credit_err <= 1'b0;
    end else begin
      credits <= credits_added - CREDIT_W'(send);
      credit_ok <= send ? (credits_added > CREDIT_W'(1)) : (credits_added != '0);
      credit_err <= credit_in & at_max;
    end
  end

endmodule
