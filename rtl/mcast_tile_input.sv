// Tile input register, loaded from the last tree level.
module mcast_tile_input
  import mcast_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // PACKET BUS FROM THE TREE
  input  logic                      pkt_valid,
  input  logic                      pkt_last,
  input  logic [CORES_PER_TILE-1:0] pkt_mask,
  input  logic [BITMAP_W-1:0]       pkt_bitmap,
  input  logic [COUNT_W-1:0]        pkt_count,
  input  logic [VALUES_W-1:0]       pkt_values,
  input  logic [TAG_W-1:0]          pkt_tag,

  // REGISTERED PACKET
  output logic [CORES_PER_TILE-1:0] in_valid,     // one bit per core port
  output logic                      in_last,
  output logic [COUNT_W-1:0]        in_count,
  output logic [FLIT_W-1:0]         in_bytes,     // bitmap in bytes 0 and 1, then the values
  output logic [TAG_W-1:0]          in_tag
);

  logic data_clk;

  // VALID PER CORE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= pkt_mask & {CORES_PER_TILE{pkt_valid}};
    end
  end

  // PACKET FIELDS
  mcast_clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((pkt_valid & (|pkt_mask)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    in_last <= pkt_last;
    in_count <= pkt_count;
    in_bytes <= {pkt_values, pkt_bitmap};
    in_tag <= pkt_tag;
  end

endmodule
