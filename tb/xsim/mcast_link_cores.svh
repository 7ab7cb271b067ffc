  // LINK RECEIVERS
  // Each core expects its byte stream in order. Flits while in_reset is set are left to the
  // control output checks.
  byte unsigned expected [LINK_CORES][$];
  int flits [LINK_CORES];
  int last_flits [LINK_CORES];
  int flits_checked = 0;

  always @(negedge clk) begin
    for (int core = 0; core < LINK_CORES; core++) begin
      if (link_valid[core] === 1'b1 && !in_reset) begin
        int count;
        count = link_bytes[LINK_BYTES_W*core +: LINK_BYTES_W];
        flits[core]++;
        flits_checked++;
        if (count == 0 || count > FLIT_BYTES || count > expected[core].size()) begin
          fail($sformatf("core %0d flit of %0d bytes, %0d expected", core, count, expected[core].size()));
        end else begin
          for (int i = 0; i < count; i++) begin
            byte unsigned value;
            value = link_data[FLIT_W*core + 8*i +: 8];
            if (value !== expected[core][0]) begin
              fail($sformatf("core %0d flit %0d byte %0d is %h, expected %h", core, flits[core], i, value, expected[core][0]));
            end
            void'(expected[core].pop_front());
          end
          if (link_last[core] !== (expected[core].size() == 0)) begin
            fail($sformatf("core %0d flit %0d link_last %b with %0d bytes to come", core, flits[core], link_last[core], expected[core].size()));
          end
        end
        if (link_last[core] === 1'b1) begin
          last_flits[core]++;
        end
      end
    end
  end

  // LINK CREDITS
  // A core sends the credits due while link_ready is high. Its credit line is unknown in reset.
  int credits_due [LINK_CORES];

  always @(negedge clk) begin
    for (int core = 0; core < LINK_CORES; core++) begin
      link_credit[core] <= in_reset ? 1'bx : link_ready[core] === 1'b1 && credits_due[core] > 0;
      if (link_ready[core] === 1'b1 && credits_due[core] > 0) begin
        credits_due[core]--;
      end
    end
  end

  // A full-density packet is its bitmap 0xFFFF, then its sixteen bytes, and fills one flit.
  function automatic void expect_packet(input int core, input logic [127:0] values);
    expected[core].push_back(8'hFF);
    expected[core].push_back(8'hFF);
    for (int i = 0; i < GROUP_BYTES; i++) begin
      expected[core].push_back(values[8*i +: 8]);
    end
  endfunction

  function automatic void forget_streams();
    for (int core = 0; core < LINK_CORES; core++) begin
      expected[core].delete();
      credits_due[core] = 0;
    end
  endfunction
