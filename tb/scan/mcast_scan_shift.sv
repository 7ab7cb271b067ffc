`timescale 1ns/1ps

module mcast_scan_shift;

  import mcast_pkg::*;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;             // 100 MHz shift clock
  localparam int WALK = 24;                     // bits around each walking bit beyond the chain length

  logic              clk = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DUT
  // The top holds its TAP in reset, and every other input is tied off.
`ifdef SCAN_TOP
  logic rst_n = 1'b0;

  mcast_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_phase     (1'b0),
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
    .tck           (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (),
    .tdo_en        (),
    .trst_n        (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  localparam string LEVEL = "mcast_top";
`else
  logic rst_n = 1'b0;

  mcast_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pkt_valid   (1'b0),
    .pkt_last    (1'b0),
    .pkt_mask    ('0),
    .pkt_bitmap  ('0),
    .pkt_count   ('0),
    .pkt_values  ('0),
    .pkt_tag     ('0),
    .pkt_free    (),
    .credit_err  (),
    .link_valid  (),
    .link_data   (),
    .link_bytes  (),
    .link_last   (),
    .link_tag    (),
    .link_credit ('0),
    .link_ready  (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  localparam string LEVEL = "mcast_tile";
`endif

  initial begin
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  // PATTERN
  // 0011 repeats fill the chain, then a walking 1, a walking 0 and 0011 again.
  function automatic int fill_bits(input int length);
    return ((length + 3) / 4) * 4;
  endfunction

  function automatic int pattern_bits(input int length);
    return fill_bits(length) + 2 * (length + WALK) + fill_bits(length);
  endfunction

  function automatic logic pattern(input int length, input int index);
    int bit_index;
    bit_index = index;
    if (bit_index < fill_bits(length)) return bit_index % 4 >= 2;
    bit_index -= fill_bits(length);
    if (bit_index < length + WALK) return bit_index == 8;
    bit_index -= length + WALK;
    if (bit_index < length + WALK) return bit_index != 8;
    bit_index -= length + WALK;
    if (bit_index < fill_bits(length)) return bit_index % 4 >= 2;
    return 1'b0;
  endfunction

  // SHIFT
  // Bit j enters before rising edge j, so scan_out shows bit j - L at the falling edge before bit j.
  int errors [CHAINS];
  int first_error [CHAINS];
  int walking_one [CHAINS];
  logic walking_value [CHAINS];
  logic run_value [CHAINS];
  int run_length [CHAINS];

  initial begin
    int shifts;
    int total_errors;

    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifts = pattern_bits(CHAIN_LENGTH[chain]) + CHAIN_LENGTH[chain] > shifts ?
               pattern_bits(CHAIN_LENGTH[chain]) + CHAIN_LENGTH[chain] : shifts;
      errors[chain] = 0;
      first_error[chain] = -1;
      walking_one[chain] = -1;
      walking_value[chain] = 1'bx;
      run_value[chain] = 1'bx;
      run_length[chain] = 0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    scan_en = 1'b1;
    @(negedge clk);

    for (int j = 0; j < shifts; j++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic seen;
        length = CHAIN_LENGTH[chain];
        seen = scan_out[chain] ^ CHAIN_INVERTED[chain];

        if (j >= length && j < pattern_bits(length) + length) begin
          if (seen !== pattern(length, j - length)) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = j;
          end
        end

        // The walking 1 is the first change after eight equal bits past the fill. It is found
        // whatever the polarity, so a chain that lost an inversion still gives its length.
        if (j > fill_bits(length) && walking_one[chain] < 0) begin
          if (run_length[chain] >= 8 && !$isunknown(seen) && seen !== run_value[chain]) begin
            walking_one[chain] = j - fill_bits(length) - 8;
            walking_value[chain] = seen;
          end
          run_length[chain] = seen === run_value[chain] ? run_length[chain] + 1 : 1;
          run_value[chain] = seen;
        end

        scan_in[chain] = j < pattern_bits(length) ? pattern(length, j) : 1'b0;
      end
      @(negedge clk);
    end

    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || walking_one[chain] != CHAIN_LENGTH[chain] || walking_value[chain] !== 1'b1) begin
        $error("chain %0d: %0d wrong bits from shift %0d, walking 1 out as %b after %0d shifts, defined length %0d",
               chain, errors[chain], first_error[chain], walking_value[chain], walking_one[chain], CHAIN_LENGTH[chain]);
        total_errors++;
      end else begin
        $display("chain %0d: %0d flops, output %s, pattern returned", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTED[chain] ? "inverted" : "true");
      end
    end

    $display("%0d chains shifted %0d times, %0d failed", CHAINS, shifts, total_errors);
    $display("SCAN %s %s", LEVEL, total_errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
