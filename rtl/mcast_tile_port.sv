// One core port of the tile: packet FIFO, byte aligner and link sender.
module mcast_tile_port
  import mcast_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // FROM THE INPUT REGISTER
  input  logic                    in_valid,
  input  logic                    in_last,
  input  logic [COUNT_W-1:0]      in_count,
  input  logic [FLIT_W-1:0]       in_bytes,
  input  logic [TAG_W-1:0]        in_tag,
  output logic                    pkt_free,
  output logic                    credit_err,

  // CORE LINK
  output logic                    link_valid,
  output logic [FLIT_W-1:0]       link_data,
  output logic [LINK_BYTES_W-1:0] link_bytes,
  output logic                    link_last,
  output logic [TAG_W-1:0]        link_tag,
  input  logic                    link_credit,
  input  logic                    link_ready
);

  logic               head_valid;
  logic               head_last;
  logic [COUNT_W-1:0] head_count;
  logic [FLIT_W-1:0]  head_bytes;
  logic [TAG_W-1:0]   head_tag;
  logic               take;
  logic               credit_ok;
  logic               send;

  // PACKET FIFO
  mcast_tile_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_last    (in_last),
    .in_count   (in_count),
    .in_bytes   (in_bytes),
    .in_tag     (in_tag),
    .pop        (take),
    .head_valid (head_valid),
    .head_last  (head_last),
    .head_count (head_count),
    .head_bytes (head_bytes),
    .head_tag   (head_tag)
  );

  // BYTE ALIGNER
  mcast_tile_aligner u_aligner (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_last  (head_last),
    .head_count (head_count),
    .head_bytes (head_bytes),
    .head_tag   (head_tag),
    .take       (take),
    .credit_ok  (credit_ok),
    .send       (send),
    .link_valid (link_valid),
    .link_data  (link_data),
    .link_bytes (link_bytes),
    .link_last  (link_last),
    .link_tag   (link_tag)
  );

  // LINK SENDER
  mcast_tile_link u_link (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_credit (link_credit),
    .link_ready  (link_ready),
    .send        (send),
    .credit_ok   (credit_ok),
    .credit_err  (credit_err)
  );

  // FREE PULSE TO THE ROOT
  // No further register may go on this path, because the root's credit loop is sized for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_free <= 1'b0;
    end else begin
      pkt_free <= take;
    end
  end

endmodule
