// Set reader: bitmap fetch and queue, value reads and the coarse half of the packet extraction.
module mcast_reader
  import mcast_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // SET CONTROL
  input  logic                 fill_done,            // a set turns FULL at this edge
  input  logic                 fill_done_set,
  input  logic [9:0]           set0_count,
  input  logic [9:0]           set1_count,
  input  logic [TAG_W-1:0]     set0_tag,
  input  logic [TAG_W-1:0]     set1_tag,
  input  logic [MASK_W-1:0]    drain_mask0,          // captured at drain start
  input  logic [MASK_W-1:0]    drain_mask1,
  input  logic                 ctrl_enable,
  input  logic                 bist_active,
  input  logic                 bist_end,
  output logic                 drain_start,          // the first value read of a set is issued
  output logic                 drain_done,           // the last value read of a set is issued
  output logic                 drain_id,             // set of drain_start and drain_done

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

  // BITMAP FETCH
  logic       fetch_set;
  logic [7:0] fetch_word;
  logic [1:0] fetch_owed;                // a FULL set whose bitmaps are not all fetched
  logic [9:0] fetch_total;
  logic [9:0] fetch_index;
  logic       fetch_ready;
  logic       fetch_room;
  logic       fetch;
  logic       early;                     // a set's first packet issues before its bitmap arrives
  logic       low_last;
  logic       high_valid;
  logic       high_last;
  logic [3:0] queue_count;
  logic [4:0] queue_claimed;

  logic       fetch0_valid;
  logic       fetch0_set;
  logic       fetch0_first;
  logic       fetch0_low_last;
  logic       fetch0_high_valid;
  logic       fetch0_high_last;
  logic       fetch1_valid;
  logic       fetch1_early;              // the low packet of this word has issued
  logic       fetch1_swap;               // copy of fetch1_early for the slot select
  logic       fetch1_set;
  logic [7:0] fetch1_select;             // copies of fetch1_set, one per bitmap nibble
  logic       fetch1_first;
  logic       fetch1_low_last;
  logic       fetch1_high_valid;
  logic       fetch1_high_last;

  assign fetch_total = fetch_set ? set1_count : set0_count;
  assign fetch_index = {1'b0, fetch_word, 1'b0};
  assign low_last = (fetch_index + 10'd1 == fetch_total);
  assign high_last = (fetch_index + 10'd2 == fetch_total);
  assign high_valid = (fetch_index + 10'd2 <= fetch_total);

  assign fetch_ready = fetch_owed[fetch_set];
  assign queue_claimed = {1'b0, queue_count} + {2'b00, fetch0_valid, 1'b0} + {2'b00, fetch1_valid, 1'b0};
  assign fetch_room = (queue_claimed <= 5'(QUEUE_DEPTH - 2));
  assign fetch = fetch_ready && fetch_room && !bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_end) begin
      fetch_set <= 1'b0;
      fetch_word <= '0;
    end else if (fetch) begin
      if (low_last || high_last) begin
        fetch_set <= !fetch_set;
        fetch_word <= '0;
      end else begin
        fetch_word <= fetch_word + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n || bist_end) begin
        fetch_owed[s] <= 1'b0;
      end else if (fill_done && fill_done_set == 1'(s)) begin
        fetch_owed[s] <= 1'b1;
      end else if (fetch && (low_last || high_last) && fetch_set == 1'(s)) begin
        fetch_owed[s] <= 1'b0;
      end
    end
  end

  // Bitmap read address and the two cycles of its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_read_enable <= '0;
      fetch0_valid <= 1'b0;
      fetch1_valid <= 1'b0;
      fetch1_early <= 1'b0;
      fetch1_swap <= 1'b0;
    end else begin
      bitmap_read_enable <= {fetch && fetch_set, fetch && !fetch_set};
      fetch0_valid <= fetch;
      fetch1_valid <= fetch0_valid;
      fetch1_early <= early;
      fetch1_swap <= early;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      bitmap_read_address <= fetch_word;
    end
    fetch0_set <= fetch_set;
    fetch0_first <= (fetch_word == 8'd0);
    fetch0_low_last <= low_last;
    fetch0_high_valid <= high_valid;
    fetch0_high_last <= high_last;
    fetch1_set <= fetch0_set;
    fetch1_select <= {8{fetch0_set}};
    fetch1_first <= fetch0_first;
    fetch1_low_last <= fetch0_low_last;
    fetch1_high_valid <= fetch0_high_valid;
    fetch1_high_last <= fetch0_high_last;
  end

  // BITMAP QUEUE
  // Nibble popcounts are taken straight off the macro so that the queue head
  // already holds them, and the issue cycle adds four small numbers.
  logic [31:0] bitmap_word;
  logic [2:0]  ones [8];

  // The select is copied per nibble because it sits at the head of the
  // longest path in the reader (macro output, popcount, queue slot).
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      bitmap_word[4*n +: 4] = fetch1_select[n] ? bitmap_read_data[32+4*n +: 4] : bitmap_read_data[4*n +: 4];
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      ones[n] = '0;
      for (int i = 0; i < 4; i++) begin
        ones[n] = ones[n] + 3'(bitmap_word[4*n+i]);
      end
    end
  end

  typedef struct packed {
    logic [BITMAP_W-1:0] bitmap;
    logic [3:0][2:0]     ones;
    logic                set;
    logic                first;
    logic                last;
  } entry_t;

  entry_t     ring [QUEUE_DEPTH];
  logic [2:0] ring_write;
  logic [2:0] ring_read;
  entry_t     word_low_entry;
  entry_t     word_high_entry;
  entry_t     push_low_entry;
  entry_t     push_high_entry;
  entry_t     queue_head;                // copy of ring[ring_read] while the queue holds entries
  entry_t     first_entry;
  entry_t     second_entry;
  entry_t     head;
  logic       head_valid;
  logic       issue;
  logic       push_low;
  logic       push_high;
  logic [3:0] queue_after_push;
  logic [3:0] queue_count_next;
  logic       queue_empty;               // copy of queue_count == 0 for the issue path

  assign word_low_entry = '{bitmap: bitmap_word[15:0], ones: {ones[3], ones[2], ones[1], ones[0]},
                            set: fetch1_set, first: fetch1_first, last: fetch1_low_last};
  assign word_high_entry = '{bitmap: bitmap_word[31:16], ones: {ones[7], ones[6], ones[5], ones[4]},
                             set: fetch1_set, first: 1'b0, last: fetch1_high_last};

  // When the low packet has already issued, the high one takes its slot.
  assign push_low = fetch1_valid && (!fetch1_early || fetch1_high_valid);
  assign push_high = fetch1_valid && fetch1_high_valid && !fetch1_early;
  assign push_low_entry = fetch1_swap ? word_high_entry : word_low_entry;
  assign push_high_entry = word_high_entry;

  // An empty queue hands the arriving word straight to the issue logic.
  assign head = queue_empty ? push_low_entry : queue_head;
  assign head_valid = !queue_empty || push_low;

  assign queue_after_push = queue_count + {3'b000, push_low} + {3'b000, push_high};
  assign queue_count_next = queue_after_push - {3'b000, issue};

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
      ring_read <= ring_read + 3'(issue);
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
    queue_head <= issue ? second_entry : first_entry;
  end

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
  logic               start_allowed;
  logic               read_issue;
  logic               read_set;
  logic               early_step;
  logic [4:0]         early_count;                 // count of the early packet, off the macro
  logic               early_full;                  // it holds 16 values

  logic               read0_valid;
  logic               read0_early;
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
  assign owed_next = owed + {2'b00, read_issue} - {2'b00, packet_taken};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      pipe_room <= 1'b1;
    end else begin
      owed <= owed_next;
      pipe_room <= (owed_next < 3'(SKID_DEPTH));
    end
  end

  assign start_allowed = !head.first || ctrl_enable;
  assign issue = head_valid && pipe_room && start_allowed && !bist_active;

  // A set's first packet starts at byte 0 of word 0. With nothing queued or
  // arriving ahead of it, its value read goes out in the cycle after its
  // bitmap read, while the bitmap word is still in the macro, and its bitmap
  // and count join the read at the next stage. Issuing it in the bitmap read
  // cycle itself would leave a gap before the second packet, whose offset is
  // known only when the word arrives.
  assign early = fetch0_valid && fetch0_first && queue_empty && !fetch1_valid
                 && pipe_room && ctrl_enable && !bist_active;
  assign read_issue = issue || early;
  assign read_set = early ? fetch0_set : head.set;

  assign drain_start = (issue && head.first) || early;
  assign drain_done = (issue && head.last) || (early && fetch0_low_last);
  assign drain_id = read_set;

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

  // After an early read the offset starts from 0 and is taken straight off
  // the macro, in the cycle in which the second packet can first issue. Only
  // a full first packet moves the word, so no adder sits on the address path.
  assign early_step = fetch1_early && !fetch1_low_last;
  assign early_count = 5'(ones[0]) + 5'(ones[1]) + 5'(ones[2]) + 5'(ones[3]);
  assign early_full = &bitmap_word[15:0];

  always_comb begin
    if (last_clear) begin
      offset_word = '0;
      offset_word_next = 9'd1;
      offset_byte = '0;
    end else if (early_step) begin
      offset_word = {8'd0, early_full};
      offset_word_next = early_full ? 9'd2 : 9'd1;
      offset_byte = early_count[3:0];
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
      last_step <= issue && !head.last;
      last_clear <= issue && head.last;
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
      value_read_enable <= {read_issue && read_set, read_issue && !read_set};
      read0_valid <= read_issue;
      read1_valid <= read0_valid;
      read2_valid <= read1_valid;
    end
  end

  // The tag travels with the read because a drained set can start to refill
  // while its last packets are still in this pipeline.
  always_ff @(posedge clk) begin
    if (read_issue) begin
      if (last_clear) begin
        value_read_address0 <= '0;
      end else if (early_step) begin
        value_read_address0 <= {7'd0, early_full};
      end else begin
        value_read_address0 <= byte_sum[4] ? bank0_address_next : bank0_address;
      end
      value_read_address1 <= offset_word[8:1];
    end
    read0_early <= early;
    read0_set <= read_set;
    read0_last <= early ? fetch0_low_last : head.last;
    read0_bitmap <= head.bitmap;
    read0_ones <= head.ones;
    read0_shift <= {offset_word[0], offset_byte};
    read0_tag <= read_set ? set1_tag : set0_tag;
    read1_set <= read0_set;
    read1_last <= read0_last;
    if (read0_early) begin
      read1_bitmap <= bitmap_word[15:0];
      read1_count <= early_count;
    end else begin
      read1_bitmap <= read0_bitmap;
      read1_count <= COUNT_W'(read0_ones[0]) + COUNT_W'(read0_ones[1])
                     + COUNT_W'(read0_ones[2]) + COUNT_W'(read0_ones[3]);
    end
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
  early_from_zero: assert property (@(posedge clk) disable iff (!rst_n) early |-> offset_word == '0 && offset_byte == '0);
  early_meets_word: assert property (@(posedge clk) disable iff (!rst_n) read0_early |-> fetch1_valid && fetch1_early);

endmodule
