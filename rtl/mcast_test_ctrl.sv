// Core-side test control register that admits the TAP selections into the clk domain.
module mcast_test_ctrl (
  input  logic clk,
  input  logic rst_n,

  input  logic tap_reset_n,             // synchronized trst_n
  input  logic tap_scan_mode,           // static during a test, not synchronized
  input  logic tap_bist_select,         // synchronized
  input  logic bist_allowed,

  output logic test_mode,
  output logic bist_active,
  output logic bist_start,              // pulse: a granted request
  output logic bist_refused,            // pulse
  output logic bist_end,                // pulse
  output logic refused_status           // held from a refusal to the next request
);

  // TAP QUALIFICATION
  // The TAP selections are taken only after the TAP has been seen in reset since
  // the last rst_n. The AND gates below also turn an unknown TAP value into 0.
  logic tap_valid;
  logic select;
  logic select_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else if (!tap_reset_n) begin
      tap_valid <= 1'b1;
    end
  end

  assign select = tap_valid && tap_bist_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_mode <= 1'b0;
      select_last <= 1'b0;
    end else begin
      test_mode <= tap_valid && tap_scan_mode;
      select_last <= select;
    end
  end

  // START REQUEST
  logic request;
  logic grant;

  assign request = select && !select_last;
  assign grant = request && bist_allowed && !test_mode;
  assign bist_start = grant;

  // BIST SELECTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_refused <= 1'b0;
      bist_end <= 1'b0;
      refused_status <= 1'b0;
    end else begin
      bist_refused <= request && !grant;
      bist_end <= bist_active && !select;

      if (grant) begin
        bist_active <= 1'b1;
      end else if (!select) begin
        bist_active <= 1'b0;
      end

      if (request) begin
        refused_status <= !grant;
      end
    end
  end

endmodule
