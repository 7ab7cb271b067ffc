package mcast_bist_fault;

  localparam logic [7:0] ADDRESS = 8'h5A;

  int faulty_macros = 0;

  // Value of the stuck bit, 1 unless +sram_stuck=0.
  function automatic bit stuck_value();
    int value;
    if ($value$plusargs("sram_stuck=%d", value)) return value != 0;
    return 1'b1;
  endfunction

  // True when +sram_fault names part of the macro's instance path.
  function automatic bit selected(input string path);
    string name;
    if (!$value$plusargs("sram_fault=%s", name) || name.len() == 0) return 1'b0;
    for (int start = 0; start + name.len() <= path.len(); start++) begin
      if (path.substr(start, start + name.len() - 1) == name) begin
        faulty_macros++;
        $display("SRAM fault: %s has bit 0 of word %h stuck at %b", path, ADDRESS, stuck_value());
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
