// Packer: appends packet values to the staging register and writes full words and bitmap pairs.
module mcast_packer
  import mcast_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // PACKETS FROM THE COMPACTOR
  input  logic                packet_valid,
  input  logic                packet_set,
  input  logic                packet_close,
  input  logic [BITMAP_W-1:0] packet_bitmap,
  input  logic [COUNT_W-1:0]  packet_count,
  input  logic [VALUES_W-1:0] packet_values,
  input  logic                bist_end,

  // SRAM WRITES
  output logic                write_set,
  output logic                write0_enable,      // value bank 0
  output logic [7:0]          write0_address,
  output logic [127:0]        write0_data,
  output logic                write1_enable,      // value bank 1
  output logic [7:0]          write1_address,
  output logic [127:0]        write1_data,
  output logic                bitmap_write_enable,
  output logic [7:0]          bitmap_write_address,
  output logic [31:0]         bitmap_write_data,

  // SET CONTROL
  output logic                stored,
  output logic                stored_set,
  output logic                fill_done,
  output logic                fill_done_set,

  // HAND-OFF TO THE READER, WITH FILL_DONE
  output logic [31:0]         first_word,          // bitmap word 0 of the tile
  output logic [8:0]          closing_index,       // packet index of the closing packet
  output logic                tail_mark            // the tile ends in a tail flit
);

  // STAGING
  logic [3:0]   level;                  // bytes waiting in the residue
  logic [127:0] residue;
  logic [8:0]   word_index;             // next value word of the tile
  logic [8:0]   packet_index;
  logic [15:0]  bitmap_low;             // even packet waiting for its pair

  logic [255:0] shifted;
  logic [255:0] merged;
  logic [5:0]   total;
  logic         word_full;
  logic         low_write;
  logic         high_write;

  assign shifted = {128'd0, packet_values} << (8 * level);

  always_comb begin
    merged = shifted;
    for (int k = 0; k < 16; k++) begin
      if (4'(k) < level) begin
        merged[8*k +: 8] = residue[8*k +: 8];
      end
    end
  end

  assign total = {2'b00, level} + {1'b0, packet_count};
  assign word_full = total[5] || total[4];
  assign low_write = packet_valid && (word_full || (packet_close && total != 6'd0));
  assign high_write = packet_valid && word_full && packet_close && (total[3:0] != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || bist_end) begin
      level <= '0;
      word_index <= '0;
      packet_index <= '0;
    end else if (packet_valid) begin
      if (packet_close) begin
        level <= '0;
        word_index <= '0;
        packet_index <= '0;
      end else begin
        level <= total[3:0];
        word_index <= word_index + {8'd0, word_full};
        packet_index <= packet_index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_valid) begin
      residue <= word_full ? merged[255:128] : merged[127:0];
      if (!packet_index[0]) begin
        bitmap_low <= packet_bitmap;
      end
    end
  end

  // FIRST BITMAP WORD
  logic [31:0] bitmap_pair;
  logic [31:0] first_pair;              // bitmap word 0 once both its packets are in
  logic        first_word_now;

  assign bitmap_pair = packet_index[0] ? {packet_bitmap, bitmap_low} : {16'd0, packet_bitmap};
  assign first_word_now = (packet_index[8:1] == 8'd0);

  always_ff @(posedge clk) begin
    if (packet_valid && first_word_now) begin
      first_pair <= bitmap_pair;
    end
  end

  assign first_word = first_word_now ? bitmap_pair : first_pair;
  assign closing_index = packet_index;

  // TAIL MARK
  // The aligner's residue before the last packet is the tile's byte count
  // modulo 18, and the last packet overflows it when the two exceed a flit.
  logic [4:0] flit_bytes;               // bytes of the tile so far, modulo 18
  logic [5:0] flit_sum;

  assign flit_sum = {1'b0, flit_bytes} + 6'd2 + {1'b0, packet_count};
  assign tail_mark = (flit_sum > 6'(FLIT_BYTES));

  always_ff @(posedge clk) begin
    if (!rst_n || bist_end) begin
      flit_bytes <= '0;
    end else if (packet_valid) begin
      if (packet_close) begin
        flit_bytes <= '0;
      end else if (flit_sum >= 6'(FLIT_BYTES)) begin
        flit_bytes <= 5'(flit_sum - 6'(FLIT_BYTES));
      end else begin
        flit_bytes <= flit_sum[4:0];
      end
    end
  end

  // WRITE REGISTERS
  // The low half of the window goes to word w, the high half to w+1 in the other bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write0_enable <= 1'b0;
      write1_enable <= 1'b0;
      bitmap_write_enable <= 1'b0;
    end else begin
      write0_enable <= word_index[0] ? high_write : low_write;
      write1_enable <= word_index[0] ? low_write : high_write;
      bitmap_write_enable <= packet_valid && (packet_index[0] || packet_close);
    end
  end

  always_ff @(posedge clk) begin
    if (packet_valid) begin
      write_set <= packet_set;
      write0_address <= word_index[8:1] + {7'd0, word_index[0]};
      write1_address <= word_index[8:1];
      write0_data <= word_index[0] ? merged[255:128] : merged[127:0];
      write1_data <= word_index[0] ? merged[127:0] : merged[255:128];
      bitmap_write_address <= packet_index[8:1];
      bitmap_write_data <= bitmap_pair;
    end
  end

  // Counts and states move at the edge that loads the write registers, and
  // the reader takes the first bitmap word at the closing edge.
  assign stored = packet_valid;
  assign stored_set = packet_set;
  assign fill_done = packet_valid && packet_close;
  assign fill_done_set = packet_set;

endmodule
