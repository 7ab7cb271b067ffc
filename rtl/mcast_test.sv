// Test access: TAP, its crossings, the test control register and the memory BIST.
module mcast_test (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,
  output logic         tdo_en,
  input  logic         bist_allowed,
  output logic         test_mode,
  output logic         bist_active,
  output logic         bist_done,
  output logic [5:0]   bist_pass,
  output logic         bist_refused,
  output logic         bist_end,
  output logic         bist_ram_enable,
  output logic         bist_ram_write,
  output logic [7:0]   bist_ram_address,
  output logic         bist_ram_data,
  input  logic [511:0] value_read_data,
  input  logic [63:0]  bitmap_read_data
);

  // TAP
  logic       tap_scan_mode;
  logic       tap_bist_select;
  logic       status_refused;
  logic       status_done;
  logic [5:0] status_pass;

  mcast_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .scan_mode      (tap_scan_mode),
    .bist_select    (tap_bist_select),
    .status_refused (status_refused),
    .status_done    (status_done),
    .status_pass    (status_pass)
  );

  // TCK TO CLK
  // The trst_n stages are not cleared by rst_n, so that a TAP reset held
  // across the release of rst_n is seen in the first cycle after it.
  logic trst_sync_n;
  logic bist_select_sync;

  mcast_sync2 u_sync_trst (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (trst_n),
    .sync_out (trst_sync_n)
  );

  mcast_sync2 u_sync_bist_select (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (tap_bist_select),
    .sync_out (bist_select_sync)
  );

  // TEST CONTROL REGISTER
  logic bist_start;
  logic refused_status;

  mcast_test_ctrl u_test_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .tap_reset_n     (trst_sync_n),
    .tap_scan_mode   (tap_scan_mode),
    .tap_bist_select (bist_select_sync),
    .bist_allowed    (bist_allowed),
    .test_mode       (test_mode),
    .bist_active     (bist_active),
    .bist_start      (bist_start),
    .bist_refused    (bist_refused),
    .bist_end        (bist_end),
    .refused_status  (refused_status)
  );

  // MEMORY BIST
  mcast_bist u_bist (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .start            (bist_start),
    .active           (bist_active),
    .done             (bist_done),
    .pass             (bist_pass),
    .ram_enable       (bist_ram_enable),
    .ram_write        (bist_ram_write),
    .ram_address      (bist_ram_address),
    .ram_data         (bist_ram_data),
    .value_read_data  (value_read_data),
    .bitmap_read_data (bitmap_read_data)
  );

  // CLK TO TCK
  // These stages have no reset and follow their inputs after two tck edges.
  mcast_sync2 u_sync_refused (
    .clk      (tck),
    .rst_n    (1'b1),
    .async_in (refused_status),
    .sync_out (status_refused)
  );

  mcast_sync2 u_sync_done (
    .clk      (tck),
    .rst_n    (1'b1),
    .async_in (bist_done),
    .sync_out (status_done)
  );

  for (genvar macro = 0; macro < 6; macro++) begin : g_sync_pass
    mcast_sync2 u_sync_pass (
      .clk      (tck),
      .rst_n    (1'b1),
      .async_in (bist_pass[macro]),
      .sync_out (status_pass[macro])
    );
  end

endmodule
