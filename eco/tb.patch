diff -ru a/tb/mcast_tb.sv b/tb/mcast_tb.sv
--- a/tb/mcast_tb.sv
+++ b/tb/mcast_tb.sv
@@ -56,6 +56,7 @@
     logic [TAG_W-1:0]    tag;
     logic                last;
     logic [4:0]          bytes;
+    logic [9:0]          packet;             // packet whose take completes the flit, one more for a tail flit
     logic [FLIT_W-1:0]   data;
   } flit_t;
 
@@ -241,6 +242,7 @@
   int          tile_end [MAX_TILES];
   int          tile_first_index [MAX_TILES];
   bit          tile_two_last [MAX_TILES];
+  bit          tile_dense_start [MAX_TILES]; // first packet has 16 nonzero bytes
   int          tile_take [MAX_TILES];
   logic [15:0] tile_mask [MAX_TILES];
   int          tile_set [MAX_TILES];
@@ -288,6 +290,8 @@
     int held;
     int last_start;
     bit two_last;
+    int packet_end [$];
+    int packet;
 
     id = tiles_closed;
     mask = mask_shadow[fill_set];
@@ -296,6 +300,7 @@
       last_start = stream.size();
       held = last_start % FLIT_BYTES;
       packet_bytes(tile_groups[g], stream);
+      packet_end.push_back(stream.size());
       if (first_index < 0 && (stream.size() >= FLIT_BYTES || g == tile_groups.size() - 1)) begin
         first_index = g;
       end
@@ -312,6 +317,9 @@
         flit.bytes = 5'(b + 1);
       end
       flit.last = start + FLIT_BYTES >= stream.size();
+      packet = 0;
+      while (packet_end[packet] < start + flit.bytes) packet++;
+      flit.packet = 10'(packet + (flit.last && two_last ? 1 : 0));
       flits.push_back(flit);
     end
 
@@ -338,6 +346,7 @@
       tile_end[id] = -1;
       tile_first_index[id] = first_index;
       tile_two_last[id] = two_last;
+      tile_dense_start[id] = stream[0] == 8'hFF && stream[1] == 8'hFF;
       tile_take[id] = open_take;
       tile_mask[id] = defer_masks ? 16'h0000 : mask;
       tile_set[id] = fill_set;
@@ -471,6 +480,13 @@
   int  flit_due [NUM_CORES];
   bit  check_contiguous = 1'b0;
 
+  // FLIT LOG
+  // Core 0's flits of a rate part, each with the packet whose take completes it.
+  bit  log_flits = 1'b0;
+  int  logged_tile [$];
+  int  logged_packet [$];
+  int  logged_cycle [$];
+
   function automatic void set_cores(input int depth, input int mode, input int pct, input int period);
     for (int n = 0; n < NUM_CORES; n++) begin
       core_depth[n] = depth;
@@ -560,6 +576,11 @@
       fail($sformatf("core %0d tile %0d: got data %h bytes %0d last %0d tag %0d, expected data %h bytes %0d last %0d tag %0d",
                      n, want.tile, data, bytes, link_last[n], tag, want.data, want.bytes, want.last, want.tag));
     end
+    if (log_flits && n == 0) begin
+      logged_tile.push_back(want.tile);
+      logged_packet.push_back(want.packet);
+      logged_cycle.push_back(cycle);
+    end
     if (want.tile < MAX_TILES) begin
       if (tile_first[want.tile] < 0) begin
         tile_first[want.tile] = cycle;
@@ -1530,7 +1551,8 @@
   // which the part's first group is taken. A tile's first group follows the previous close, and from the
   // third tile on it also waits for the drain of its set to start and to have at most four reads left. A
   // drain starts FILL_TO_READ cycles after its close, and not before the cycle after the previous set's last
-  // read, or the one after that when the previous tile ends in a tail flit.
+  // read. When the previous tile ends in a tail flit and the aligner can't take the tile's first packet
+  // beside it, because that packet has 16 nonzero bytes or the tile is one group, it starts one cycle later.
   int part_take [MAX_PART];
   int part_close [MAX_PART];
   int part_read [MAX_PART];
