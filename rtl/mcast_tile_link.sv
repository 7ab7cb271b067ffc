// Credit side of one core link: the flit credit counter and its overflow pulse.
module mcast_tile_link
  import mcast_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic link_credit,
  input  logic link_ready,
  input  logic send,
  output logic credit_ok,
  output logic credit_err
);

  localparam int CREDIT_W = $clog2(LINK_CREDIT_MAX + 1);

  logic                credit_in;         // pulse seen while link_ready was high
  logic [CREDIT_W-1:0] credits;
  logic                at_max;
  logic [CREDIT_W:0]   credits_added;
  logic [CREDIT_W-1:0] credits_if_idle;
  logic [CREDIT_W-1:0] credits_if_sent;

  // CREDIT INPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= link_credit & link_ready;
    end
  end

  // CREDIT COUNTER
  // Both next values are formed before send is known, because send arrives late from the aligner.
  // A pulse that meets a full counter is lost only when no flit leaves in the same cycle.
  assign at_max = credits == CREDIT_W'(LINK_CREDIT_MAX);
  assign credits_added = {1'b0, credits} + (CREDIT_W+1)'(credit_in);
  assign credits_if_idle = at_max ? credits : credits_added[CREDIT_W-1:0];
  assign credits_if_sent = CREDIT_W'(credits_added - 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      credit_ok <= 1'b0;
      credit_err <= 1'b0;
    end else begin
      credits <= send ? credits_if_sent : credits_if_idle;
      credit_ok <= send ? (credits_added > (CREDIT_W+1)'(1)) : (credits_added != '0);
      credit_err <= credit_in & at_max & ~send;
    end
  end

endmodule
