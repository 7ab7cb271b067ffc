// The reader against a copy with survivor 102 applied, behind one set control.
module mutant_miter
  import mcast_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 stored,
  input  logic                 stored_first,
  input  logic                 stored_set,
  input  logic                 stored_close,
  input  logic                 fill_close,
  input  logic [31:0]          first_word,
  input  logic [8:0]           closing_index,
  input  logic                 tail_mark,
  input  logic [MASK_W-1:0]    mask0,
  input  logic [MASK_W-1:0]    mask1,
  input  logic [NUM_CORES-1:0] backlog,
  input  logic                 ctrl_enable,
  input  logic                 bist_active,
  input  logic                 bist_end,
  input  logic [511:0]         value_read_data,
  input  logic [63:0]          bitmap_read_data,
  input  logic                 packet_taken,
  output logic [1:0]           state0,
  output logic [1:0]           state1,
  output logic                 start,
  output logic                 done,
  output logic                 done_id,
  output logic                 head_missing,         // the proved property fails in the reader
  output logic                 outputs_differ
);

  localparam int OUT_W = 4 + 2 + 8 + 8 + 2 + 8 + 1 + 1 + BITMAP_W + COUNT_W + VALUES_W + TAG_W + MASK_W;

  logic                fill_done;
  logic [MASK_W-1:0]   drain_mask0;
  logic [MASK_W-1:0]   drain_mask1;
  logic [TAG_W-1:0]    set0_tag;
  logic [TAG_W-1:0]    set1_tag;
  logic [9:0]          set0_count;
  logic [9:0]          set1_count;
  logic                fill_set;
  logic                drain_set;
  logic [OUT_W-1:0]    reader_out;
  logic [OUT_W-1:0]    mutant_out;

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
    .drain_start   (start),
    .drain_done    (done),
    .drain_id      (done_id),
    .mask0         (mask0),
    .mask1         (mask1),
    .bist_end      (bist_end),
    .set0_state    (state0),
    .set1_state    (state1),
    .set0_count    (set0_count),
    .set1_count    (set1_count),
    .fill_set      (fill_set),
    .drain_set     (drain_set),
    .drain_mask0   (drain_mask0),
    .drain_mask1   (drain_mask1),
    .set0_tag      (set0_tag),
    .set1_tag      (set1_tag)
  );

  // BOTH READERS
  // The set control follows the reader, so the two see the same inputs up
  // to the first cycle in which their outputs differ.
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
    .drain_start         (reader_out[0]),
    .drain_done          (reader_out[1]),
    .drain_id            (reader_out[2]),
    .drain_near_end      (reader_out[3]),
    .value_read_enable   (reader_out[5:4]),
    .value_read_address0 (reader_out[13:6]),
    .value_read_address1 (reader_out[21:14]),
    .bitmap_read_enable  (reader_out[23:22]),
    .bitmap_read_address (reader_out[31:24]),
    .value_read_data     (value_read_data),
    .bitmap_read_data    (bitmap_read_data),
    .packet_taken        (packet_taken),
    .packet_valid        (reader_out[32]),
    .packet_last         (reader_out[33]),
    .packet_bitmap       (reader_out[34 +: BITMAP_W]),
    .packet_count        (reader_out[34 + BITMAP_W +: COUNT_W]),
    .packet_values       (reader_out[34 + BITMAP_W + COUNT_W +: VALUES_W]),
    .packet_tag          (reader_out[34 + BITMAP_W + COUNT_W + VALUES_W +: TAG_W]),
    .packet_mask         (reader_out[34 + BITMAP_W + COUNT_W + VALUES_W + TAG_W +: MASK_W])
  );

  mcast_reader_mutant u_mutant (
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
    .drain_start         (mutant_out[0]),
    .drain_done          (mutant_out[1]),
    .drain_id            (mutant_out[2]),
    .drain_near_end      (mutant_out[3]),
    .value_read_enable   (mutant_out[5:4]),
    .value_read_address0 (mutant_out[13:6]),
    .value_read_address1 (mutant_out[21:14]),
    .bitmap_read_enable  (mutant_out[23:22]),
    .bitmap_read_address (mutant_out[31:24]),
    .value_read_data     (value_read_data),
    .bitmap_read_data    (bitmap_read_data),
    .packet_taken        (packet_taken),
    .packet_valid        (mutant_out[32]),
    .packet_last         (mutant_out[33]),
    .packet_bitmap       (mutant_out[34 +: BITMAP_W]),
    .packet_count        (mutant_out[34 + BITMAP_W +: COUNT_W]),
    .packet_values       (mutant_out[34 + BITMAP_W + COUNT_W +: VALUES_W]),
    .packet_tag          (mutant_out[34 + BITMAP_W + COUNT_W + VALUES_W +: TAG_W]),
    .packet_mask         (mutant_out[34 + BITMAP_W + COUNT_W + VALUES_W + TAG_W +: MASK_W])
  );

  assign start = reader_out[0];
  assign done = reader_out[1];
  assign done_id = reader_out[2];
  assign outputs_differ = (reader_out != mutant_out);

  assign head_missing = u_reader.draining && !u_reader.second_pending && u_reader.pipe_room && !bist_active
                        && !u_reader.switch_idle && !u_reader.queue_front_valid;

endmodule
