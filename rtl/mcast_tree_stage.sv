// One register of the packet tree, keeping only the mask bits of the tiles below it.
module mcast_tree_stage
  import mcast_pkg::*;
#(
  parameter int MASK_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic                 in_last,
  input  logic [MASK_BITS-1:0] in_mask,
  input  logic [BITMAP_W-1:0]  in_bitmap,
  input  logic [COUNT_W-1:0]   in_count,
  input  logic [VALUES_W-1:0]  in_values,
  input  logic [TAG_W-1:0]     in_tag,

  output logic                 out_valid,
  output logic                 out_last,
  output logic [MASK_BITS-1:0] out_mask,
  output logic [BITMAP_W-1:0]  out_bitmap,
  output logic [COUNT_W-1:0]   out_count,
  output logic [VALUES_W-1:0]  out_values,
  output logic [TAG_W-1:0]     out_tag
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_last <= in_last;
    out_mask <= in_mask;
    out_bitmap <= in_bitmap;
    out_count <= in_count;
    out_values <= in_values;
    out_tag <= in_tag;
  end

endmodule
