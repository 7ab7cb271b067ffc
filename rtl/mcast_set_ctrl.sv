// Set control: state, packet count, tag and drain mask of each stored set.
module mcast_set_ctrl
  import mcast_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // FILL SIDE
  input  logic               fill_close,      // last group of a tile taken
  input  logic               stored,          // the packer took a packet
  input  logic               stored_first,    // it is the first packet of a tile
  input  logic               stored_set,
  input  logic               fill_done,       // the packer wrote the tail of a tile
  input  logic               fill_done_set,

  // DRAIN SIDE
  input  logic               drain_start,
  input  logic               drain_done,
  input  logic               drain_id,
  input  logic [MASK_W-1:0]  mask0,
  input  logic [MASK_W-1:0]  mask1,
  input  logic               bist_end,

  output logic [1:0]         set0_state,
  output logic [1:0]         set1_state,
  output logic [9:0]         set0_count,
  output logic [9:0]         set1_count,
  output logic               fill_set,
  output logic               drain_set,
  output logic [MASK_W-1:0]  drain_mask0,
  output logic [MASK_W-1:0]  drain_mask1,
  output logic [TAG_W-1:0]   set0_tag,
  output logic [TAG_W-1:0]   set1_tag
);

  localparam logic [1:0] SET_EMPTY = 2'd0;
  localparam logic [1:0] SET_FILLING = 2'd1;
  localparam logic [1:0] SET_FULL = 2'd2;
  localparam logic [1:0] SET_DRAINING = 2'd3;

  logic [1:0]        state [2];
  logic [9:0]        count [2];
  logic [MASK_W-1:0] drain_mask [2];
  logic [TAG_W-1:0]  tag [2];
  logic [TAG_W-1:0]  next_tag;
  logic              fill_start;

  // A tile owns its set from the first packer write, so the last packets of
  // a draining tile keep their state, count and tag.
  assign fill_start = stored && stored_first;

  // STATES AND COUNTS
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n || bist_end) begin
        state[s] <= SET_EMPTY;
        count[s] <= '0;
      end else begin
        if (drain_done && drain_id == 1'(s)) begin
          state[s] <= SET_EMPTY;
        end else if (drain_start && drain_id == 1'(s)) begin
          state[s] <= SET_DRAINING;
        end else if (fill_done && fill_done_set == 1'(s)) begin
          state[s] <= SET_FULL;
        end else if (fill_start && stored_set == 1'(s)) begin
          state[s] <= SET_FILLING;
        end

        if (drain_done && drain_id == 1'(s)) begin
          count[s] <= '0;
        end else if (stored && stored_set == 1'(s)) begin
          count[s] <= count[s] + 10'd1;
        end
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n || bist_end) begin
      fill_set <= 1'b0;
      drain_set <= 1'b0;
    end else begin
      if (fill_close) begin
        fill_set <= !fill_set;
      end
      if (drain_done) begin
        drain_set <= !drain_set;
      end
    end
  end

  // TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tag <= '0;
      tag[0] <= '0;
      tag[1] <= '0;
    end else if (fill_start) begin
      next_tag <= next_tag + TAG_W'(1);
      tag[stored_set] <= next_tag;
    end
  end

  // DRAIN MASKS
  // The mask register is sampled in the cycle the first value read issues;
  // a write that lands in that same cycle is kept for the next drain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_mask[0] <= '0;
      drain_mask[1] <= '0;
    end else if (drain_start) begin
      drain_mask[drain_id] <= drain_id ? mask1 : mask0;
    end
  end

  assign set0_state = state[0];
  assign set1_state = state[1];
  assign set0_count = count[0];
  assign set1_count = count[1];
  assign drain_mask0 = drain_mask[0];
  assign drain_mask1 = drain_mask[1];
  assign set0_tag = tag[0];
  assign set1_tag = tag[1];

  // Fill and drain never touch the same set in one cycle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(stored && (drain_start || drain_done) && stored_set == drain_id));
    end
  end

  // A packet passes only into a set that is FILLING, or EMPTY for a first packet.
  write_into_filling: assert property (@(posedge clk) disable iff (!rst_n)
    stored |-> (state[stored_set] == SET_FILLING) || (state[stored_set] == SET_EMPTY && stored_first));

endmodule
