`timescale 1ns/1ps

module mcast_top_xsim;

  `include "mcast_top_harness.svh"

  localparam int RESET_CYCLES = 20;
  localparam int CYCLE_LIMIT = 20000;
  localparam logic [15:0] CORES = 16'h8001;

  string case_name = "a";

  initial begin
    @(posedge clk iff cycle == CYCLE_LIMIT);
    fail("time limit reached");
    finish_run();
  end

  // CONTROL OUTPUTS
  // Checked at every falling edge from the end of the first reset. tdo_en counts once the TAP
  // has been reset, which case b never does.
  bit watch = 1'b0;
  bit watch_tap = 1'b0;
  bit in_reset = 1'b0;
  int reset_edges = 0;
  int reset_axi_edges = 0;

  always @(posedge clk) begin
    reset_edges <= in_reset ? reset_edges + 1 : 0;
    reset_axi_edges <= !in_reset ? 0 : axi_phase ? reset_axi_edges + 1 : reset_axi_edges;
  end

  always @(negedge clk) begin
    if (watch) begin
      if ($isunknown({act_ready, link_valid, link_ready, link_last})) begin
        fail($sformatf("unknown port control: act_ready %b link_valid %b link_ready %b link_last %b",
                       act_ready, link_valid, link_ready, link_last));
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, s_axi_bresp, s_axi_rresp})) begin
        fail($sformatf("unknown AXI control: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp));
      end
      if (watch_tap && $isunknown(tdo_en)) begin
        fail("unknown tdo_en after the TAP reset");
      end
      if (in_reset && reset_edges >= 2 && (act_ready !== 1'b0 || link_valid !== '0 || link_ready !== '0)) begin
        fail($sformatf("port active in reset: act_ready %b link_valid %b link_ready %b", act_ready, link_valid, link_ready));
      end
      if (in_reset && reset_axi_edges >= 2 && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== '0) begin
        fail("AXI ready or valid high in reset");
      end
    end
  end

  localparam int LINK_CORES = NUM_CORES;

  `include "mcast_link_cores.svh"

  // STIMULUS
  function automatic logic [127:0] make_group(input int index);
    logic [127:0] group;
    for (int i = 0; i < GROUP_BYTES; i++) begin
      group[8*i +: 8] = 8'((index * 29 + i * 13) % 255 + 1);
    end
    return group;
  endfunction

  // An offer stops when rst_n falls, since a group offered then belongs to no stored tile.
  task automatic offer_tile(input int first, input int groups, input logic [15:0] cores);
    for (int n = 0; n < groups && !in_reset; n++) begin
      @(negedge clk);
      if (in_reset) break;
      act_valid = 1'b1;
      act_data = make_group(first + n);
      act_last = n == groups - 1;
      while (act_ready !== 1'b1 && !in_reset) @(negedge clk);
      if (in_reset) break;
      for (int core = 0; core < NUM_CORES; core++) begin
        if (cores[core]) expect_packet(core, act_data);
      end
    end
    @(negedge clk);
    if (!in_reset) begin
      act_valid = 1'b0;
      act_last = 1'b0;
    end
  endtask

  task automatic wait_link_ready();
    int start;
    start = cycle;
    while (link_ready !== '1 && cycle < start + 40) @(negedge clk);
    if (link_ready !== '1) fail("link_ready did not rise");
    credits_due = '{default: 16};
  endtask

  task automatic wait_drained(input int cycles);
    int start;
    bit waiting;
    start = cycle;
    do begin
      @(negedge clk);
      waiting = 1'b0;
      for (int core = 0; core < NUM_CORES; core++) begin
        waiting |= expected[core].size() != 0;
      end
    end while (waiting && cycle < start + cycles);
    for (int core = 0; core < NUM_CORES; core++) begin
      if (expected[core].size() != 0) fail($sformatf("core %0d still waits for %0d bytes", core, expected[core].size()));
    end
  endtask

  task automatic start_traffic(input logic [15:0] cores);
    expect_read(ADDR_ID, ID_VALUE, '1);
    expect_read(ADDR_STATUS, 32'h0, 32'h0000_00CF);
    expect_read(ADDR_COUNT0, 32'h0, 32'h0000_03FF);
    expect_read(ADDR_COUNT1, 32'h0, 32'h0000_03FF);
    axi_write(ADDR_MASK0, {16'h0, cores});
    axi_write(ADDR_MASK1, {16'h0, cores});
    axi_write(ADDR_CTRL, 32'h1);
  endtask

  // While rst_n is low every input but the clocks, the resets, axi_phase, scan_en and the TAP is
  // unknown, and it is idle from the release on.
  function automatic void inputs_unknown();
    act_valid = 1'bx;
    act_data = 'x;
    act_last = 1'bx;
    s_axi_awvalid = 1'bx;
    s_axi_awaddr = 'x;
    s_axi_wvalid = 1'bx;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_bready = 1'bx;
    s_axi_arvalid = 1'bx;
    s_axi_araddr = 'x;
    s_axi_rready = 1'bx;
  endfunction

  function automatic void inputs_idle();
    act_valid = 1'b0;
    act_data = '0;
    act_last = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
  endfunction

  // rst_n falls just after a falling edge of clk.
  task automatic assert_reset();
    @(negedge clk);
    #0.1;
    rst_n = 1'b0;
    in_reset = 1'b1;
    inputs_unknown();
  endtask

  task automatic release_reset();
    @(negedge clk);
    forget_streams();
    #0.1;
    rst_n = 1'b1;
    in_reset = 1'b0;
    inputs_idle();
  endtask

  // CASES
  // a: rst_n and trst_n from the unknown start, then a short tile to cores 0 and 15.
  // b: the TAP left unreset with tck idle, only rst_n, then the same tile.
  // c: as a, then rst_n alone in the middle of a long tile, and a new tile after it.
  initial begin
    void'($value$plusargs("case=%s", case_name));
    verdict_name = $sformatf("XSIM mcast_top case %s", case_name);
    if (case_name != "a" && case_name != "b" && case_name != "c") begin
      fail($sformatf("unknown case %s", case_name));
      finish_run();
    end

    // In case b the TAP flops keep their unknown start state throughout.
    trst_n = case_name == "b";
    tck_running = case_name != "b";
    in_reset = 1'b1;
    inputs_unknown();
    #0.2;
    repeat (RESET_CYCLES) @(negedge clk);
    watch = 1'b1;
    watch_tap = case_name != "b";
    @(negedge clk);
    release_reset();
    repeat (10) @(negedge clk);
    trst_n = 1'b1;

    wait_link_ready();
    start_traffic(CORES);
    offer_tile(0, 4, CORES);
    wait_drained(400);
    if (last_flits[0] != 1 || last_flits[15] != 1) begin
      fail($sformatf("last flits %0d at core 0 and %0d at core 15, expected one each", last_flits[0], last_flits[15]));
    end

    if (case_name == "c") begin
      fork
        offer_tile(100, 40, CORES);
      join_none
      repeat (60) @(negedge clk);
      $display("rst_n falls with %0d flits out at core 0 and %0d bytes still expected", flits[0] - 4, expected[0].size());
      assert_reset();
      repeat (RESET_CYCLES) @(negedge clk);
      release_reset();
      flits = '{default: 0};
      last_flits = '{default: 0};
      wait_link_ready();
      start_traffic(16'h0001);
      offer_tile(200, 3, 16'h0001);
      wait_drained(400);
      if (flits[0] != 3 || last_flits[0] != 1) begin
        fail($sformatf("after rst_n core 0 saw %0d flits and %0d last flits, expected 3 and 1", flits[0], last_flits[0]));
      end
    end

    for (int core = 1; core < NUM_CORES - 1; core++) begin
      if (flits[core] != 0) fail($sformatf("core %0d saw %0d flits, expected none", core, flits[core]));
    end
    repeat (20) @(negedge clk);
    $display("%0d flits checked by cycle %0d", flits_checked, cycle);
    finish_run();
  end

endmodule
