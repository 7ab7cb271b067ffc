  // TAP CODES
  localparam logic [3:0] IR_SCAN_MODE = 4'h8;
  localparam logic [3:0] IR_BIST_START = 4'h9;
  localparam logic [3:0] IR_BIST_STATUS = 4'hA;

  // TAP DRIVER
  task automatic tap_step(input logic select, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // From Test-Logic-Reset or Run-Test-Idle to Run-Test-Idle.
  task automatic tap_idle();
    logic unused;
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Both scans start and end in Run-Test-Idle; bit 0 is shifted first.
  task automatic tap_ir(input logic [3:0] code);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask
