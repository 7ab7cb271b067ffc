diff -u a/tb/mcast_tb.sv b/tb/mcast_tb.sv
--- a/tb/mcast_tb.sv
+++ b/tb/mcast_tb.sv
@@ -11,6 +11,8 @@
   localparam int MAX_ERRORS = 20;
   localparam int DRAIN_LIMIT = 10;
   localparam int BIST_CYCLES = 2564;         // from bist_active to done, March C- over 256 words
+  localparam int FIRST_AXI_EDGE = 9;         // a request held through the release completes at the 9th or 10th edge
+  localparam int FALL_TRIALS = 16;
 
   // SET SWITCH
   // Cycle counts of the specification's rate table: a drain starts four cycles after its tile's closing
@@ -508,6 +510,14 @@
   logic [15:0] mask_before_last_write = 16'h00BC;
   int flits_total = 0;
 
+  // RESET BETWEEN EDGES
+  // With hold_offer set, act_valid stays high through a reset and while nothing is queued, and no such
+  // group may be taken. The edge checks run only while fall_watch is set.
+  bit  hold_offer = 1'b0;
+  bit  fall_watch = 1'b0;
+  int  fall_edges = 0;
+  real fall_leads [FALL_TRIALS / 2] = '{0.200, 0.050, 0.350, 0.120, 0.420, 0.275, 0.030, 0.160};
+
   // AXI MONITOR STATE
   // Even cycles follow an axi_clk edge. Snapshots taken in odd cycles hold what the slave sees at the next edge.
   int          enable_change_cycle = 0;
@@ -711,6 +721,8 @@
       act_valid = 1'b1;
       act_data = ingress_data[0];
       act_last = ingress_last[0];
+    end else if (hold_offer) begin
+      act_valid = 1'b1;
     end else begin
       act_valid = 1'b0;
       act_data = make_group(50);
@@ -779,6 +791,35 @@
     axi_monitor();
   endfunction
 
