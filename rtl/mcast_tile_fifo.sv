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

  localparam int CONTROL_W = 1 + COUNT_W;
  localparam int PAYLOAD_W = TAG_W + FLIT_W;
  localparam int ENTRY_W = CONTROL_W + PAYLOAD_W;
  localparam int USED_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]   write_slot;         // one-hot
  logic [DEPTH-1:0]   read_slot;          // one-hot
  logic [USED_W-1:0]  used;
  logic               empty;
  logic               push;
  logic               unload;
  logic [USED_W-1:0]  used_next;
  logic [ENTRY_W-1:0] in_entry;
  logic [PAYLOAD_W-1:0] stored_payload;
  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [DEPTH-1:0]   entry_clk;
  logic [DEPTH-1:0]   second_slot;
  logic [CONTROL_W-1:0] second_control;
  logic               stored_last;        // copy of the stored head's last and count
  logic [COUNT_W-1:0] stored_count;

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
    stored_payload = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      stored_payload = stored_payload | (entry[slot][PAYLOAD_W-1:0] & {PAYLOAD_W{read_slot[slot]}});
    end
  end

  // HEAD LAST AND COUNT
  // The stored head's last and count are kept in a register, loaded from the entry behind the
  // head as it is popped, so the aligner's flit decision does not wait for the read mux.
  assign second_slot = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};

  always_comb begin
    second_control = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      second_control = second_control | (entry[slot][ENTRY_W-1:PAYLOAD_W] & {CONTROL_W{second_slot[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (empty || (unload && used == USED_W'(1))) begin
      stored_last <= in_last;
      stored_count <= in_count;
    end else if (unload) begin
      {stored_last, stored_count} <= second_control;
    end
  end

  assign head_valid = in_valid | ~empty;
  assign head_last = empty ? in_last : stored_last;
  assign head_count = empty ? in_count : stored_count;
  assign {head_tag, head_bytes} = empty ? in_entry[PAYLOAD_W-1:0] : stored_payload;

endmodule
