// Properties of the reader's issue head and the environment they assume.
module reader_check (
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

  wire       draining;
  wire       second_pending;
  wire       pipe_room;
  wire       switch_idle;
  wire       queue_front_valid;
  wire       queue_empty;
  wire [9:0] drain_count;
  wire [1:0] state0;
  wire [1:0] state1;
  wire [9:0] count0;
  wire [9:0] count1;
  wire       drain_start;
  wire       drain_done;
  wire       drain_id;

  reader_harness harness (
    .clk               (clk),
    .rst_n             (rst_n),
    .stored            (stored),
    .stored_first      (stored_first),
    .stored_set        (stored_set),
    .stored_close      (stored_close),
    .fill_close        (fill_close),
    .first_word        (first_word),
    .closing_index     (closing_index),
    .tail_mark         (tail_mark),
    .mask0             (mask0),
    .mask1             (mask1),
    .backlog           (backlog),
    .ctrl_enable       (ctrl_enable),
    .bist_active       (bist_active),
    .bist_end          (bist_end),
    .value_read_data   (value_read_data),
    .bitmap_read_data  (bitmap_read_data),
    .packet_taken      (packet_taken),
    .draining          (draining),
    .second_pending    (second_pending),
    .pipe_room         (pipe_room),
    .switch_idle       (switch_idle),
    .queue_front_valid (queue_front_valid),
    .queue_empty       (queue_empty),
    .drain_count       (drain_count),
    .state0            (state0),
    .state1            (state1),
    .count0            (count0),
    .count1            (count1),
    .start             (drain_start),
    .done              (drain_done),
    .done_id           (drain_id)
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
  // The set control asserts the same rule (write_into_filling).
  wire [1:0] stored_state = stored_set ? state1 : state0;

`ifndef FREE_WRITES
  always @* begin
    if (rst_n && stored) begin
      assume (stored_state == 2'd1 || (stored_state == 2'd0 && stored_first));
    end
  end
`endif

  // HEAD OF THE QUEUE
  // Every term of the reader's issue but the head valid.
  wire head_wanted = draining && !second_pending && pipe_room && !bist_active && !switch_idle;

  always @* begin
    if (started && head_wanted) begin
      assert (queue_front_valid);
    end
  end

  // TRACE LIMITS
  // The covers and the fault runs take the closing index from the set count,
  // as the packer gives it, so that their traces are tiles that the top can
  // store. The proof holds without it.
  wire [9:0] closing_count = stored_set ? count1 : count0;

`ifdef PACKER_INDEX
  always @* begin
    if (rst_n && stored && stored_close) begin
      assume ({1'b0, closing_index} == closing_count);
    end
  end
`endif

  // The fault runs also keep BIST off, so that their traces are short
  // functional cases.
`ifdef NO_BIST
  always @* begin
    assume (!bist_active && !bist_end);
  end
`endif

  // REACHED CASES
`ifdef COVER
  always @* begin
    if (started && rst_n) begin
      cover (head_wanted && queue_empty && drain_count >= 10'd6);
      cover (head_wanted && !queue_empty && drain_id);
    end
  end
`endif

endmodule
