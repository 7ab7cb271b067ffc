diff --git a/rtl/mcast_axi_regs.sv b/rtl/mcast_axi_regs.sv
--- a/rtl/mcast_axi_regs.sv
+++ b/rtl/mcast_axi_regs.sv
@@ -100,8 +100,11 @@
     write_strobe <= s_axi_wstrb[1:0];
   end
 
-  assign s_axi_awready = write_ready;
-  assign s_axi_wready = write_ready;
+  // The ready outputs fall with the reset's asynchronous assertion, so no
+  // request is taken at the edge that resets the slave. Otherwise they change
+  // only at axi_clk edges.
+  assign s_axi_awready = write_ready && rst_n;
+  assign s_axi_wready = write_ready && rst_n;
   assign s_axi_bresp = 2'b00;
 
   // WRITE COMMIT IN CLK DOMAIN
@@ -235,7 +238,7 @@
     read_index <= s_axi_araddr[AXI_ADDR_W-1:2];
   end
 
-  assign s_axi_arready = read_ready;
+  assign s_axi_arready = read_ready && rst_n;
   assign s_axi_rresp = 2'b00;
 
   // READ MUX
diff --git a/rtl/mcast_tile.sv b/rtl/mcast_tile.sv
--- a/rtl/mcast_tile.sv
+++ b/rtl/mcast_tile.sv
@@ -72,7 +72,9 @@
     end
   end
 
-  assign link_ready = {CORES_PER_TILE{ready}};
+  // Low from the reset's asynchronous assertion, so that no credit pulse
+  // counts at the edge that clears the credit counters.
+  assign link_ready = {CORES_PER_TILE{ready && rst_n}};
 
   // CORE PORTS
   for (genvar core = 0; core < CORES_PER_TILE; core++) begin : g_port
diff --git a/rtl/mcast_top.sv b/rtl/mcast_top.sv
--- a/rtl/mcast_top.sv
+++ b/rtl/mcast_top.sv
@@ -147,12 +147,19 @@
     .bist_end      (bist_end)
   );
 
-  // act_ready is registered and still high in the first cycle in which ENABLE
-  // reads 0, so a grant waits for it to fall to keep that cycle's group out.
+  // The reset clears act_ready as it asserts, so no group is offered a
+  // handshake at the edge that resets the ingress.
+  logic ingress_ready;
+
+  assign act_ready = ingress_ready && rst_sync_n;
+
+  // The ingress's ready is registered and still high in the first cycle in
+  // which ENABLE reads 0, so a grant waits for it to fall to keep that cycle's
+  // group out.
   // An EMPTY set can be claimed by a tile that is still in the ingress stages.
   logic [1:0] set_claimed;
 
-  assign bist_allowed = !ctrl_enable && !act_ready && (set0_state == 2'd0) && (set1_state == 2'd0)
+  assign bist_allowed = !ctrl_enable && !ingress_ready && (set0_state == 2'd0) && (set1_state == 2'd0)
                         && (set_claimed == 2'b00);
 
   mcast_test u_test (
@@ -198,7 +205,7 @@
     .clk            (clk),
     .rst_n          (rst_sync_n),
     .act_valid      (act_valid),
-    .act_ready      (act_ready),
+    .act_ready      (ingress_ready),
     .act_data       (act_data),
     .act_last       (act_last),
     .ctrl_enable    (ctrl_enable),