@@ -1542,6 +1564,10 @@
     return a > b ? a : b;
   endfunction
 
+  function automatic bit blocks_take(input int t);
+    return tile_dense_start[t] || tile_packets[t] == 1;
+  endfunction
+
   function automatic void schedule_part(input int first, input int count);
     int t;
     for (int i = 0; i < count; i++) begin
@@ -1553,7 +1579,7 @@
       part_close[i] = part_take[i] + tile_packets[t] - 1;
       part_read[i] = part_close[i] + FILL_TO_READ;
       if (i >= 1) begin
-        part_read[i] = larger(part_read[i], part_last[i - 1] + 1 + (tile_two_last[t - 1] ? 1 : 0));
+        part_read[i] = larger(part_read[i], part_last[i - 1] + 1 + (tile_two_last[t - 1] && blocks_take(t) ? 1 : 0));
       end
       part_last[i] = part_read[i] + tile_packets[t] - 1;
       part_first_flit[i] = part_read[i] + tile_first_index[t] + READ_TO_FLIT;
@@ -1569,6 +1595,10 @@
     int first_sent;
     int last_sent;
     int drain;
+    int first_read;
+    int last_read;
+    int packet;
+    int seen;
     origin = tile_take[first] - 1;
     schedule_part(first, count);
     first_sent = -1;
@@ -1610,6 +1640,32 @@
       end
     end
 
+    // reads seen through the flits, since at full rate packet k of a drain completes its flit READ_TO_FLIT + k
+    // cycles after the first read, and a tail flit one cycle after the last packet's flit
+    for (int i = 1; i < count; i++) begin
+      t = first + i;
+      if (tile_mask[t] == 16'h0000 || tile_mask[t - 1] == 16'h0000 || tile_first[t] < 0 || tile_end[t - 1] < 0) continue;
+      first_read = tile_first[t] - origin - tile_first_index[t] - READ_TO_FLIT;
+      last_read = tile_end[t - 1] - origin - READ_TO_FLIT - (tile_two_last[t - 1] ? 1 : 0);
+      if (first_read - last_read != part_read[i] - part_last[i - 1]) begin
+        fail($sformatf("%s, tile %0d: first read %0d cycles after the previous set's last read, expected %0d (tail flit before it %0d, dense or single start %0d)",
+                       label, i, first_read - last_read, part_read[i] - part_last[i - 1], tile_two_last[t - 1], blocks_take(t)));
+      end
+    end
+
+    // Every flit of core 0 against the take of the packet that completes it. Takes are in order and one a
+    // cycle, so this also fixes the cycle of each take that completes no flit.
+    while (logged_tile.size() > 0) begin
+      t = logged_tile.pop_front();
+      packet = logged_packet.pop_front();
+      seen = logged_cycle.pop_front() - origin;
+      if (t < first || t >= first + count) continue;
+      if (seen != part_read[t - first] + packet + READ_TO_FLIT) begin
+        fail($sformatf("%s, tile %0d: flit completed by packet %0d in cycle %0d of the part, expected %0d (drain start %0d)",
+                       label, t - first, packet, seen, part_read[t - first] + packet + READ_TO_FLIT, part_read[t - first]));
+      end
+    end
+
     ingress_span = tile_close[first + count - 1] - tile_take[first] + 1;
     if (ingress_span != part_close[count - 1] + 1) begin
       fail($sformatf("%s: %0d tiles took %0d cycles at the ingress, expected %0d", label, count, ingress_span, part_close[count - 1] + 1));
@@ -1624,10 +1680,10 @@
     end
   endtask
 
