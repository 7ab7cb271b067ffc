// Equality of the reader's outputs with and without survivor 102.
module mutant_check (
  input          clk,
  input          rst_n,
  input          stored,
  input          stored_first,
  input          stored_set,
  input          stored_close,
  input          fill_close,
  input  [31:0]  first_word,
  input  [8:0]   closing_index,
  input          tail_mark,
  input  [15:0]  mask0,
  input  [15:0]  mask1,
  input  [15:0]  backlog,
  input          ctrl_enable,
  input          bist_active,
  input          bist_end,
  input  [511:0] value_read_data,
  input  [63:0]  bitmap_read_data,
  input          packet_taken
);

  wire [1:0] state0;
  wire [1:0] state1;
  wire       drain_start;
  wire       drain_done;
  wire       drain_id;
  wire       head_missing;
  wire       outputs_differ;

  mutant_miter miter (
    .clk              (clk),
    .rst_n            (rst_n),
    .stored           (stored),
    .stored_first     (stored_first),
    .stored_set       (stored_set),
    .stored_close     (stored_close),
    .fill_close       (fill_close),
    .first_word       (first_word),
    .closing_index    (closing_index),
    .tail_mark        (tail_mark),
    .mask0            (mask0),
    .mask1            (mask1),
    .backlog          (backlog),
    .ctrl_enable      (ctrl_enable),
    .bist_active      (bist_active),
    .bist_end         (bist_end),
    .value_read_data  (value_read_data),
    .bitmap_read_data (bitmap_read_data),
    .packet_taken     (packet_taken),
    .state0           (state0),
    .state1           (state1),
    .start            (drain_start),
    .done             (drain_done),
    .done_id          (drain_id),
    .head_missing     (head_missing),
    .outputs_differ   (outputs_differ)
  );

  // RESET AT POWER-UP
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // PACKER WRITES
  wire [1:0] stored_state = stored_set ? state1 : state0;

`ifndef FREE_WRITES
  always @* begin
    if (rst_n && stored) begin
      assume (stored_state == 2'd1 || (stored_state == 2'd0 && stored_first));
    end
  end
`endif

  // PROVED HEAD
  // The reader and the set control here are those of reader_queue, under the
  // same assumptions, so its proved property holds in every state they reach.
`ifdef PROVED_HEAD
  always @* begin
    if (started) begin
      assume (!head_missing);
    end
  end
`endif

  // SAME OUTPUTS
  always @* begin
    if (started) begin
      assert (!outputs_differ);
    end
  end

endmodule
