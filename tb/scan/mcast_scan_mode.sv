`timescale 1ns/1ps

module mcast_scan_mode;

  import mcast_pkg::*;

  `include "scan_chains.svh"
  `include "scan_mode_probes.svh"

  localparam real PERIOD_NS = 10.0;             // 100 MHz shift clock, also used for reset and TAP access
  localparam real TCK_PERIOD_NS = 20.0;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              axi_phase = 1'b0;
  logic              tck = 1'b0;
  logic              tms = 1'b1;
  logic              tdi = 1'b0;
  logic              tdo;
  logic              trst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DUT
  mcast_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_phase     (axi_phase),
    .act_valid     (1'b0),
    .act_ready     (),
    .act_data      ('0),
    .act_last      (1'b0),
    .link_valid    (),
    .link_data     (),
    .link_bytes    (),
    .link_last     (),
    .link_tag      (),
    .link_credit   ('0),
    .link_ready    (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  bit tck_running = 1'b1;
  int cycle = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    axi_phase <= cycle[0];
  end

  initial begin
    #3.3;
    forever begin
      #(TCK_PERIOD_NS / 2.0) tck = tck_running ? ~tck : 1'b0;
    end
  end

  `include "mcast_tap_driver.svh"

  // VERDICT
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // NETLIST PROBES
  // The flops are named by the check's make rule, which fails when the netlist lacks one.
  logic reset_sync_n;
  logic tap_valid;
  logic test_mode;

  assign reset_sync_n = !`RESET_SYNC_QN;
  assign tap_valid = !`TAP_VALID_QN;
  assign test_mode = !`TEST_MODE_QN;

  // SHIFT WATCH
  // Any change of the probes while the chains shift is caught, not only their value at clock edges.
  bit shifting = 1'b0;
  int shift = 0;
  int reset_first = -1;                         // first shift with the synchronized reset not high
  logic reset_first_value = 1'b1;
  int reset_low = -1;                           // first shift with it low
  int reset_shifts = 0;
  int test_mode_lost = -1;
  int tap_valid_lost = -1;

  always @(reset_sync_n or test_mode or tap_valid) begin
    if (shifting) begin
      if (reset_sync_n !== 1'b1 && reset_first < 0) begin
        reset_first = shift;
        reset_first_value = reset_sync_n;
      end
      if (reset_sync_n === 1'b0 && reset_low < 0) reset_low = shift;
      if (test_mode !== 1'b1 && test_mode_lost < 0) test_mode_lost = shift;
      if (tap_valid !== 1'b1 && tap_valid_lost < 0) tap_valid_lost = shift;
    end
  end

  always @(posedge clk) begin
    if (shifting && reset_sync_n !== 1'b1) reset_shifts++;
  end

  // BIST REQUEST
  // A request is refused while test mode is set and ignored while the test control register has
  // not seen the TAP in reset since the last synchronized reset. Only a refusal sets the refused bit.
  task automatic bist_request(output logic [7:0] status);
    logic [31:0] shifted;
    tap_ir(IR_BIST_START);
    tap_dr(1, 32'h1, shifted);
    repeat (8) @(negedge clk);
    tap_dr(1, 32'h0, shifted);
    repeat (8) @(negedge clk);
    tap_ir(IR_BIST_STATUS);
    tap_dr(8, 32'h0, shifted);
    status = shifted[7:0];
  endtask

  // SEQUENCE
  int longest;
  int out_errors [CHAINS];
  int out_first [CHAINS];

  initial begin
    logic [31:0] shifted;
    logic [7:0] status;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      out_errors[chain] = 0;
      out_first[chain] = -1;
    end

    // RESET
    // trst_n is held past the release of the synchronized reset, so tap_valid is set.
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    trst_n = 1'b1;
    repeat (5) @(negedge clk);
    if (reset_sync_n !== 1'b1 || tap_valid !== 1'b1) begin
      fail($sformatf("after reset the synchronized reset is %b and tap_valid %b, expected 1 and 1",
                     reset_sync_n, tap_valid));
    end
    tap_idle();

    // SCAN MODE
    tap_ir(IR_SCAN_MODE);
    tap_dr(1, 32'h1, shifted);
    if (shifted[0] !== 1'b0) fail($sformatf("SCAN_MODE captured %b after the TAP reset, expected 0", shifted[0]));
    repeat (3) @(negedge clk);
    tap_dr(1, 32'h1, shifted);
    if (shifted[0] !== 1'b1) fail($sformatf("SCAN_MODE captured %b after loading 1", shifted[0]));
    $display("cycle %0d: SCAN_MODE loaded with 1, test_mode %b", cycle, test_mode);

    // The block is idle after reset, so BIST is allowed and only test mode can refuse it.
    bist_request(status);
    $display("cycle %0d: BIST_STATUS %b before the shift", cycle, status);
    if (status[7] !== 1'b1) fail($sformatf("BIST_STATUS %b before the shift, a request in test mode was not refused", status));
    if (test_mode !== 1'b1) fail($sformatf("test_mode is %b before the shift", test_mode));

    // SHIFT
    // The longest chain's length of zeros and then of ones, so every chain is filled with each.
    // The flops drive their chains from QN, so each value reaches every flop in one of the two loads.
    tck_running = 1'b0;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    shifting = 1'b1;
    for (shift = 0; shift < 2 * longest; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (shift >= CHAIN_LENGTH[chain]) begin
          expected = (shift - CHAIN_LENGTH[chain] >= longest) ^ CHAIN_INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            out_errors[chain]++;
            if (out_first[chain] < 0) out_first[chain] = shift;
          end
        end
        scan_in[chain] = shift >= longest;
      end
      @(negedge clk);
    end
    shifting = 1'b0;
    $display("cycle %0d: %0d chains shifted %0d zeros and %0d ones, test_mode %b, synchronized reset %s",
             cycle, CHAINS, longest, longest, test_mode, reset_first < 0 ? "never asserted" : "asserted");

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (out_errors[chain] != 0) begin
        fail($sformatf("chain %0d: %0d wrong bits at scan_out from shift %0d, defined length %0d",
                       chain, out_errors[chain], out_first[chain], CHAIN_LENGTH[chain]));
      end
    end
    if (reset_first >= 0) begin
      fail($sformatf("synchronized reset went to %b at shift %0d and was asserted from shift %0d, %0d shifts in all, with rst_n high",
                     reset_first_value, reset_first, reset_low, reset_shifts));
    end
    if (tap_valid_lost >= 0) fail($sformatf("tap_valid cleared at shift %0d", tap_valid_lost));
    if (test_mode_lost >= 0) fail($sformatf("test mode cleared at shift %0d", test_mode_lost));

    // STATUS THROUGH THE TAP
    // scan_en stays high and scan_in at 1, so the shifted state holds while the TAP is read.
    tck_running = 1'b1;
    tap_ir(IR_SCAN_MODE);
    tap_dr(1, 32'h1, shifted);
    if (shifted[0] !== 1'b1) fail($sformatf("SCAN_MODE captured %b after the shift", shifted[0]));
    bist_request(status);
    $display("cycle %0d: BIST_STATUS %b after the shift, test_mode %b", cycle, status, test_mode);
    if (status[7] !== 1'b1) begin
      fail($sformatf("BIST_STATUS %b after the shift, the request was not refused, so test mode was lost", status));
    end
    if (test_mode !== 1'b1) fail($sformatf("test_mode is %b at the end", test_mode));

    $display("SCAN_MODE mcast_top %s", errors == 0 ? "PASS" : $sformatf("FAIL %0d errors", errors));
    $finish;
  end

endmodule
