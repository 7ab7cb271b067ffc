`timescale 1ns/1ps

module mcast_bist_tap;

  `include "mcast_top_harness.svh"

  localparam int CYCLE_LIMIT = 40000;
  localparam int POLL_CYCLES = 600;
  localparam int POLLS = 10;

  // Macro order of the pass flags.
  localparam string MACROS [6] = '{"u_set0_value0", "u_set0_value1", "u_set0_bitmap",
                                   "u_set1_value0", "u_set1_value1", "u_set1_bitmap"};

  initial begin
    @(posedge clk iff cycle == CYCLE_LIMIT);
    fail("time limit reached");
    finish_run();
  end

  initial begin
    string faulty;
    string injected;
    logic [5:0] pass_expected;
    logic [31:0] shifted;
    logic [7:0] status;
    int polls;

    verdict_name = "BIST mcast_top";
    pass_expected = '1;
    faulty = "";
    if ($value$plusargs("expect_fault=%s", faulty)) begin
      for (int macro = 0; macro < 6; macro++) begin
        if (MACROS[macro] == faulty) pass_expected[macro] = 1'b0;
      end
      if (pass_expected == '1) fail($sformatf("no macro %s", faulty));
    end

    // RESET
    // trst_n is held past the release of rst_n, so the test control register sees the TAP in reset.
    trst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (30) @(negedge clk);
    trst_n = 1'b1;
    repeat (10) @(negedge clk);
    tap_idle();

    // START
    tap_ir(IR_BIST_START);
    tap_dr(1, 32'h1, shifted);
    $display("BIST_START 1 at cycle %0d", cycle);

    // STATUS
    // {refused, done, pass[5:0]}, polled until done.
    polls = 0;
    do begin
      repeat (POLL_CYCLES) @(negedge clk);
      tap_ir(IR_BIST_STATUS);
      tap_dr(8, 32'h0, shifted);
      status = shifted[7:0];
      polls++;
    end while (status[6] !== 1'b1 && polls < POLLS);
    $display("BIST_STATUS %b at cycle %0d after %0d reads: refused %b done %b pass %b", status, cycle, polls,
             status[7], status[6], status[5:0]);

    if (status !== {2'b01, pass_expected}) begin
      fail($sformatf("BIST_STATUS %b, expected %b", status, {2'b01, pass_expected}));
    end
    expect_read(ADDR_STATUS, {18'h0, pass_expected, 8'hC0}, 32'h0000_3FC0);

    // END
    // Clearing the selection ends the run. Both sets read EMPTY, CONTENTS_LOST is set, and done
    // and the flags hold.
    tap_ir(IR_BIST_START);
    tap_dr(1, 32'h0, shifted);
    repeat (20) @(negedge clk);
    expect_read(ADDR_STATUS, {18'h0, pass_expected, 8'h80}, 32'h0000_3FCF);
    expect_read(ADDR_ERROR, 32'h0000_0004, 32'h0000_0006);

    if ($value$plusargs("sram_fault=%s", injected) && mcast_bist_fault::faulty_macros != 1) begin
      fail($sformatf("+sram_fault=%s found %0d macros", injected, mcast_bist_fault::faulty_macros));
    end
    finish_run();
  end

endmodule
