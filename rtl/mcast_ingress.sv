// Ingress port, tile length limit and the two-stage compactor.
module mcast_ingress
  import mcast_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // PORT
  input  logic                     act_valid,
  output logic                     act_ready,
  input  logic [GROUP_BYTES*8-1:0] act_data,
  input  logic                     act_last,

  // CONTROL
  input  logic                     ctrl_enable,
  input  logic                     bist_active,
  input  logic                     bist_end,
  input  logic [1:0]               set0_state,
  input  logic [1:0]               set1_state,
  input  logic                     fill_set,
  input  logic                     drain_start,      // a set issues its first value read
  input  logic                     drain_done,       // a set turns EMPTY at this edge
  input  logic                     drain_id,
  input  logic                     drain_near_end,   // drain_id has started and at most four reads were left at the cycle start
  output logic                     fill_close,
  output logic                     overflow,
  output logic [1:0]               set_claimed,      // a tile taken for the set has not issued its first value read

  // PACKETS TO THE PACKER
  output logic                     packet_valid,     // the packet passes to the write registers at this edge
  output logic                     packet_first,
  output logic                     packet_set,
  output logic                     packet_close,
  output logic [BITMAP_W-1:0]      packet_bitmap,
  output logic [COUNT_W-1:0]       packet_count,
  output logic [VALUES_W-1:0]      packet_values
);

  localparam logic [1:0] SET_EMPTY = 2'd0;

  // PORT CONTROL
  logic       accept;
  logic       store;
  logic       at_limit;
  logic       close;
  logic       fill_start;                // first group of a tile taken
  logic       tile_open;                 // a tile has groups stored in fill_set
  logic       dropping;                  // past the group limit, waiting for act_last
  logic [8:0] group_count;
  logic       hold;                      // the packer input keeps a first packet and the stages behind it wait
  logic       hold_next;
  logic [1:0] claim;
  logic [1:0] claim_next;
  logic [1:0] released;                  // EMPTY, or its last read issues in this cycle
  logic [1:0] open_next;                 // a tile's first group may be taken for the set in the next cycle
  logic       ready_base;
  logic       ready_next;

  assign accept = act_valid && act_ready;
  assign store = accept && !dropping;
  assign at_limit = (group_count == 9'(SET_PACKETS - 1));
  assign close = act_last || at_limit;

  assign fill_start = store && !tile_open;
  assign fill_close = store && close;

  // SET RELEASE
  // A first group may be taken up to three cycles before its set is
  // released, once that set's drain has started and at most four of its
  // reads are left. It then waits at the packer input if the root stops the
  // reader before the last read.
  always_comb begin
    released[0] = (set0_state == SET_EMPTY) || (drain_done && !drain_id);
    released[1] = (set1_state == SET_EMPTY) || (drain_done && drain_id);
    for (int s = 0; s < 2; s++) begin
      claim_next[s] = (claim[s] && !(drain_start && drain_id == 1'(s))) || (fill_start && fill_set == 1'(s));
      open_next[s] = !claim_next[s] && (released[s] || (drain_near_end && drain_id == 1'(s)));
    end
  end

  // Ready for the next cycle, from the group taken in this one. After a
  // close the next group goes to the other set, unless the tile overflowed
  // and its remaining groups are dropped.
  assign ready_base = ctrl_enable && !bist_active && !bist_end;

  always_comb begin
    if (!accept) begin
      ready_next = dropping || tile_open || open_next[fill_set];
    end else if (dropping) begin
      ready_next = !act_last || open_next[fill_set];
    end else begin
      ready_next = !act_last || open_next[!fill_set];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_ready <= 1'b0;
      tile_open <= 1'b0;
      dropping <= 1'b0;
      group_count <= '0;
      overflow <= 1'b0;
    end else begin
      act_ready <= ready_base && ready_next && !hold_next;
      overflow <= store && at_limit && !act_last;

      if (bist_end) begin
        tile_open <= 1'b0;
      end else if (store) begin
        tile_open <= !close;
      end

      if (store) begin
        group_count <= close ? '0 : group_count + 9'd1;
      end

      if (store && at_limit && !act_last) begin
        dropping <= 1'b1;
      end else if (accept && dropping && act_last) begin
        dropping <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_end) begin
      claim <= '0;
    end else begin
      claim <= claim_next;
    end
  end

  assign set_claimed = claim;

  // INGRESS REGISTER
  logic                     group_valid;
  logic                     group_first;
  logic                     group_set;
  logic                     group_close;
  logic [GROUP_BYTES*8-1:0] group_data;
  logic [GROUP_BYTES-1:0]   group_nonzero;
  logic [1:0]               group_zeros_local [GROUP_BYTES];   // zero bytes below, within its quarter
  logic [2:0]               group_zeros_quarter [4];

  // Zero flags and counts within each quarter of the group are formed at
  // the port, so the first compactor stage only adds quarter totals.
  logic [GROUP_BYTES-1:0]   port_zero;
  logic [1:0]               port_zeros_local [GROUP_BYTES];
  logic [2:0]               port_zeros_quarter [4];

  always_comb begin
    for (int i = 0; i < GROUP_BYTES; i++) begin
      port_zero[i] = (act_data[8*i +: 8] == 8'd0);
    end
    for (int q = 0; q < 4; q++) begin
      port_zeros_local[4*q] = 2'd0;
      port_zeros_local[4*q+1] = 2'(port_zero[4*q]);
      port_zeros_local[4*q+2] = 2'(port_zero[4*q]) + 2'(port_zero[4*q+1]);
      port_zeros_local[4*q+3] = 2'(port_zero[4*q]) + 2'(port_zero[4*q+1]) + 2'(port_zero[4*q+2]);
      port_zeros_quarter[q] = 3'(port_zero[4*q]) + 3'(port_zero[4*q+1])
                              + 3'(port_zero[4*q+2]) + 3'(port_zero[4*q+3]);
    end
  end

  // The hold keeps every stage, and act_ready is low in each cycle of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (!hold) begin
      group_valid <= store;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      group_first <= fill_start;
      group_set <= fill_set;
      group_close <= close;
      group_data <= act_data;
      group_nonzero <= ~port_zero;
      group_zeros_local <= port_zeros_local;
      group_zeros_quarter <= port_zeros_quarter;
    end
  end

  // COMPACTOR FIRST STAGE
  // Each nonzero byte moves down by the number of zero bytes below it.
  logic [GROUP_BYTES-1:0] nonzero;
  logic [3:0]             quarter_base [4];
  logic [3:0]             zeros_below [GROUP_BYTES];
  logic [COUNT_W-1:0]     nonzero_count;

  assign nonzero = group_nonzero;

  always_comb begin
    quarter_base[0] = 4'd0;
    quarter_base[1] = 4'(group_zeros_quarter[0]);
    quarter_base[2] = 4'(group_zeros_quarter[0]) + 4'(group_zeros_quarter[1]);
    quarter_base[3] = 4'(group_zeros_quarter[0]) + 4'(group_zeros_quarter[1]) + 4'(group_zeros_quarter[2]);
    for (int i = 0; i < GROUP_BYTES; i++) begin
      zeros_below[i] = quarter_base[i / 4] + 4'(group_zeros_local[i]);
    end
    nonzero_count = COUNT_W'(GROUP_BYTES) - COUNT_W'(group_zeros_quarter[0]) - COUNT_W'(group_zeros_quarter[1])
                    - COUNT_W'(group_zeros_quarter[2]) - COUNT_W'(group_zeros_quarter[3]);
  end

  logic                     spread_valid;
  logic                     spread_first;
  logic                     spread_set;
  logic                     spread_close;
  logic [GROUP_BYTES-1:0]   spread_nonzero;
  logic [3:0]               spread_shift [GROUP_BYTES];
  logic [COUNT_W-1:0]       spread_count;
  logic [GROUP_BYTES*8-1:0] spread_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spread_valid <= 1'b0;
    end else if (!hold) begin
      spread_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      spread_first <= group_first;
      spread_set <= group_set;
      spread_close <= group_close;
      spread_nonzero <= nonzero;
      spread_shift <= zeros_below;
      spread_count <= nonzero_count;
      spread_data <= group_data;
    end
  end

  // COMPACTOR SECOND STAGE
  // Shifts by 1, 2, 4 and 8 in turn, low bit first, which never lands two
  // bytes on one position.
  logic [7:0] lane_data [5][GROUP_BYTES];
  logic [3:0] lane_shift [5][GROUP_BYTES];
  logic       lane_used [5][GROUP_BYTES];
  logic       lane_stay [4][GROUP_BYTES];
  logic       lane_arrive [4][GROUP_BYTES];

  always_comb begin
    for (int i = 0; i < GROUP_BYTES; i++) begin
      lane_data[0][i] = spread_data[8*i +: 8];
      lane_shift[0][i] = spread_shift[i];
      lane_used[0][i] = spread_nonzero[i];
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < GROUP_BYTES; i++) begin
        lane_stay[k][i] = lane_used[k][i] && !lane_shift[k][i][k];
        lane_arrive[k][i] = (i + (1 << k) < GROUP_BYTES)
                            && lane_used[k][(i + (1 << k)) % GROUP_BYTES]
                            && lane_shift[k][(i + (1 << k)) % GROUP_BYTES][k];
        lane_used[k+1][i] = lane_stay[k][i] || lane_arrive[k][i];
        lane_data[k+1][i] = ({8{lane_stay[k][i]}} & lane_data[k][i])
                            | ({8{lane_arrive[k][i]}} & lane_data[k][(i + (1 << k)) % GROUP_BYTES]);
        lane_shift[k+1][i] = lane_arrive[k][i] ? lane_shift[k][(i + (1 << k)) % GROUP_BYTES]
                                               : lane_shift[k][i];
      end
    end
  end

  // PACKER INPUT
  logic packet_present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_present <= 1'b0;
    end else if (!hold) begin
      packet_present <= spread_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      packet_first <= spread_first;
      packet_set <= spread_set;
      packet_close <= spread_close;
      packet_bitmap <= spread_nonzero;
      packet_count <= spread_count;
      for (int i = 0; i < GROUP_BYTES; i++) begin
        packet_values[8*i +: 8] <= lane_data[4][i];
      end
    end
  end

  assign packet_valid = packet_present && !hold;

  // HOLD
  // A tile's first packet waits here while its set is not EMPTY. The hold is
  // a register, predicted one cycle ahead from the set states and drain_done,
  // because it enables every flop of the three stages.
  always_comb begin
    if (hold) begin
      hold_next = !released[packet_set];
    end else begin
      hold_next = spread_valid && spread_first && !released[spread_set];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_end) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // ASSERTIONS
  logic packet_set_empty;

  assign packet_set_empty = ((packet_set ? set1_state : set0_state) == SET_EMPTY);

  no_take_in_hold: assert property (@(posedge clk) disable iff (!rst_n) !(hold && accept));
  hold_on_busy_set: assert property (@(posedge clk) disable iff (!rst_n)
    hold == (packet_present && packet_first && !packet_set_empty));

  // The stages behind a held packet hold at most the two later groups of
  // its own tile, so no second tile's first group is taken early.
  three_stage_capacity: assert property (@(posedge clk) disable iff (!rst_n)
    hold |-> (!spread_valid || (spread_set == packet_set && !spread_first))
             && (!group_valid || (group_set == packet_set && !group_first)));

endmodule
