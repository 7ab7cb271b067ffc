// Packet FIFO of one core port, bypassed while it is empty.
module mcast_tile_fifo
  import mcast_pkg::*;
#(
  parameter int DEPTH = FIFO_DEPTH
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // FROM THE INPUT REGISTER
  input  logic               in_valid,
  input  logic               in_last,
  input  logic [COUNT_W-1:0] in_count,
  input  logic [FLIT_W-1:0]  in_bytes,
  input  logic [TAG_W-1:0]   in_tag,

  // HEAD TO THE ALIGNER
  input  logic               pop,
  output logic               head_valid,
  output logic               head_last,
  output logic [COUNT_W-1:0] head_count,
  output logic [FLIT_W-1:0]  head_bytes,
  output logic [TAG_W-1:0]   head_tag
);

  localparam int ENTRY_W = 1 + COUNT_W + TAG_W + FLIT_W;
  localparam int USED_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]   write_slot;         // one-hot
  logic [DEPTH-1:0]   read_slot;          // one-hot
  logic [USED_W-1:0]  used;
  logic               empty;
  logic               push;
  logic               unload;
  logic [USED_W-1:0]  used_next;
  logic [ENTRY_W-1:0] in_entry;
  logic [ENTRY_W-1:0] stored_head;
  logic [ENTRY_W-1:0] head_entry;
  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [DEPTH-1:0]   entry_clk;

  // PUSH AND POP
  // A packet taken straight from the input register while the FIFO is empty is never written.
  assign push = in_valid & ~(empty & pop);
  assign unload = pop & ~empty;
  assign used_next = used + USED_W'(push) - USED_W'(unload);

  // POINTERS AND FILL LEVEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      used <= '0;
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (unload) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      used <= used_next;
      empty <= used_next == '0;
    end
  end

  // ENTRIES
  assign in_entry = {in_last, in_count, in_tag, in_bytes};

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    mcast_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push & write_slot[slot]) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[slot])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clk[slot]) begin
      stored <= in_entry;
    end

    assign entry[slot] = stored;
  end

  // HEAD SELECTION
  always_comb begin
    stored_head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      stored_head = stored_head | (entry[slot] & {ENTRY_W{read_slot[slot]}});
    end
  end

  // OVERFLOW CHECK
  // The root's credits allow at most DEPTH packets per core, so a push into a full FIFO means the
  // credit loop is broken upstream.
  overflow_check: assert property (@(posedge clk) disable iff (!rst_n) !(push && !unload && used == USED_W'(DEPTH)));

  assign head_entry = empty ? in_entry : stored_head;
  assign head_valid = in_valid | ~empty;
  assign {head_last, head_count, head_tag, head_bytes} = head_entry;

endmodule