+  // EDGE CHECKS IN RESET
+  // Inputs and outputs are read at the rising edge itself, before the design's registers change, so each
+  // check sees what the edge sees, including a ready output that fell with rst_n just before it. The AXI
+  // ready outputs must be low at every clk edge in reset, and a handshake could only be at an axi_clk edge.
+  always @(posedge clk) begin : reset_edges
+    string edge_name;
+    if (fall_watch && rst_n === 1'b0) begin
+      fall_edges++;
+      edge_name = axi_phase === 1'b1 ? "an axi_clk edge" : "a clk edge without axi_clk";
+      if (act_valid === 1'b1 && act_ready !== 1'b0) fail($sformatf("ingress handshake at a clk edge while rst_n is low (act_ready %b)", act_ready));
+      if (s_axi_awvalid === 1'b1 && s_axi_awready !== 1'b0) fail($sformatf("AW ready %b with valid at %s while rst_n is low", s_axi_awready, edge_name));
+      if (s_axi_wvalid === 1'b1 && s_axi_wready !== 1'b0) fail($sformatf("W ready %b with valid at %s while rst_n is low", s_axi_wready, edge_name));
+      if (s_axi_arvalid === 1'b1 && s_axi_arready !== 1'b0) fail($sformatf("AR ready %b with valid at %s while rst_n is low", s_axi_arready, edge_name));
+      if (link_ready !== '0) fail($sformatf("link_ready %h at a clk edge while rst_n is low", link_ready));
+    end
+  end
+
+  // At a clk edge without an axi_clk edge no AXI output may change, in reset too.
+  always @(posedge clk) begin : axi_quiet
+    logic [4:0] at_edge;
+    logic [4:0] settled;
+    if (fall_watch && rst_n === 1'b0 && axi_phase === 1'b0) begin
+      at_edge = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
+      #(period_ns / 8.0);
+      settled = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
+      if (settled !== at_edge) fail($sformatf("AXI outputs changed at a clk edge with no axi_clk edge in reset: %b to %b", at_edge, settled));
+    end
+  end
+
   // AXI MONITOR
   function automatic void axi_monitor();
     if (in_reset) begin
@@ -2551,6 +2592,94 @@
     check_counters();
   endtask
 
+  // One reset that falls lead_ns before a rising clk edge while a group is offered and a write and a read
+  // are held. Their ready outputs rise after the axi_clk edge that starts cycle start + 2, so a fall in
+  // cycle start + 2 comes before an edge without axi_clk, and one in start + 3 before an axi_clk edge.
+  task automatic fall_trial(input int trial, input bit axi_next, input real lead_ns, input int low_cycles, input int parity);
+    int start;
+    int taken_at;
+    logic [31:0] mask_value;
+    logic [31:0] data;
+
+    mask_value = {16'h0, 16'($urandom)};
+    axi_edge();
+    start = cycle;
+    if (ingress_data.size() < 16) fail($sformatf("reset trial %0d: only %0d groups queued", trial, ingress_data.size()));
+    hold_offer = 1'b1;
+    s_axi_awvalid = 1'b1;
+    s_axi_awaddr = ADDR_MASK1;
+    s_axi_wvalid = 1'b1;
+    s_axi_wdata = mask_value;
+    s_axi_wstrb = 4'hF;
+    s_axi_bready = 1'b0;
+    s_axi_arvalid = 1'b1;
+    s_axi_araddr = ADDR_ID;
+    s_axi_rready = 1'b0;
+
+    while (cycle != start + 2 + axi_next) @(negedge clk);
+    #(period_ns / 2.0 - lead_ns);
+
+    // every port must be about to take its transfer
+    if (act_valid !== 1'b1 || act_ready !== 1'b1) begin
+      fail($sformatf("reset trial %0d: act_valid %b act_ready %b before the fall", trial, act_valid, act_ready));
+    end
+    if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111) begin
+      fail($sformatf("reset trial %0d: AXI ready outputs %b before the fall", trial, {s_axi_awready, s_axi_wready, s_axi_arready}));
+    end
+    if (link_ready !== '1) fail($sformatf("reset trial %0d: link_ready %h before the fall", trial, link_ready));
+
+    rst_n = 1'b0;
+    #0.02;
+    if (link_ready !== '0) fail($sformatf("reset trial %0d: link_ready %h 20 ps after rst_n fell %0d ps before an edge", trial, link_ready, $rtoi(lead_ns * 1000.0)));
+    wait_cycles(low_cycles);
+
+    // the held requests complete at the first axi_clk edge after the release
+    release_reset(parity, 1'b0);
+    taken_at = released_at + FIRST_AXI_EDGE + (released_at + FIRST_AXI_EDGE) % 2;
+    fork
+      axi_read_held(ADDR_ID, data);
+      axi_write_held(ADDR_MASK1);
+    join
+    hold_offer = 1'b0;
+    if (data !== ID_VALUE) fail($sformatf("reset trial %0d: first read after reset returned %h", trial, data));
+    if (read_taken_cycle != taken_at) fail($sformatf("reset trial %0d: read taken at cycle %0d, expected %0d", trial, read_taken_cycle, taken_at));
+    if (write_taken_cycle != taken_at) fail($sformatf("reset trial %0d: write taken at cycle %0d, expected %0d", trial, write_taken_cycle, taken_at));
+    check_restart();
+    expect_read(ADDR_MASK1, mask_value);
+  endtask
+
+  // Resets that fall between clk edges, at the leads in fall_leads before an edge with and without axi_clk,
+  // each in mid-traffic with every port about to take a transfer, and traffic after each.
+  task automatic test_reset_fall();
+    int lows;
+    int groups;
+    set_cores(16, 0, 100, 1);
+    start_up();
+    fall_watch = 1'b1;
+    fall_edges = 0;
+    lows = 0;
+    for (int trial = 0; trial < FALL_TRIALS; trial++) begin
+      write_masks(16'hFFFF, 16'($urandom) | 16'h8001);
+      set_enable(1'b1);
+      // tiles of one length, so that act_ready never waits for a set
+      groups = $urandom_range(64, 40);
+      for (int t = 0; t < 4; t++) queue_tile(groups, $urandom_range(100, 30), 1'b1);
+      wait_cycles($urandom_range(100, 20));
+      fall_trial(trial, trial % 2, fall_leads[trial / 2], 2 + trial % 5, (trial / 2) % 2);
+      lows += 2 + trial % 5;
+    end
+    if (fall_edges < lows) fail($sformatf("%0d clk edges checked in reset, expected at least %0d", fall_edges, lows));
+
+    // traffic after the last reset
+    write_masks(16'hFFFF, 16'hFFFF);
+    set_enable(1'b1);
+    queue_tile(64, 100, 1'b1);
+    queue_tile(48, 50, 1'b1);
+    wait_drained();
+    check_counters();
+    fall_watch = 1'b0;
+  endtask
+
   task automatic test_tap();
     logic [63:0] out;
     logic [7:0] bist_status;
@@ -2921,7 +3050,11 @@
       "switch": test_switch();
       "latency": test_latency();
       "limits": test_limits();
-      "reset": test_reset();
+      "reset": begin
+        test_reset();
+        test_reset_fall();
+      end
+      "reset_fall": test_reset_fall();
       "tap": test_tap();
       "registers": test_registers();
       default: fail($sformatf("unknown test %s", test_name));
