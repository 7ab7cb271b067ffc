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

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
