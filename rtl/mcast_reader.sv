// Set reader: handed first word, bitmap fetch and queue, value reads and the coarse half of the packet extraction.
module mcast_reader
  import mcast_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // SET CONTROL
  input  logic                 fill_done,            // a set turns FULL at this edge
  input  logic                 fill_done_set,
  input  logic [31:0]          first_word,           // handed with fill_done
  input  logic [8:0]           closing_index,
  input  logic                 tail_mark,
  input  logic                 drain_set,            // the set that drains next
  input  logic [9:0]           set0_count,
  input  logic [9:0]           set1_count,
  input  logic [TAG_W-1:0]     set0_tag,
  input  logic [TAG_W-1:0]     set1_tag,
  input  logic [MASK_W-1:0]    drain_mask0,          // captured at drain start
  input  logic [MASK_W-1:0]    drain_mask1,
  input  logic [MASK_W-1:0]    mask0,                // MASK registers, sampled at drain start
  input  logic [MASK_W-1:0]    mask1,
  input  logic [NUM_CORES-1:0] backlog,              // registered from the root's credit counters
  input  logic                 ctrl_enable,
  input  logic                 bist_active,
  input  logic                 bist_end,
  output logic                 drain_start,          // the first value read of a set is issued
  output logic                 drain_done,           // the last value read of a set is issued
  output logic                 drain_id,             // set of drain_start and drain_done
  output logic                 drain_near_end,       // drain_id has started, at most four reads left at the cycle start

  // SRAM READS
  output logic [1:0]           value_read_enable,    // one per set, both banks
  output logic [7:0]           value_read_address0,
  output logic [7:0]           value_read_address1,
  output logic [1:0]           bitmap_read_enable,
  output logic [7:0]           bitmap_read_address,
  input  logic [511:0]         value_read_data,      // macro set*2+bank in bits 128k+127:128k
  input  logic [63:0]          bitmap_read_data,

  // PACKETS TO THE ROOT
  input  logic                 packet_taken,         // the root took a packet from the reader or its skid buffer
  output logic                 packet_valid,
  output logic                 packet_last,
  output logic [BITMAP_W-1:0]  packet_bitmap,
  output logic [COUNT_W-1:0]   packet_count,
  output logic [VALUES_W-1:0]  packet_values,
  output logic [TAG_W-1:0]     packet_tag,
  output logic [MASK_W-1:0]    packet_mask
);

  localparam int QUEUE_DEPTH = 8;
  localparam int SKID_DEPTH = 4;
  localparam int WINDOW_BYTES = 19;

  typedef struct packed {
    logic [BITMAP_W-1:0] bitmap;
    logic [3:0][2:0]     ones;
    logic                last;
  } entry_t;

  function automatic logic [3:0][2:0] nibble_ones(input logic [15:0] bitmap);
    for (int n = 0; n < 4; n++) begin
      nibble_ones[n] = 3'(bitmap[4*n]) + 3'(bitmap[4*n+1]) + 3'(bitmap[4*n+2]) + 3'(bitmap[4*n+3]);
    end
  endfunction

  // HANDED FIRST WORDS
  // Packets 0 and 1 of a set come from the word that the packer hands over
  // when the set turns FULL, so no bitmap read leads the first value read.
  logic [31:0]     handed_word [2];
  logic [3:0][2:0] handed_low_ones [2];
  logic [3:0][2:0] handed_high_ones [2];
  logic [1:0]      handed_valid;           // FULL, first read not issued
  logic [1:0]      handed_single;          // one packet
  logic [1:0]      handed_pair;            // two packets
  logic [1:0]      handed_short;           // at most four packets
  logic [1:0]      handed_tail;            // ends in a tail flit

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n || bist_end) begin
        handed_valid[s] <= 1'b0;
        handed_single[s] <= 1'b0;
        handed_pair[s] <= 1'b0;
        handed_short[s] <= 1'b0;
        handed_tail[s] <= 1'b0;
      end else if (fill_done && fill_done_set == 1'(s)) begin
        handed_valid[s] <= 1'b1;
        handed_single[s] <= (closing_index == 9'd0);
        handed_pair[s] <= (closing_index == 9'd1);
        handed_short[s] <= (closing_index <= 9'd3);
        handed_tail[s] <= tail_mark;
      end else if (drain_start && drain_set == 1'(s)) begin
        handed_valid[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (fill_done && fill_done_set == 1'(s)) begin
        handed_word[s] <= first_word;
        handed_low_ones[s] <= nibble_ones(first_word[15:0]);
        handed_high_ones[s] <= nibble_ones(first_word[31:16]);
      end
    end
  end

  // DRAIN STATE
  logic       draining;                  // first value read issued, last not yet
  logic       second_pending;            // packet 1 still to issue from the handed word
  logic       switch_idle;               // no new drain in this cycle
  logic       switch_idle_more;          // and none in the next one
  logic       backlog_next;              // a core of the next set's mask has a backlog
  logic [9:0] reads_left;                // value reads of the draining set not yet issued
  logic       near_end;
  logic [9:0] drain_total;
  logic       issue;
  logic       head_last;

  assign drain_total = drain_set ? set1_count : set0_count;

  // BITMAP FETCH
  // A set's own bitmap reads start at word 1, issued with its first value
  // read, and end with the word of its last packet before that packet
  // issues. The queue is therefore empty when the next set starts.
  logic       fetch_active;              // words from 2 on are owed to the draining set
  logic [7:0] fetch_word;
  logic [7:0] fetch_word_now;
  logic [9:0] fetch_index;
  logic       fetch_first;
  logic       fetch_room;
  logic       fetch;
  logic       low_last;
  logic       high_valid;
  logic       high_last;
  logic [3:0] queue_count;
  logic [4:0] queue_claimed;

  logic       fetch0_valid;
  logic       fetch0_set;
  logic       fetch0_low_last;
  logic       fetch0_high_valid;
  logic       fetch0_high_last;
  logic       fetch1_valid;
  logic [7:0] fetch1_select;             // copies of fetch0_set, one per bitmap nibble
  logic       fetch1_low_last;
  logic       fetch1_high_valid;
  logic       fetch1_high_last;

  assign fetch_word_now = fetch_active ? fetch_word : 8'd1;
  assign fetch_index = {1'b0, fetch_word_now, 1'b0};
  assign low_last = (fetch_index + 10'd1 == drain_total);
  assign high_last = (fetch_index + 10'd2 == drain_total);
  assign high_valid = (fetch_index + 10'd2 <= drain_total);

  assign queue_claimed = {1'b0, queue_count} + {2'b00, fetch0_valid, 1'b0} + {2'b00, fetch1_valid, 1'b0};
  assign fetch_room = (queue_claimed <= 5'(QUEUE_DEPTH - 2));
  assign fetch_first = drain_start && !handed_single[drain_set] && !handed_pair[drain_set];
  assign fetch = (fetch_first || (fetch_active && fetch_room)) && !bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_end) begin
      fetch_active <= 1'b0;
      fetch_word <= '0;
    end else if (fetch) begin
      fetch_active <= !(low_last || high_last);
      fetch_word <= fetch_word_now + 8'd1;
    end
  end

  // Bitmap read address and the two cycles of its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_read_enable <= '0;
      fetch0_valid <= 1'b0;
      fetch1_valid <= 1'b0;
    end else begin
      bitmap_read_enable <= {fetch && drain_set, fetch && !drain_set};
      fetch0_valid <= fetch;
      fetch1_valid <= fetch0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      bitmap_read_address <= fetch_word_now;
    end
    fetch0_set <= drain_set;
    fetch0_low_last <= low_last;
    fetch0_high_valid <= high_valid;
    fetch0_high_last <= high_last;
    fetch1_select <= {8{fetch0_set}};
    fetch1_low_last <= fetch0_low_last;
    fetch1_high_valid <= fetch0_high_valid;
    fetch1_high_last <= fetch0_high_last;
  end

  // BITMAP QUEUE
  // Nibble popcounts are taken straight off the macro so that the queue head
  // already holds them, and the issue cycle adds four small numbers.
  logic [31:0] bitmap_word;

  // The select is copied per nibble because it sits at the head of the
  // longest path in the reader (macro output, popcount, queue slot).
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      bitmap_word[4*n +: 4] = fetch1_select[n] ? bitmap_read_data[32+4*n +: 4] : bitmap_read_data[4*n +: 4];
    end
  end

  entry_t     ring [QUEUE_DEPTH];
  logic [2:0] ring_write;
  logic [2:0] ring_read;
  entry_t     push_low_entry;
  entry_t     push_high_entry;
  entry_t     queue_head;                // copy of ring[ring_read] while the queue holds entries
  entry_t     first_entry;
  entry_t     second_entry;
  entry_t     queue_front;
  logic       queue_front_valid;
  logic       push_low;
  logic       push_high;
  logic       pop;
  logic [3:0] queue_after_push;
  logic [3:0] queue_count_next;
  logic       queue_empty;               // copy of queue_count == 0 for the issue path

  assign push_low_entry = '{bitmap: bitmap_word[15:0], ones: nibble_ones(bitmap_word[15:0]),
                            last: fetch1_low_last};
  assign push_high_entry = '{bitmap: bitmap_word[31:16], ones: nibble_ones(bitmap_word[31:16]),
                             last: fetch1_high_last};

  assign push_low = fetch1_valid;
  assign push_high = fetch1_valid && fetch1_high_valid;

  // An empty queue hands the arriving word straight to the issue logic.
  assign queue_front = queue_empty ? push_low_entry : queue_head;
  assign queue_front_valid = !queue_empty || push_low;

  assign queue_after_push = queue_count + {3'b000, push_low} + {3'b000, push_high};
  assign queue_count_next = queue_after_push - {3'b000, pop};

  always_ff @(posedge clk) begin
    if (!rst_n || bist_end) begin
      queue_count <= '0;
      queue_empty <= 1'b1;
      ring_write <= '0;
      ring_read <= '0;
    end else begin
      queue_count <= queue_count_next;
      queue_empty <= (queue_count_next == 4'd0);
      ring_write <= ring_write + 3'(push_low) + 3'(push_high);
      ring_read <= ring_read + 3'(pop);
    end
  end

  // Every arriving packet is written to the ring, including one that issues
  // at once from an empty queue, so the writes never wait for the issue.
  always_ff @(posedge clk) begin
    if (push_low) begin
      ring[ring_write] <= push_low_entry;
    end
    if (push_high) begin
      ring[ring_write + 3'd1] <= push_high_entry;
    end
  end

  // The head copy is the only state that the issue selects.
  always_comb begin
    if (queue_count == 4'd0) begin
      first_entry = push_low_entry;
      second_entry = push_high_entry;
    end else if (queue_count == 4'd1) begin
      first_entry = queue_head;
      second_entry = push_low_entry;
    end else begin
      first_entry = queue_head;
      second_entry = ring[ring_read + 3'd1];
    end
  end

  always_ff @(posedge clk) begin
    queue_head <= pop ? second_entry : first_entry;
  end

  // ISSUE HEAD
  entry_t handed_low_entry;
  entry_t handed_high_entry;
  entry_t head;
  logic   head_valid;

  assign handed_low_entry = '{bitmap: handed_word[drain_set][15:0], ones: handed_low_ones[drain_set],
                              last: handed_single[drain_set]};
  assign handed_high_entry = '{bitmap: handed_word[drain_set][31:16], ones: handed_high_ones[drain_set],
                               last: handed_pair[drain_set]};

  always_comb begin
    if (!draining) begin
      head = handed_low_entry;
      head_valid = handed_valid[drain_set];
    end else if (second_pending) begin
      head = handed_high_entry;
      head_valid = 1'b1;
    end else begin
      head = queue_front;
      head_valid = queue_front_valid;
    end
  end

  assign head_last = head.last;

  // VALUE READ ISSUE
  logic [8:0]         base_word;                   // offset before the last issued packet
  logic [8:0]         base_word_next;              // base_word + 1
  logic [3:0]         base_byte;
  logic [3:0][2:0]    last_ones;                   // popcounts of the last issued packet
  logic               last_step;                   // it moves the offset
  logic               last_clear;                  // it ended its set
  logic [4:0]         byte_sum;
  logic [8:0]         offset_word;                 // value word of the head packet
  logic [8:0]         offset_word_next;
  logic [3:0]         offset_byte;                 // first byte of the head packet in its word
  logic [7:0]         bank0_address;
  logic [7:0]         bank0_address_next;
  logic [2:0]         owed;                        // reads issued and not yet taken by the root
  logic [2:0]         owed_next;
  logic               pipe_room;

  logic               read0_valid;
  logic               read0_set;
  logic               read0_last;
  logic [15:0]        read0_bitmap;
  logic [3:0][2:0]    read0_ones;
  logic [4:0]         read0_shift;
  logic [TAG_W-1:0]   read0_tag;
  logic               read1_valid;
  logic               read1_set;
  logic               read1_last;
  logic [15:0]        read1_bitmap;
  logic [4:0]         read1_count;
  logic [1:0]         read1_shift;
  logic [3:0][2:0]    read1_select;                // copies of read0_shift[4:2], one per part of the window
  logic [TAG_W-1:0]   read1_tag;
  logic               read2_valid;
  logic               read2_last;
  logic [15:0]        read2_bitmap;
  logic [4:0]         read2_count;
  logic [1:0]         read2_shift;
  logic [TAG_W-1:0]   read2_tag;
  logic [MASK_W-1:0]  read2_mask;
  logic [8*WINDOW_BYTES-1:0] read2_window;
  logic [15:0]        read2_byte_mask;


  // Read only as far ahead as the skid buffer can absorb every read in
  // flight. The room flag is registered because the issue fans out to the
  // whole queue.
  assign owed_next = owed + {2'b00, issue} - {2'b00, packet_taken};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      pipe_room <= 1'b1;
    end else begin
      owed <= owed_next;
      pipe_room <= (owed_next < 3'(SKID_DEPTH));
    end
  end

  // A new drain needs ENABLE, and it waits one cycle after a tile that ends
  // in a tail flit, because the aligner takes no packet while it sends one.
  // It waits one more cycle while a core of the next set's mask has a FIFO
  // backlog, which drains one packet of it. Both idle cycles come from
  // registers, so the issue path only sees switch_idle.
  assign issue = head_valid && pipe_room && (draining || ctrl_enable) && !bist_active && !switch_idle;
  assign pop = issue && draining && !second_pending;

  assign drain_start = issue && !draining;
  assign drain_done = issue && head_last;
  assign drain_id = drain_set;

  assign backlog_next = |(backlog & (drain_set ? mask0 : mask1));

  always_ff @(posedge clk) begin
    if (!rst_n || bist_end) begin
      draining <= 1'b0;
      second_pending <= 1'b0;
      switch_idle <= 1'b0;
      switch_idle_more <= 1'b0;
      reads_left <= '0;
      near_end <= 1'b0;
    end else begin
      if (drain_done) begin
        draining <= 1'b0;
      end else if (drain_start) begin
        draining <= 1'b1;
      end

      if (drain_start) begin
        second_pending <= !handed_single[drain_set];
      end else if (issue) begin
        second_pending <= 1'b0;
      end

      // SWITCH IDLE CYCLES
      if (drain_done) begin
        switch_idle <= handed_tail[drain_set] || backlog_next;
        switch_idle_more <= handed_tail[drain_set] && backlog_next;
      end else begin
        switch_idle <= switch_idle_more;
        switch_idle_more <= 1'b0;
      end

      if (drain_start) begin
        reads_left <= drain_total - 10'd1;
        near_end <= (drain_total <= 10'd5);
      end else if (issue) begin
        reads_left <= reads_left - 10'd1;
        near_end <= (reads_left <= 10'd5);
      end
    end
  end

  assign drain_near_end = (draining && near_end) || (drain_start && handed_short[drain_set]);

  // The offset is brought up to date one cycle after each issue, from the
  // popcounts of the packet just issued. A packet moves it by 16 bytes at
  // most, so the word index steps by one at most and both candidates come
  // from registers. This keeps the bitmap macro off the offset path when an
  // empty queue passes a word straight to the issue logic.
  always_comb begin
    byte_sum = {1'b0, base_byte};
    if (last_step) begin
      byte_sum = byte_sum + 5'(last_ones[0]) + 5'(last_ones[1]) + 5'(last_ones[2]) + 5'(last_ones[3]);
    end
  end

  assign bank0_address = base_word[8:1] + {7'd0, base_word[0]};
  assign bank0_address_next = base_word_next[8:1] + {7'd0, base_word_next[0]};

  always_comb begin
    if (last_clear) begin
      offset_word = '0;
      offset_word_next = 9'd1;
      offset_byte = '0;
    end else begin
      offset_word = byte_sum[4] ? base_word_next : base_word;
      offset_word_next = byte_sum[4] ? base_word_next + 9'd1 : base_word_next;
      offset_byte = byte_sum[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_end) begin
      base_word <= '0;
      base_word_next <= 9'd1;
      base_byte <= '0;
      last_step <= 1'b0;
      last_clear <= 1'b0;
    end else begin
      base_word <= offset_word;
      base_word_next <= offset_word_next;
      base_byte <= offset_byte;
      last_step <= issue && !head_last;
      last_clear <= issue && head_last;
    end
  end

  always_ff @(posedge clk) begin
    last_ones <= head.ones;
  end

  // Words w and w+1 sit in opposite banks: bank 1 holds w>>1, bank 0 one further when w is odd.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_read_enable <= '0;
      read0_valid <= 1'b0;
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      value_read_enable <= {issue && drain_set, issue && !drain_set};
      read0_valid <= issue;
      read1_valid <= read0_valid;
      read2_valid <= read1_valid;
    end
  end

  // The tag travels with the read because a drained set can start to refill
  // while its last packets are still in this pipeline.
  always_ff @(posedge clk) begin
    if (issue) begin
      if (last_clear) begin
        value_read_address0 <= '0;
      end else begin
        value_read_address0 <= byte_sum[4] ? bank0_address_next : bank0_address;
      end
      value_read_address1 <= offset_word[8:1];
    end
    read0_set <= drain_set;
    read0_last <= head_last;
    read0_bitmap <= head.bitmap;
    read0_ones <= head.ones;
    read0_shift <= {offset_word[0], offset_byte};
    read0_tag <= drain_set ? set1_tag : set0_tag;
    read1_set <= read0_set;
    read1_last <= read0_last;
    read1_bitmap <= read0_bitmap;
    read1_count <= COUNT_W'(read0_ones[0]) + COUNT_W'(read0_ones[1])
                   + COUNT_W'(read0_ones[2]) + COUNT_W'(read0_ones[3]);
    read1_shift <= read0_shift[1:0];
    read1_select <= {4{read0_shift[4:2]}};
    read1_tag <= read0_tag;
  end

  // READ DATA REGISTER
  logic [127:0] bank0_word;
  logic [127:0] bank1_word;
  logic [8*WINDOW_BYTES-1:0] window_coarse;
  logic [15:0]  byte_mask;

  assign bank0_word = read1_set ? value_read_data[383:256] : value_read_data[127:0];
  assign bank1_word = read1_set ? value_read_data[511:384] : value_read_data[255:128];
  // Set, bank order and the coarse shift by 0, 4, 8 or 12 bytes. Each part
  // of the window has its own copy of the select to keep the fanout low.
  logic [7:0] window_bytes [2][31];     // [odd word first][byte], byte 31 is never needed

  always_comb begin
    for (int p = 0; p < 31; p++) begin
      window_bytes[0][p] = (p < 16) ? bank0_word[8*(p % 16) +: 8] : bank1_word[8*(p % 16) +: 8];
      window_bytes[1][p] = (p < 16) ? bank1_word[8*(p % 16) +: 8] : bank0_word[8*(p % 16) +: 8];
    end
    for (int k = 0; k < WINDOW_BYTES; k++) begin
      case (read1_select[k / 5][1:0])
        2'd0: window_coarse[8*k +: 8] = window_bytes[read1_select[k / 5][2]][k];
        2'd1: window_coarse[8*k +: 8] = window_bytes[read1_select[k / 5][2]][k + 4];
        2'd2: window_coarse[8*k +: 8] = window_bytes[read1_select[k / 5][2]][k + 8];
        default: window_coarse[8*k +: 8] = window_bytes[read1_select[k / 5][2]][k + 12];
      endcase
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      byte_mask[k] = (5'(k) < read1_count);
    end
  end

  always_ff @(posedge clk) begin
    read2_last <= read1_last;
    read2_bitmap <= read1_bitmap;
    read2_count <= read1_count;
    read2_shift <= read1_shift;
    read2_tag <= read1_tag;
    read2_mask <= read1_set ? drain_mask1 : drain_mask0;
    read2_window <= window_coarse;
    read2_byte_mask <= byte_mask;
  end

  // FINE EXTRACTION
  logic [8*WINDOW_BYTES-1:0] window_fine;

  assign window_fine = read2_window >> (8 * read2_shift);

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      packet_values[8*k +: 8] = window_fine[8*k +: 8] & {8{read2_byte_mask[k]}};
    end
  end

  assign packet_valid = read2_valid;
  assign packet_last = read2_last;
  assign packet_bitmap = read2_bitmap;
  assign packet_count = read2_count;
  assign packet_tag = read2_tag;
  assign packet_mask = read2_mask;

  // ASSERTIONS
  start_from_zero: assert property (@(posedge clk) disable iff (!rst_n) drain_start |-> offset_word == '0 && offset_byte == '0);
  start_on_empty_queue: assert property (@(posedge clk) disable iff (!rst_n)
    drain_start |-> queue_empty && !fetch0_valid && !fetch1_valid && !fetch_active);
  start_fetches_word_1: assert property (@(posedge clk) disable iff (!rst_n)
    fetch_first |-> fetch && fetch_word_now == 8'd1);
  nothing_at_switch_idle: assert property (@(posedge clk) disable iff (!rst_n) switch_idle |-> !issue);
  idle_only_at_switch: assert property (@(posedge clk) disable iff (!rst_n) switch_idle |-> !draining);

endmodule
