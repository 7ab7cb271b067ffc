// Slow-to-rise or slow-to-fall site for injected transition faults.
package mcast_fault_pkg;
  bit window = 1'b0;                            // high from before the launch edge to after the capture edge
  bit clock_window = 1'b0;                      // high from before the capture edge until clk is low again
endpackage

module mcast_fault_slow #(parameter bit RISE = 1'b1) (
  input  logic A,
  output logic Y
);

  logic launch_value = 1'bx;

  // The value before the launch edge is held through the capture edge when the good value
  // makes the slow change. Outside the window the site follows its driver.
  always @(posedge mcast_fault_pkg::window) launch_value = A;

  always_comb begin
    if (mcast_fault_pkg::window && launch_value === (RISE ? 1'b0 : 1'b1)) Y = launch_value;
    else Y = A;
  end

endmodule

// Clock-network transition fault: the net keeps the value it had before the capture pulse
// until the pulse is over, so every cell behind the site misses that one pulse.
module mcast_fault_clock (
  input  logic A,
  output logic Y
);

  logic held;

  // The copy follows the site while the window is closed, so that opening it makes no glitch.
  always @(A, mcast_fault_pkg::clock_window) begin
    if (!mcast_fault_pkg::clock_window) held = A;
  end

  assign Y = mcast_fault_pkg::clock_window ? held : A;

endmodule