-  // A pair of tiles of N groups takes max(2N, N + 4) cycles of the set round trip, and max(2N + 2, N + 4)
-  // when each ends in a tail flit.
-  function automatic int pair_cycles(input int groups, input bit tail);
-    return larger(2 * groups + (tail ? 2 : 0), groups + 4);
+  // A pair of tiles of N groups takes max(2N, N + 4) cycles of the set round trip, and one cycle more for
+  // each of its two set switches at which a tail flit meets a dense or single first packet.
+  function automatic int pair_cycles(input int groups, input int idles);
+    return larger(2 * groups + idles, groups + 4);
   endfunction
 
   function automatic logic [127:0] shaped_group(input int nonzero);
@@ -1652,6 +1708,8 @@
   localparam int PART_ZERO_DENSE = 2;        // all-zero and dense tiles in turn
   localparam int PART_ZERO_MASK = 3;         // dense tiles, every other one to a set whose mask is 0
   localparam int PART_MIXED = 4;             // the tiles of MIXED_GROUPS
+  localparam int PART_TAIL_DENSE = 5;        // shaped tiles, every other one with a dense first group
+  localparam int PART_TAIL_SINGLE = 6;       // shaped tiles of N groups and of one group in turn
 
   // Tiles shorter than the one before them, and a tile that ends in a tail flit followed by two tiles of
   // one group, so that both sets are FULL with their first bitmap words held in one cycle. The reference
@@ -1669,6 +1727,8 @@
     int ingress_span;
     int port_span;
     int window;
+    int idles;
+    int expected_window;
     string label;
     string losses;
     logic [15:0] masks [2];
@@ -1681,11 +1741,21 @@
     end
     first = tiles_closed;
     check_contiguous = kind == PART_DENSE || kind == PART_ZERO_MASK;
+    logged_tile.delete();
+    logged_packet.delete();
+    logged_cycle.delete();
+    log_flits = 1'b1;
     for (int t = 0; t < count; t++) begin
       case (kind)
         PART_SHAPED: begin
           for (int g = 0; g < groups; g++) queue_group(shaped_group(nonzero), g == groups - 1);
         end
+        PART_TAIL_DENSE: begin
+          for (int g = 0; g < groups; g++) queue_group(shaped_group(t % 2 == 1 && g == 0 ? GROUP_BYTES : nonzero), g == groups - 1);
+        end
+        PART_TAIL_SINGLE: begin
+          for (int g = 0; g < (t % 2 == 0 ? groups : 1); g++) queue_group(shaped_group(nonzero), t % 2 == 1 || g == groups - 1);
+        end
         PART_MIXED: begin
           for (int g = 0; g < MIXED_GROUPS[t]; g++) queue_group(shaped_group(MIXED_NONZERO[t]), g == MIXED_GROUPS[t] - 1);
         end
@@ -1695,6 +1765,7 @@
     end
     wait_drained();
     check_contiguous = 1'b0;
