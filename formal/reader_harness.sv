// Reader and set control for the proof, with the reader state that the properties read.
module reader_harness
  import mcast_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 stored,               // packer outputs, free
  input  logic                 stored_first,
  input  logic                 stored_set,
  input  logic                 stored_close,
  input  logic                 fill_close,
  input  logic [31:0]          first_word,
  input  logic [8:0]           closing_index,
  input  logic                 tail_mark,
  input  logic [MASK_W-1:0]    mask0,                // registers, root and BIST, free
  input  logic [MASK_W-1:0]    mask1,
  input  logic [NUM_CORES-1:0] backlog,
  input  logic                 ctrl_enable,
  input  logic                 bist_active,
  input  logic                 bist_end,
  input  logic [511:0]         value_read_data,
  input  logic [63:0]          bitmap_read_data,
  input  logic                 packet_taken,
  output logic                 draining,
  output logic                 second_pending,
  output logic                 pipe_room,
  output logic                 switch_idle,
  output logic                 queue_front_valid,
  output logic                 queue_empty,
  output logic [9:0]           drain_count,
  output logic [1:0]           state0,
  output logic [1:0]           state1,
  output logic [9:0]           count0,
  output logic [9:0]           count1,
  output logic                 start,
  output logic                 done,
  output logic                 done_id
);

  logic                fill_done;
  logic                drain_start;
  logic                drain_done;
  logic                drain_id;
  logic                drain_near_end;
  logic [1:0]          set0_state;
  logic [1:0]          set1_state;
  logic [9:0]          set0_count;
  logic [9:0]          set1_count;
  logic                fill_set;
  logic                drain_set;
  logic [MASK_W-1:0]   drain_mask0;
  logic [MASK_W-1:0]   drain_mask1;
  logic [TAG_W-1:0]    set0_tag;
  logic [TAG_W-1:0]    set1_tag;

  // The packer closes a tile with its last stored packet, as in the top.
  assign fill_done = stored && stored_close;

  mcast_set_ctrl u_set_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .fill_close    (fill_close),
    .stored        (stored),
    .stored_first  (stored_first),
    .stored_set    (stored_set),
    .fill_done     (fill_done),
    .fill_done_set (stored_set),
    .drain_start   (drain_start),
    .drain_done    (drain_done),
    .drain_id      (drain_id),
    .mask0         (mask0),
    .mask1         (mask1),
    .bist_end      (bist_end),
    .set0_state    (set0_state),
    .set1_state    (set1_state),
    .set0_count    (set0_count),
    .set1_count    (set1_count),
    .fill_set      (fill_set),
    .drain_set     (drain_set),
    .drain_mask0   (drain_mask0),
    .drain_mask1   (drain_mask1),
    .set0_tag      (set0_tag),
    .set1_tag      (set1_tag)
  );

  mcast_reader u_reader (
    .clk                 (clk),
    .rst_n               (rst_n),
    .fill_done           (fill_done),
    .fill_done_set       (stored_set),
    .first_word          (first_word),
    .closing_index       (closing_index),
    .tail_mark           (tail_mark),
    .drain_set           (drain_set),
    .set0_count          (set0_count),
    .set1_count          (set1_count),
    .set0_tag            (set0_tag),
    .set1_tag            (set1_tag),
    .drain_mask0         (drain_mask0),
    .drain_mask1         (drain_mask1),
    .mask0               (mask0),
    .mask1               (mask1),
    .backlog             (backlog),
    .ctrl_enable         (ctrl_enable),
    .bist_active         (bist_active),
    .bist_end            (bist_end),
    .drain_start         (drain_start),
    .drain_done          (drain_done),
    .drain_id            (drain_id),
    .drain_near_end      (drain_near_end),
    .value_read_enable   (),
    .value_read_address0 (),
    .value_read_address1 (),
    .bitmap_read_enable  (),
    .bitmap_read_address (),
    .value_read_data     (value_read_data),
    .bitmap_read_data    (bitmap_read_data),
    .packet_taken        (packet_taken),
    .packet_valid        (),
    .packet_last         (),
    .packet_bitmap       (),
    .packet_count        (),
    .packet_values       (),
    .packet_tag          (),
    .packet_mask         ()
  );

  // READER STATE
  assign draining = u_reader.draining;
  assign second_pending = u_reader.second_pending;
  assign pipe_room = u_reader.pipe_room;
  assign switch_idle = u_reader.switch_idle;
  assign queue_front_valid = u_reader.queue_front_valid;
  assign queue_empty = u_reader.queue_empty;
  assign drain_count = u_reader.drain_total;
  assign state0 = set0_state;
  assign state1 = set1_state;
  assign count0 = set0_count;
  assign count1 = set1_count;
  assign start = drain_start;
  assign done = drain_done;
  assign done_id = drain_id;

endmodule
