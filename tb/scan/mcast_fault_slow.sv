// Slow-to-rise or slow-to-fall site for injected transition faults.
package mcast_fault_pkg;
  bit window = 1'b0;                            // high from before the launch edge to after the capture edge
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
