`timescale 1ns/1ps

module mcast_tile_xsim;

  import mcast_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int CYCLE_LIMIT = 2000;

  // DUT PORTS
  logic                                   clk = 1'b0;
  logic                                   rst_n = 1'b0;
  logic                                   pkt_valid = 1'b0;
  logic                                   pkt_last = 1'b0;
  logic [CORES_PER_TILE-1:0]              pkt_mask = '0;
  logic [BITMAP_W-1:0]                    pkt_bitmap = '0;
  logic [COUNT_W-1:0]                     pkt_count = '0;
  logic [VALUES_W-1:0]                    pkt_values = '0;
  logic [TAG_W-1:0]                       pkt_tag = '0;
  logic [CORES_PER_TILE-1:0]              pkt_free;
  logic [CORES_PER_TILE-1:0]              credit_err;
  logic [CORES_PER_TILE-1:0]              link_valid;
  logic [CORES_PER_TILE*FLIT_W-1:0]       link_data;
  logic [CORES_PER_TILE*LINK_BYTES_W-1:0] link_bytes;
  logic [CORES_PER_TILE-1:0]              link_last;
  logic [CORES_PER_TILE*TAG_W-1:0]        link_tag;
  logic [CORES_PER_TILE-1:0]              link_credit = '0;
  logic [CORES_PER_TILE-1:0]              link_ready;
  logic                                   scan_en = 1'b0;
  logic [TILE_CHAINS-1:0]                 scan_in = '0;
  logic [TILE_CHAINS-1:0]                 scan_out;

  mcast_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pkt_valid   (pkt_valid),
    .pkt_last    (pkt_last),
    .pkt_mask    (pkt_mask),
    .pkt_bitmap  (pkt_bitmap),
    .pkt_count   (pkt_count),
    .pkt_values  (pkt_values),
    .pkt_tag     (pkt_tag),
    .pkt_free    (pkt_free),
    .credit_err  (credit_err),
    .link_valid  (link_valid),
    .link_data   (link_data),
    .link_bytes  (link_bytes),
    .link_last   (link_last),
    .link_tag    (link_tag),
    .link_credit (link_credit),
    .link_ready  (link_ready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCK
  // Cycle c follows the c-th rising edge. The bench drives and samples at falling edges.
  int cycle = 0;

  initial begin
    forever begin
      #0.5 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // RESET STATE
  bit watch = 1'b0;
  bit in_reset = 1'b0;
  int reset_edges = 0;

  localparam int LINK_CORES = CORES_PER_TILE;

  `include "mcast_link_cores.svh"

  // VERDICT
  int errors = 0;
  string case_name = "a";

  function automatic void fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors == 20) begin
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    $display("flits %0d and %0d, last flits %0d and %0d", flits[0], flits[1], last_flits[0], last_flits[1]);
    if (errors == 0) begin
      $display("XSIM mcast_tile case %s PASS", case_name);
    end else begin
      $display("XSIM mcast_tile case %s FAIL %0d errors", case_name, errors);
    end
    $finish;
  endfunction

  initial begin
    @(posedge clk iff cycle == CYCLE_LIMIT);
    fail("time limit reached");
    finish_run();
  end

  // CONTROL OUTPUTS
  // Checked at every falling edge once the first reset has had two edges.
  always @(posedge clk) begin
    reset_edges <= in_reset ? reset_edges + 1 : 0;
  end

  always @(negedge clk) begin
    if (watch) begin
      if ($isunknown({link_valid, link_ready, pkt_free, credit_err})) begin
        fail($sformatf("unknown control output: link_valid %b link_ready %b pkt_free %b credit_err %b",
                       link_valid, link_ready, pkt_free, credit_err));
      end
      if (in_reset && reset_edges >= 2 && (link_valid !== '0 || link_ready !== '0 || pkt_free !== '0)) begin
        fail($sformatf("port active in reset: link_valid %b link_ready %b pkt_free %b", link_valid, link_ready, pkt_free));
      end
    end
  end

  // STIMULUS
  function automatic logic [VALUES_W-1:0] group_values(input int index);
    logic [VALUES_W-1:0] values;
    for (int i = 0; i < GROUP_BYTES; i++) begin
      values[8*i +: 8] = 8'((index * 37 + i * 11) % 255 + 1);
    end
    return values;
  endfunction

  task automatic send_packets(input int first, input int count, input logic [CORES_PER_TILE-1:0] mask);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      pkt_valid = 1'b1;
      pkt_last = n == count - 1;
      pkt_mask = mask;
      pkt_bitmap = 16'hFFFF;
      pkt_count = 5'd16;
      pkt_values = group_values(first + n);
      pkt_tag = 3'(first);
      for (int core = 0; core < CORES_PER_TILE; core++) begin
        if (mask[core]) expect_packet(core, pkt_values);
      end
    end
    @(negedge clk);
    pkt_valid = 1'b0;
    pkt_last = 1'b0;
    pkt_mask = '0;
  endtask

  // The packet bus and the credits are unknown while rst_n is low, and idle from the release on.
  function automatic void inputs_unknown();
    pkt_valid = 1'bx;
    pkt_last = 1'bx;
    pkt_mask = 'x;
    pkt_bitmap = 'x;
    pkt_count = 'x;
    pkt_values = 'x;
    pkt_tag = 'x;
  endfunction

  function automatic void inputs_idle();
    pkt_valid = 1'b0;
    pkt_last = 1'b0;
    pkt_mask = '0;
    pkt_bitmap = '0;
    pkt_count = '0;
    pkt_values = '0;
    pkt_tag = '0;
  endfunction

  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    inputs_unknown();
    repeat (cycles) @(negedge clk);
    forget_streams();
    rst_n = 1'b1;
    in_reset = 1'b0;
    inputs_idle();
  endtask

  // Link ready must rise LINK_READY_DELAY cycles after the first cycle out of reset.
  task automatic wait_link_ready();
    int start;
    start = cycle;
    while (link_ready !== '1 && cycle < start + 4 * LINK_READY_DELAY) @(negedge clk);
    if (link_ready !== '1) begin
      fail("link_ready did not rise");
    end else if (cycle - start != LINK_READY_DELAY) begin
      fail($sformatf("link_ready rose %0d cycles after reset, expected %0d", cycle - start, LINK_READY_DELAY));
    end
  endtask

  task automatic drain(input int cycles);
    int start;
    start = cycle;
    while ((expected[0].size() != 0 || expected[1].size() != 0) && cycle < start + cycles) @(negedge clk);
    for (int core = 0; core < CORES_PER_TILE; core++) begin
      if (expected[core].size() != 0) begin
        fail($sformatf("core %0d still waits for %0d bytes", core, expected[core].size()));
      end
    end
  endtask

  // CASES
  // a: reset from the unknown start, then a short stream to both cores.
  // c: as a, then the reset again in mid-stream and a new stream after it.
  initial begin
    void'($value$plusargs("case=%s", case_name));
    if (case_name != "a" && case_name != "c") begin
      fail($sformatf("unknown case %s", case_name));
      finish_run();
    end

    in_reset = 1'b1;
    inputs_unknown();
    repeat (2) @(negedge clk);
    watch = 1'b1;
    apply_reset(RESET_CYCLES);
    wait_link_ready();
    credits_due = '{8, 8};
    send_packets(0, 4, 2'b11);
    drain(100);
    if (last_flits[0] != 1 || last_flits[1] != 1) begin
      fail($sformatf("last flits %0d and %0d, expected one each", last_flits[0], last_flits[1]));
    end

    if (case_name == "c") begin
      credits_due = '{3, 40};
      fork
        send_packets(8, 12, 2'b11);
      join_none
      repeat (9) @(negedge clk);
      disable fork;
      apply_reset(4);
      wait_link_ready();
      flits = '{0, 0};
      credits_due = '{8, 8};
      send_packets(20, 3, 2'b01);
      drain(100);
      if (flits[0] != 3 || flits[1] != 0) begin
        fail($sformatf("after the second reset cores saw %0d and %0d flits, expected 3 and 0", flits[0], flits[1]));
      end
    end

    repeat (20) @(negedge clk);
    finish_run();
  end

endmodule