+    log_flits = 1'b0;
     for (int t = first; t < tiles_closed; t++) begin
       if (tile_mask[t] != 16'h0000) check_tile_timing(t, t == first);
     end
@@ -1703,10 +1774,25 @@
       PART_ZERO_DENSE: label = $sformatf("all-zero and dense tiles of %0d groups", groups);
       PART_ZERO_MASK: label = $sformatf("tiles of %0d groups, every other one with mask 0", groups);
       PART_MIXED: label = "tiles of mixed lengths";
+      PART_TAIL_DENSE: label = $sformatf("tiles of %0d groups of %0d-byte packets, every other one with a dense first packet", groups, nonzero + 2);
+      PART_TAIL_SINGLE: label = $sformatf("tiles of %0d groups and of one group of %0d-byte packets in turn", groups, nonzero + 2);
       default: label = $sformatf("dense tiles of %0d groups", groups);
     endcase
     check_part(first, count, label, ingress_span, port_span);
 
+    // sparse tail-ending tiles at one packet a cycle leave no gap at a core port
+    if (kind == PART_SHAPED && groups >= 4 && port_span != RATE_TILES * groups) begin
+      fail($sformatf("%s: flits took %0d cycles at the core ports, expected 9 x %0d", label, port_span, groups));
+    end
+    if (kind == PART_SHAPED && groups >= 4) begin
+      for (int i = 1; i < count; i++) begin
+        if (part_read[i] != part_last[i - 1] + 1) begin
+          fail($sformatf("%s, tile %0d: schedule puts the first read %0d cycles after the last one, expected 1",
+                         label, i, part_read[i] - part_last[i - 1]));
+        end
+      end
+    end
+
     losses = "";
     for (int t = first + 1; t < tiles_closed; t++) begin
       losses = {losses, $sformatf(" %0d", tile_take[t] - tile_close[t - 1] - 1)};
@@ -1715,13 +1801,19 @@
     $display("- %s: %0d tiles in %0d cycles at the ingress, flits in %0d cycles at the ports",
              label, count, ingress_span, port_span);
 
+    // In the single part a long tile's set waits N - 1 cycles for its next tile, which hides the idle cycle
+    // after each tail flit, so its pairs take max(2N, N + 4) cycles as well.
     if (figure != "") begin
       window = tile_take[first + 8] - tile_take[first + 2];
-      if (kind != PART_ZERO_DENSE && window != 3 * pair_cycles(groups, tile_two_last[first])) begin
-        fail($sformatf("%s: three round trips of each set took %0d cycles, expected 3 x %0d", label, window,
-                       pair_cycles(groups, tile_two_last[first])));
+      idles = 0;
+      for (int t = first + 3; t <= first + 4; t++) begin
+        if (tile_two_last[t - 1] && blocks_take(t)) idles++;
+      end
+      expected_window = 3 * pair_cycles(groups, kind == PART_TAIL_SINGLE ? 0 : idles);
+      if (kind != PART_ZERO_DENSE && window != expected_window) begin
+        fail($sformatf("%s: three round trips of each set took %0d cycles, expected %0d", label, window, expected_window));
       end
-      $display("FIGURE %s %0d", figure, 100 * 6 * groups / window);
+      $display("FIGURE %s %0d", figure, 100 * 3 * (kind == PART_TAIL_SINGLE ? groups + 1 : 2 * groups) / window);
     end
     if (kind == PART_ZERO_MASK) write_masks(16'hFFFF, 16'hFFFF);
   endtask
@@ -1786,12 +1878,57 @@
     if (worst == 0) fail("the stall left no backlog: no tile taken after it was late");
   endtask
 
+  // TAIL FLIT WITHOUT A CREDIT
+  // Core 0 holds every flit, so that its link sends the 31 credits it has and then stops at the tail flit of
+  // a tile of CREDIT_GROUPS groups of 14-byte packets, its 32nd flit. The next tile's first packet, dense in
+  // the first trial and the only one of its tile in the second, waits at the head of the FIFO meanwhile and
+  // must stay there while the tail flit leaves on the next credit, because it completes a flit of its own.
+  localparam int CREDIT_GROUPS = 40;
+  localparam int CREDIT_FLITS = 31;
+
+  task automatic credit_part();
+    int first;
+    int seen_before;
+    for (int trial = 0; trial < 2; trial++) begin
+      wait_drained();
+
+      // every held flit freed and its credit back at the link
+      for (int c = 0; c < 200 && (core_used[0] > 0 || core_pending[0] > 0); c++) @(negedge clk);
+      wait_cycles(4);
+      first = tiles_closed;
+      seen_before = flits_seen[0];
+      consume_mode[0] = 3;
+      for (int g = 0; g < CREDIT_GROUPS; g++) queue_group(shaped_group(12), g == CREDIT_GROUPS - 1);
+      if (trial == 0) begin
+        queue_group(shaped_group(GROUP_BYTES), 1'b0);
+        for (int g = 1; g < 4; g++) queue_group(shaped_group(8), g == 3);
+      end else begin
+        queue_group(shaped_group(8), 1'b1);
+      end
+      for (int c = 0; c < 2000 && flits_seen[0] - seen_before < CREDIT_FLITS; c++) @(negedge clk);
+      wait_cycles(40);
+      if (flits_seen[0] - seen_before != CREDIT_FLITS || expected[0].size() == 0 || expected[0][0].tile != 16'(first) || !expected[0][0].last) begin
+        fail($sformatf("%0d flits of core 0 before its credits ran out, and the next is not the tail flit of tile %0d", flits_seen[0] - seen_before, first));
+      end
+      if (!tile_two_last[first] || !blocks_take(first + 1)) begin
+        fail($sformatf("credit trial %0d: no tail flit before a dense or single first packet", trial));
+      end
+      release_one[0] = 1'b1;
+      wait_cycles(12);
+      if (flit_due[0] != 0 || release_one[0]) fail("core 0: the tail flit did not follow its credit");
+      consume_mode[0] = 0;
+    end
+    wait_drained();
+  endtask
+
   // One call of rate_part, since the simulator copies a task into every place that calls it.
   task automatic test_back_to_back();
-    int kinds [13] = '{PART_DENSE, PART_DENSE, PART_DENSE, PART_DENSE, PART_DENSE, PART_DENSE,
-                       PART_SHAPED, PART_SHAPED, PART_SHAPED, PART_SHAPED, PART_ZERO_MASK, PART_ZERO_DENSE, PART_MIXED};
-    int groups [13] = '{1, 2, 3, 4, 16, 64, 2, 4, 16, 64, 16, 16, 0};
-    int nonzero [13] = '{16, 16, 16, 16, 16, 16, 8, 8, 12, 9, 16, 16, 0};
+    int kinds [16] = '{PART_DENSE, PART_DENSE, PART_DENSE, PART_DENSE, PART_DENSE, PART_DENSE,
+                       PART_SHAPED, PART_SHAPED, PART_SHAPED, PART_SHAPED, PART_ZERO_MASK, PART_ZERO_DENSE, PART_MIXED,
+                       PART_TAIL_DENSE, PART_TAIL_DENSE, PART_TAIL_SINGLE};
+    int groups [16] = '{1, 2, 3, 4, 16, 64, 2, 4, 16, 64, 16, 16, 0, 4, 16, 4};
+    int nonzero [16] = '{16, 16, 16, 16, 16, 16, 8, 8, 12, 9, 16, 16, 0, 12, 12, 8};
+    int first;
     string figure;
     set_cores(31, 0, 100, 1);
     start_up();
@@ -1801,15 +1938,27 @@
       case (kinds[i])
         PART_DENSE: figure = $sformatf("back_to_back_rate_%0d_pct", groups[i]);
         PART_SHAPED: figure = $sformatf("back_to_back_tail_rate_%0d_pct", groups[i]);
+        PART_TAIL_DENSE: figure = $sformatf("back_to_back_tail_dense_rate_%0d_pct", groups[i]);
+        PART_TAIL_SINGLE: figure = "back_to_back_tail_single_rate_pct";
         default: figure = "";
       endcase
+      first = tiles_closed;
       rate_part(kinds[i], groups[i], nonzero[i], figure);
 
       // the sparse parts are there for their tail flits
       if (kinds[i] == PART_SHAPED && !tile_two_last[tiles_closed - 1]) begin
         fail($sformatf("tiles of %0d groups of %0d-byte packets do not end in a tail flit", groups[i], nonzero[i] + 2));
       end
+      for (int t = first; t < tiles_closed; t++) begin
+        if ((kinds[i] == PART_TAIL_DENSE || kinds[i] == PART_TAIL_SINGLE && (t - first) % 2 == 0) && !tile_two_last[t]) begin
+          fail($sformatf("tile %0d of %0d groups of %0d-byte packets does not end in a tail flit", t - first, groups[i], nonzero[i] + 2));
+        end
+        if (kinds[i] == PART_TAIL_DENSE && tile_dense_start[t] != ((t - first) % 2 == 1)) begin
+          fail($sformatf("tile %0d of %0d groups: dense first packet %0d, expected on every other tile", t - first, groups[i], tile_dense_start[t]));
+        end
+      end
     end
+    credit_part();
     stall_part();
     check_counters();
   endtask
