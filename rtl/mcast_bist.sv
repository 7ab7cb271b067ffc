// March C- memory test run over the six set macros in parallel.
module mcast_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         start,               // pulse: a granted request
  input  logic         active,              // the macros belong to BIST

  output logic         done,
  output logic [5:0]   pass,

  output logic         ram_enable,
  output logic         ram_write,
  output logic [7:0]   ram_address,
  output logic         ram_data,
  input  logic [511:0] value_read_data,
  input  logic [63:0]  bitmap_read_data
);

  // MARCH SEQUENCE
  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  // A down element runs the counter upward and inverts the address.
  localparam int LAST_ELEMENT = 5;
  localparam int PIPE_CYCLES = 3;           // read issue to compare result

  logic       running;
  logic       draining;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] count;
  logic [1:0] drain_count;

  logic       single_op;
  logic       op_read;
  logic       op_value;
  logic       op_down;
  logic       last_op;

  assign single_op = (element == 3'd0) || (element == 3'(LAST_ELEMENT));
  assign op_read = (element != 3'd0) && !second_op;
  assign op_down = (element == 3'd3) || (element == 3'd4);
  assign last_op = single_op || second_op;

  // Value read or written: the read expects the background left by the
  // previous element, and the write inverts it.
  always_comb begin
    case (element)
      3'd1:    op_value = second_op;
      3'd2:    op_value = !second_op;
      3'd3:    op_value = second_op;
      3'd4:    op_value = !second_op;
      default: op_value = 1'b0;
    endcase
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      element <= '0;
      second_op <= 1'b0;
      count <= '0;
      drain_count <= '0;
    end else if (start) begin
      running <= 1'b1;
      draining <= 1'b0;
      element <= '0;
      second_op <= 1'b0;
      count <= '0;
    end else if (!active) begin
      running <= 1'b0;
      draining <= 1'b0;
    end else if (running) begin
      second_op <= !last_op;

      if (last_op) begin
        count <= count + 8'd1;

        if (count == 8'hFF) begin
          if (element == 3'(LAST_ELEMENT)) begin
            running <= 1'b0;
            draining <= 1'b1;
            drain_count <= 2'(PIPE_CYCLES);
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end else if (draining) begin
      drain_count <= drain_count - 2'd1;
      if (drain_count == 2'd0) begin
        draining <= 1'b0;
      end
    end
  end

  // MACRO PORTS
  // On a read, ram_data holds the value expected back.
  logic read_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
      ram_data <= 1'b0;
    end else begin
      ram_enable <= running && active && !start;
      ram_write <= running && active && !start && !op_read;
      ram_address <= count ^ {8{op_down}};
      ram_data <= op_value;
    end
  end

  assign read_issued = ram_enable && !ram_write;

  // READ DATA REGISTER
  // Clocked only while a read is in flight. The gate also opens in reset outside
  // test mode, as every functional gate does.
  logic         read_returning;
  logic         return_expect;
  logic         capture_enable;
  logic         capture_clk;
  logic [511:0] value_data;
  logic [63:0]  bitmap_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_returning <= 1'b0;
      return_expect <= 1'b0;
    end else begin
      read_returning <= read_issued;
      return_expect <= ram_data;
    end
  end

  assign capture_enable = read_returning || (!rst_n && !test_mode);

  mcast_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    value_data <= value_read_data;
    bitmap_data <= bitmap_read_data;
  end

  // COMPARE
  logic       check;
  logic       check_expect;
  logic [5:0] mismatch;
  logic [5:0] fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      check_expect <= 1'b0;
    end else begin
      check <= read_returning && active;
      check_expect <= return_expect;
    end
  end

  // Macro k in the order value bank 0, value bank 1, bitmap, for set 0 then set 1.
  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      assign mismatch[set*3+bank] = check_expect ? !(&value_data[(set*2+bank)*128 +: 128])
                                                 : (|value_data[(set*2+bank)*128 +: 128]);
    end

    assign mismatch[set*3+2] = check_expect ? !(&bitmap_data[set*32 +: 32])
                                            : (|bitmap_data[set*32 +: 32]);
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
      done <= 1'b0;
      pass <= '0;
    end else if (start) begin
      fail <= '0;
      done <= 1'b0;
      pass <= '0;
    end else begin
      if (check) begin
        fail <= fail | mismatch;
      end

      if (draining && drain_count == 2'd0 && active) begin
        done <= 1'b1;
        pass <= ~fail;
      end
    end
  end

endmodule
