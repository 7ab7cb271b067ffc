// Byte aligner of one core port, packing packets back to back into flits.
module mcast_tile_aligner
  import mcast_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // FIFO HEAD
  input  logic                    head_valid,
  input  logic                    head_last,
  input  logic [COUNT_W-1:0]      head_count,
  input  logic [FLIT_W-1:0]       head_bytes,
  input  logic [TAG_W-1:0]        head_tag,
  output logic                    take,

  // LINK CREDITS
  input  logic                    credit_ok,
  output logic                    send,

  // FLIT REGISTER
  output logic                    link_valid,
  output logic [FLIT_W-1:0]       link_data,
  output logic [LINK_BYTES_W-1:0] link_bytes,
  output logic                    link_last,
  output logic [TAG_W-1:0]        link_tag
);

  localparam int FILL_W = $clog2(FLIT_BYTES);
  localparam int TOTAL_W = FILL_W + 1;
  localparam int RESIDUE_W = FLIT_W - 8;

  logic [FILL_W-1:0]     fill;            // bytes waiting in the residue
  logic                  flush_pending;   // tail flit of a last packet still to send
  logic [RESIDUE_W-1:0]  residue;         // at most 17 bytes wait for the next packet

  logic [TOTAL_W-1:0]    total;
  logic                  full;
  logic                  over;
  logic                  emit;
  logic                  flush;
  logic [FLIT_W-1:0]     rotate_stage [FILL_W+1];
  logic [FLIT_W-1:0]     rotated;
  logic [FLIT_BYTES-2:0] keep;
  logic [FLIT_BYTES-1:0] fresh;
  logic [FLIT_W-1:0]     merged;
  logic [FILL_W-1:0]     fill_next;
  logic                  flush_next;
  logic                  residue_clk;
  logic                  flit_clk;

  // FLIT DECISION
  assign total = TOTAL_W'(fill) + TOTAL_W'(head_count) + TOTAL_W'(2);
  assign full = total >= TOTAL_W'(FLIT_BYTES);
  assign over = total > TOTAL_W'(FLIT_BYTES);
  assign emit = full | head_last;
  assign take = head_valid & ~flush_pending & (credit_ok | ~emit);
  assign flush = flush_pending & credit_ok;
  assign send = (take & emit) | flush;

  // BYTE ROTATION
  // The packet is rotated by the fill level within one flit, so the bytes that overrun the flit
  // land below the fill level, where they form the next residue.
  always_comb begin
    rotate_stage[0] = head_bytes;
    for (int level = 0; level < FILL_W; level++) begin
      rotate_stage[level+1] = rotate_stage[level];
      if (fill[level]) begin
        rotate_stage[level+1] = (rotate_stage[level] << (8 << level)) | (rotate_stage[level] >> (FLIT_W - (8 << level)));
      end
    end
  end

  assign rotated = rotate_stage[FILL_W];

  // MERGE WITH THE RESIDUE
  // A byte that is neither kept nor fresh is zero, which pads a tail flit.
  always_comb begin
    for (int byte_index = 0; byte_index < FLIT_BYTES - 1; byte_index++) begin
      keep[byte_index] = FILL_W'(byte_index) < fill;
    end
  end

  assign fresh = ~({1'b0, keep} | {FLIT_BYTES{flush_pending}});

  always_comb begin
    for (int byte_index = 0; byte_index < FLIT_BYTES; byte_index++) begin
      merged[8*byte_index +: 8] = rotated[8*byte_index +: 8] & {8{fresh[byte_index]}};
    end
    for (int byte_index = 0; byte_index < FLIT_BYTES - 1; byte_index++) begin
      merged[8*byte_index +: 8] = merged[8*byte_index +: 8] | (residue[8*byte_index +: 8] & {8{keep[byte_index]}});
    end
  end

  // RESIDUE STATE
  always_comb begin
    fill_next = fill;
    flush_next = flush_pending;
    if (flush) begin
      fill_next = '0;
      flush_next = 1'b0;
    end else if (take) begin
      flush_next = head_last & over;
      if (full) begin
        fill_next = FILL_W'(total - TOTAL_W'(FLIT_BYTES));
      end else if (head_last) begin
        fill_next = '0;
      end else begin
        fill_next = FILL_W'(total);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      flush_pending <= 1'b0;
    end else begin
      fill <= fill_next;
      flush_pending <= flush_next;
    end
  end

  // RESIDUE BYTES
  mcast_clock_gate u_residue_gate (
    .clk         (clk),
    .enable      (take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    residue <= full ? rotated[RESIDUE_W-1:0] : merged[RESIDUE_W-1:0];
  end

  // FLIT REGISTER
  mcast_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (send | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    link_data <= merged;
    if (flush) begin
      link_bytes <= LINK_BYTES_W'(fill);
      link_last <= 1'b1;
    end else begin
      link_bytes <= full ? LINK_BYTES_W'(FLIT_BYTES) : LINK_BYTES_W'(total);
      link_last <= head_last & ~over;
      link_tag <= head_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= send;
    end
  end

endmodule
