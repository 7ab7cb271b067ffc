diff --git a/rtl/mcast_reader.sv b/rtl/mcast_reader.sv
index 3c12f9f..47d0224 100644
--- a/rtl/mcast_reader.sv
+++ b/rtl/mcast_reader.sv
@@ -113,6 +113,7 @@ module mcast_reader
   logic       switch_idle;               // no new drain in this cycle
   logic       switch_idle_more;          // and none in the next one
   logic       backlog_next;              // a core of the next set's mask has a backlog
+  logic       next_blocks_take;          // the next set's first packet can't go beside a tail flit
   logic [9:0] reads_left;                // value reads of the draining set not yet issued
   logic       near_end;
   logic [9:0] drain_total;
@@ -369,11 +370,12 @@ module mcast_reader
     end
   end
 
-  // A new drain needs ENABLE, and it waits one cycle after a tile that ends
-  // in a tail flit, because the aligner takes no packet while it sends one.
-  // It waits one more cycle while a core of the next set's mask has a FIFO
-  // backlog, which drains one packet of it. Both idle cycles come from
-  // registers, so the issue path only sees switch_idle.
+  // A new drain needs ENABLE. After a tile that ends in a tail flit it waits
+  // one cycle only if the aligner can't take the next set's first packet
+  // beside that flit, because the packet has 16 nonzero bytes or is the last
+  // of a one-group tile. It waits one more cycle while a core of the next
+  // set's mask has a FIFO backlog, which drains one packet of it. Both idle
+  // cycles come from registers, so the issue path only sees switch_idle.
   assign issue = head_valid && pipe_room && (draining || ctrl_enable) && !bist_active && !switch_idle;
   assign pop = issue && draining && !second_pending;
 
@@ -383,6 +385,17 @@ module mcast_reader
 
   assign backlog_next = |(backlog & (drain_set ? mask0 : mask1));
 
+  // At full rate the next set turns FULL in the cycle of the last read, so its
+  // first word is taken from the hand-off in that cycle. A set that is not
+  // FULL yet can't start in the next cycle, so it asks for no idle cycle.
+  always_comb begin
+    if (fill_done && fill_done_set != drain_set) begin
+      next_blocks_take = (&first_word[15:0]) || (closing_index == 9'd0);
+    end else begin
+      next_blocks_take = handed_valid[!drain_set] && ((&handed_word[!drain_set][15:0]) || handed_single[!drain_set]);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n || bist_end) begin
       draining <= 1'b0;
@@ -406,8 +419,8 @@ module mcast_reader
 
       // SWITCH IDLE CYCLES
       if (drain_done) begin
-        switch_idle <= handed_tail[drain_set] || backlog_next;
-        switch_idle_more <= handed_tail[drain_set] && backlog_next;
+        switch_idle <= (handed_tail[drain_set] && next_blocks_take) || backlog_next;
+        switch_idle_more <= handed_tail[drain_set] && next_blocks_take && backlog_next;
       end else begin
         switch_idle <= switch_idle_more;
         switch_idle_more <= 1'b0;
diff --git a/rtl/mcast_tile_aligner.sv b/rtl/mcast_tile_aligner.sv
index 81c4b3a..3cc03ca 100644
--- a/rtl/mcast_tile_aligner.sv
+++ b/rtl/mcast_tile_aligner.sv
@@ -39,6 +39,7 @@ module mcast_tile_aligner
   logic                  over;
   logic                  emit;
   logic                  flush;
+  logic                  flush_take;
   logic [FLIT_W-1:0]     rotate_stage [FILL_W+1];
   logic [FLIT_W-1:0]     rotated;
   logic [FLIT_BYTES-2:0] keep;
@@ -54,8 +55,13 @@ module mcast_tile_aligner
   assign full = total >= TOTAL_W'(FLIT_BYTES);
   assign over = total > TOTAL_W'(FLIT_BYTES);
   assign emit = full | head_last;
-  assign take = head_valid & ~flush_pending & (credit_ok | ~emit);
   assign flush = flush_pending & credit_ok;
+  assign take = (head_valid & ~flush_pending & (credit_ok | ~emit)) | flush_take;
+
+  // TAKE BESIDE A TAIL FLIT
+  // While the tail flit goes out, a packet that completes no flit by itself is taken into the
+  // emptied residue at fill 0. A last packet always completes one, so it waits for the next cycle.
+  assign flush_take = flush & head_valid & ~head_last & (head_count < COUNT_W'(FLIT_BYTES - 2));
   assign send = (take & emit) | flush;
 
   // BYTE ROTATION
@@ -97,7 +103,7 @@ module mcast_tile_aligner
     fill_next = fill;
     flush_next = flush_pending;
     if (flush) begin
-      fill_next = '0;
+      fill_next = flush_take ? FILL_W'(TOTAL_W'(head_count) + TOTAL_W'(2)) : '0;
       flush_next = 1'b0;
     end else if (take) begin
       flush_next = head_last & over;
@@ -130,7 +136,11 @@ module mcast_tile_aligner
   );
 
   always_ff @(posedge residue_clk) begin
-    residue <= full ? rotated[RESIDUE_W-1:0] : merged[RESIDUE_W-1:0];
+    if (flush_take) begin
+      residue <= head_bytes[RESIDUE_W-1:0];
+    end else begin
+      residue <= full ? rotated[RESIDUE_W-1:0] : merged[RESIDUE_W-1:0];
+    end
   end
 
   // FLIT REGISTER
