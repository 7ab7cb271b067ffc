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
  input  logic [2:0]           skid_count,
  output logic                 packet_valid,
  output logic                 packet_set,
  output logic                 packet_last,
  output logic [BITMAP_W-1:0]  packet_bitmap,
  output logic [COUNT_W-1:0]   packet_count,
  output logic [VALUES_W-1:0]  packet_values,
  output logic [TAG_W-1:0]     packet_tag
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
  logic       fetch1_set;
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
    end else begin
      bitmap_read_enable <= {fetch && fetch_set, fetch && !fetch_set};
      fetch0_valid <= fetch;
      fetch1_valid <= fetch0_valid;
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
    fetch1_first <= fetch0_first;
    fetch1_low_last <= fetch0_low_last;
    fetch1_high_valid <= fetch0_high_valid;
    fetch1_high_last <= fetch0_high_last;
  end

  // BITMAP QUEUE
  // Byte popcounts are taken straight off the macro so that the queue head
  // already holds them; the full count is one small add in the issue cycle.
  logic [31:0] bitmap_word;
  logic [3:0]  ones [4];

  assign bitmap_word = fetch1_set ? bitmap_read_data[63:32] : bitmap_read_data[31:0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ones[b] = '0;
      for (int i = 0; i < 8; i++) begin
        ones[b] = ones[b] + 4'(bitmap_word[8*b+i]);
      end
    end
  end

  logic [BITMAP_W-1:0] queue_bitmap [QUEUE_DEPTH];
  logic [3:0]          queue_ones_low [QUEUE_DEPTH];
  logic [3:0]          queue_ones_high [QUEUE_DEPTH];
  logic                queue_set [QUEUE_DEPTH];
  logic                queue_first [QUEUE_DEPTH];
  logic                queue_last [QUEUE_DEPTH];

  logic                issue;
  logic [3:0]          queue_base;
  logic                push_low;
  logic                push_high;

  assign queue_base = queue_count - {3'b000, issue};
  assign push_low = fetch1_valid;
  assign push_high = fetch1_valid && fetch1_high_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_end) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_base + {3'b000, push_low} + {3'b000, push_high};
    end
  end

  // Collapsing queue: entry 0 is always the head, so the issue path sees a flop.
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (4'(e) < queue_base) begin
        if (issue && e < QUEUE_DEPTH - 1) begin
          queue_bitmap[e] <= queue_bitmap[e+1];
          queue_ones_low[e] <= queue_ones_low[e+1];
          queue_ones_high[e] <= queue_ones_high[e+1];
          queue_set[e] <= queue_set[e+1];
          queue_first[e] <= queue_first[e+1];
          queue_last[e] <= queue_last[e+1];
        end
      end else if (4'(e) == queue_base) begin
        if (push_low) begin
          queue_bitmap[e] <= bitmap_word[15:0];
          queue_ones_low[e] <= ones[0];
          queue_ones_high[e] <= ones[1];
          queue_set[e] <= fetch1_set;
          queue_first[e] <= fetch1_first;
          queue_last[e] <= fetch1_low_last;
        end
      end else if (4'(e) == queue_base + 4'd1) begin
        if (push_high) begin
          queue_bitmap[e] <= bitmap_word[31:16];
          queue_ones_low[e] <= ones[2];
          queue_ones_high[e] <= ones[3];
          queue_set[e] <= fetch1_set;
          queue_first[e] <= 1'b0;
          queue_last[e] <= fetch1_high_last;
        end
      end
    end
  end

  // VALUE READ ISSUE
  logic [12:0]        offset;                      // byte offset of the head packet in its set
  logic [COUNT_W-1:0] head_count;
  logic [2:0]         in_flight;
  logic               pipe_room;
  logic               start_allowed;

  logic               read0_valid;
  logic               read0_set;
  logic               read0_last;
  logic [15:0]        read0_bitmap;
  logic [4:0]         read0_count;
  logic [4:0]         read0_shift;
  logic [TAG_W-1:0]   read0_tag;
  logic               read1_valid;
  logic               read1_set;
  logic               read1_last;
  logic [15:0]        read1_bitmap;
  logic [4:0]         read1_count;
  logic [4:0]         read1_shift;
  logic [TAG_W-1:0]   read1_tag;
  logic               read2_valid;
  logic               read2_set;
  logic               read2_last;
  logic [15:0]        read2_bitmap;
  logic [4:0]         read2_count;
  logic [1:0]         read2_shift;
  logic [TAG_W-1:0]   read2_tag;
  logic [8*WINDOW_BYTES-1:0] read2_window;
  logic [15:0]        read2_byte_mask;

  assign head_count = {1'b0, queue_ones_low[0]} + {1'b0, queue_ones_high[0]};

  // Read only as far ahead as the skid buffer can absorb every read in flight.
  assign in_flight = {2'b00, read0_valid} + {2'b00, read1_valid} + {2'b00, read2_valid};
  assign pipe_room = ({1'b0, skid_count} + {1'b0, in_flight}) <= 4'(SKID_DEPTH - 1);
  assign start_allowed = !queue_first[0] || ctrl_enable;
  assign issue = (queue_count != 4'd0) && pipe_room && start_allowed && !bist_active;

  assign drain_start = issue && queue_first[0];
  assign drain_done = issue && queue_last[0];
  assign drain_id = queue_set[0];

  always_ff @(posedge clk) begin
    if (!rst_n || bist_end) begin
      offset <= '0;
    end else if (issue) begin
      if (queue_last[0]) begin
        offset <= '0;
      end else begin
        offset <= offset + {8'd0, head_count};
      end
    end
  end

  // Words w and w+1 sit in opposite banks: bank 1 holds w>>1, bank 0 one further when w is odd.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_read_enable <= '0;
      read0_valid <= 1'b0;
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      value_read_enable <= {issue && queue_set[0], issue && !queue_set[0]};
      read0_valid <= issue;
      read1_valid <= read0_valid;
      read2_valid <= read1_valid;
    end
  end

  // The tag travels with the read because a drained set can start to refill
  // while its last packets are still in this pipeline.
  always_ff @(posedge clk) begin
    if (issue) begin
      value_read_address0 <= offset[12:5] + {7'd0, offset[4]};
      value_read_address1 <= offset[12:5];
    end
    read0_set <= queue_set[0];
    read0_last <= queue_last[0];
    read0_bitmap <= queue_bitmap[0];
    read0_count <= head_count;
    read0_shift <= offset[4:0];
    read0_tag <= queue_set[0] ? set1_tag : set0_tag;
    read1_set <= read0_set;
    read1_last <= read0_last;
    read1_bitmap <= read0_bitmap;
    read1_count <= read0_count;
    read1_shift <= read0_shift;
    read1_tag <= read0_tag;
  end

  // READ DATA REGISTER
  logic [127:0] bank0_word;
  logic [127:0] bank1_word;
  logic [247:0] window;                 // byte 31 is never part of a packet
  logic [8*WINDOW_BYTES-1:0] window_coarse;
  logic [15:0]  byte_mask;

  assign bank0_word = read1_set ? value_read_data[383:256] : value_read_data[127:0];
  assign bank1_word = read1_set ? value_read_data[511:384] : value_read_data[255:128];
  assign window = read1_shift[4] ? {bank0_word[119:0], bank1_word} : {bank1_word[119:0], bank0_word};

  always_comb begin
    case (read1_shift[3:2])
      2'd0: window_coarse = window[0 +: 8*WINDOW_BYTES];
      2'd1: window_coarse = window[32 +: 8*WINDOW_BYTES];
      2'd2: window_coarse = window[64 +: 8*WINDOW_BYTES];
      default: window_coarse = window[96 +: 8*WINDOW_BYTES];
    endcase
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      byte_mask[k] = (5'(k) < read1_count);
    end
  end

  always_ff @(posedge clk) begin
    read2_set <= read1_set;
    read2_last <= read1_last;
    read2_bitmap <= read1_bitmap;
    read2_count <= read1_count;
    read2_shift <= read1_shift[1:0];
    read2_tag <= read1_tag;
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
  assign packet_set = read2_set;
  assign packet_last = read2_last;
  assign packet_bitmap = read2_bitmap;
  assign packet_count = read2_count;
  assign packet_tag = read2_tag;

endmodule
