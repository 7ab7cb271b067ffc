// Packet root: per-core credits, skid buffer, issue into the root register and stall flags.
module mcast_root
  import mcast_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // PACKETS FROM THE READER
  input  logic                 packet_valid,
  input  logic                 packet_last,
  input  logic [MASK_W-1:0]    packet_mask,
  input  logic [BITMAP_W-1:0]  packet_bitmap,
  input  logic [COUNT_W-1:0]   packet_count,
  input  logic [VALUES_W-1:0]  packet_values,
  input  logic [TAG_W-1:0]     packet_tag,
  output logic                 packet_taken,

  // CREDIT RETURN FROM THE TILES
  input  logic [NUM_CORES-1:0] pkt_free,

  // ROOT REGISTER
  output logic                 root_valid,
  output logic                 root_last,
  output logic [MASK_W-1:0]    root_mask,
  output logic [BITMAP_W-1:0]  root_bitmap,
  output logic [COUNT_W-1:0]   root_count,
  output logic [VALUES_W-1:0]  root_values,
  output logic [TAG_W-1:0]     root_tag,

  // EVENTS
  output logic                 issued,
  output logic [NUM_CORES-1:0] stall,
  output logic [NUM_CORES-1:0] backlog               // fewer credits than the loop needs
);

  localparam int SKID_DEPTH = 4;
  localparam int CREDIT_W = 4;

  // SKID BUFFER
  logic                skid_last [SKID_DEPTH];
  logic [MASK_W-1:0]   skid_mask [SKID_DEPTH];
  logic [BITMAP_W-1:0] skid_bitmap [SKID_DEPTH];
  logic [COUNT_W-1:0]  skid_count_field [SKID_DEPTH];
  logic [VALUES_W-1:0] skid_values [SKID_DEPTH];
  logic [TAG_W-1:0]    skid_tag [SKID_DEPTH];
  logic [1:0]          skid_head;
  logic [1:0]          skid_tail;
  logic [2:0]          skid_count;
  logic                skid_empty;
  logic                skid_push;
  logic                skid_pop;

  assign skid_empty = (skid_count == 3'd0);

  // CANDIDATE
  logic                candidate_valid;
  logic                candidate_last;
  logic [MASK_W-1:0]   candidate_mask;
  logic [BITMAP_W-1:0] candidate_bitmap;
  logic [COUNT_W-1:0]  candidate_count;
  logic [VALUES_W-1:0] candidate_values;
  logic [TAG_W-1:0]    candidate_tag;

  always_comb begin
    if (skid_empty) begin
      candidate_valid = packet_valid;
      candidate_last = packet_last;
      candidate_mask = packet_mask;
      candidate_bitmap = packet_bitmap;
      candidate_count = packet_count;
      candidate_values = packet_values;
      candidate_tag = packet_tag;
    end else begin
      candidate_valid = 1'b1;
      candidate_last = skid_last[skid_head];
      candidate_mask = skid_mask[skid_head];
      candidate_bitmap = skid_bitmap[skid_head];
      candidate_count = skid_count_field[skid_head];
      candidate_values = skid_values[skid_head];
      candidate_tag = skid_tag[skid_head];
    end
  end

  // ISSUE
  logic [CREDIT_W-1:0]  credit [NUM_CORES];
  logic [NUM_CORES-1:0] has_credit;
  logic [NUM_CORES-1:0] lacking;
  logic                 issue;
  logic                 send;

  always_comb begin
    for (int c = 0; c < NUM_CORES; c++) begin
      has_credit[c] = (credit[c] != '0);
    end
  end

  assign lacking = candidate_mask & ~has_credit;
  assign issue = candidate_valid && (lacking == '0);

  // An all-zero mask is consumed here and never reaches the tree.
  assign send = issue && (candidate_mask != '0);

  assign packet_taken = issue;
  assign skid_push = packet_valid && !(skid_empty && issue);
  assign skid_pop = !skid_empty && issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
    end else begin
      if (skid_push) begin
        skid_tail <= skid_tail + 2'd1;
      end
      if (skid_pop) begin
        skid_head <= skid_head + 2'd1;
      end
      skid_count <= skid_count + {2'b00, skid_push} - {2'b00, skid_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_last[skid_tail] <= packet_last;
      skid_mask[skid_tail] <= packet_mask;
      skid_bitmap[skid_tail] <= packet_bitmap;
      skid_count_field[skid_tail] <= packet_count;
      skid_values[skid_tail] <= packet_values;
      skid_tag[skid_tail] <= packet_tag;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CORES; c++) begin
      if (!rst_n) begin
        credit[c] <= CREDIT_W'(FIFO_DEPTH);
      end else begin
        credit[c] <= credit[c] + CREDIT_W'(pkt_free[c]) - CREDIT_W'(issue && candidate_mask[c]);
      end
    end
  end

  // BACKLOG FLAGS
  // At one packet a cycle the issue in progress holds one of the six credits
  // that the loop needs, so the counter rests at FIFO_DEPTH - 5 with an empty
  // FIFO. A count of FIFO_DEPTH - 6 or less therefore shows a packet waiting
  // in the FIFO, and the last packet of a backlog would stay there with a
  // strict compare against FIFO_DEPTH - 6.
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CORES; c++) begin
      if (!rst_n) begin
        backlog[c] <= 1'b0;
      end else begin
        backlog[c] <= (credit[c] <= CREDIT_W'(FIFO_DEPTH - 6));
      end
    end
  end

  // ROOT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    root_last <= candidate_last;
    root_mask <= candidate_mask;
    root_bitmap <= candidate_bitmap;
    root_count <= candidate_count;
    root_values <= candidate_values;
    root_tag <= candidate_tag;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      stall <= '0;
    end else begin
      issued <= send;
      stall <= candidate_valid ? lacking : '0;
    end
  end

  // The reader keeps every read in flight inside the skid buffer.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(skid_push && !skid_pop && skid_count == 3'(SKID_DEPTH)));
    end
  end

endmodule
