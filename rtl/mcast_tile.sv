// Port tile: two core ports, each with a packet FIFO, a byte aligner and a credit link.
module mcast_tile
  import mcast_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // PACKET BUS FROM THE TREE
  input  logic                                 pkt_valid,
  input  logic                                 pkt_last,
  input  logic [CORES_PER_TILE-1:0]            pkt_mask,
  input  logic [BITMAP_W-1:0]                  pkt_bitmap,
  input  logic [COUNT_W-1:0]                   pkt_count,
  input  logic [VALUES_W-1:0]                  pkt_values,
  input  logic [TAG_W-1:0]                     pkt_tag,
  output logic [CORES_PER_TILE-1:0]            pkt_free,
  output logic [CORES_PER_TILE-1:0]            credit_err,

  // CORE LINKS
  output logic [CORES_PER_TILE-1:0]            link_valid,
  output logic [CORES_PER_TILE*FLIT_W-1:0]     link_data,
  output logic [CORES_PER_TILE*LINK_BYTES_W-1:0] link_bytes,
  output logic [CORES_PER_TILE-1:0]            link_last,
  output logic [CORES_PER_TILE*TAG_W-1:0]      link_tag,
  input  logic [CORES_PER_TILE-1:0]            link_credit,
  output logic [CORES_PER_TILE-1:0]            link_ready,

  // SCAN
  input  logic                                 scan_en,
  input  logic [TILE_CHAINS-1:0]               scan_in,
  output logic [TILE_CHAINS-1:0]               scan_out
);

  localparam int READY_W = $clog2(LINK_READY_DELAY);

  logic [CORES_PER_TILE-1:0] in_valid;
  logic                      in_last;
  logic [COUNT_W-1:0]        in_count;
  logic [FLIT_W-1:0]         in_bytes;
  logic [TAG_W-1:0]          in_tag;
  logic [READY_W-1:0]        ready_count;
  logic                      ready;

  // INPUT REGISTER
  mcast_tile_input u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pkt_valid  (pkt_valid),
    .pkt_last   (pkt_last),
    .pkt_mask   (pkt_mask),
    .pkt_bitmap (pkt_bitmap),
    .pkt_count  (pkt_count),
    .pkt_values (pkt_values),
    .pkt_tag    (pkt_tag),
    .in_valid   (in_valid),
    .in_last    (in_last),
    .in_count   (in_count),
    .in_bytes   (in_bytes),
    .in_tag     (in_tag)
  );

  // LINK READY
  // One timer serves both ports, because two counters from the same reset would always agree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      ready_count <= ready_count + 1'b1;
      ready <= ready_count == READY_W'(LINK_READY_DELAY - 1);
    end
  end

  assign link_ready = {CORES_PER_TILE{ready}};

  // CORE PORTS
  for (genvar core = 0; core < CORES_PER_TILE; core++) begin : g_port
    mcast_tile_port u_port (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (in_valid[core]),
      .in_last     (in_last),
      .in_count    (in_count),
      .in_bytes    (in_bytes),
      .in_tag      (in_tag),
      .pkt_free    (pkt_free[core]),
      .credit_err  (credit_err[core]),
      .link_valid  (link_valid[core]),
      .link_data   (link_data[FLIT_W*core +: FLIT_W]),
      .link_bytes  (link_bytes[LINK_BYTES_W*core +: LINK_BYTES_W]),
      .link_last   (link_last[core]),
      .link_tag    (link_tag[TAG_W*core +: TAG_W]),
      .link_credit (link_credit[core]),
      .link_ready  (ready)
    );
  end

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
