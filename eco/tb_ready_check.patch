diff -ruN a/tb/mcast_ready_check.sv b/tb/mcast_ready_check.sv
--- a/tb/mcast_ready_check.sv
+++ b/tb/mcast_ready_check.sv
@@ -0,0 +1,172 @@
+`timescale 1ns/1ps
+
+module mcast_ready_check #(
+  parameter int STAGES = 6
+) (
+  input logic              clk,
+  input logic [STAGES-1:0] stages              // the last one is rst_sync_n
+);
+
+  localparam int TILES = 8;
+  localparam int TOP_READY = 3;
+  localparam int READY = TOP_READY + TILES;
+
+  // READY REGISTERS
+  // They are named through mcast_top, the synchronizer's parent. The bit order
+  // follows ready_name.
+  logic [READY-1:0] ready_now;
+  logic [TILES-1:0] tile_rst_n;
+
+  assign ready_now = {mcast_top.u_tile_7.ready, mcast_top.u_tile_6.ready, mcast_top.u_tile_5.ready,
+                      mcast_top.u_tile_4.ready, mcast_top.u_tile_3.ready, mcast_top.u_tile_2.ready,
+                      mcast_top.u_tile_1.ready, mcast_top.u_tile_0.ready,
+                      mcast_top.u_axi_regs.read_ready, mcast_top.u_axi_regs.write_ready,
+                      mcast_top.u_ingress.act_ready};
+  assign tile_rst_n = {mcast_top.u_tile_7.rst_n, mcast_top.u_tile_6.rst_n, mcast_top.u_tile_5.rst_n,
+                       mcast_top.u_tile_4.rst_n, mcast_top.u_tile_3.rst_n, mcast_top.u_tile_2.rst_n,
+                       mcast_top.u_tile_1.rst_n, mcast_top.u_tile_0.rst_n};
+
+  function automatic string ready_name(input int index);
+    case (index)
+      0: return "u_ingress.act_ready";
+      1: return "u_axi_regs.write_ready";      // axi_clk
+      2: return "u_axi_regs.read_ready";       // axi_clk
+      default: return $sformatf("u_tile_%0d.ready", index - TOP_READY);
+    endcase
+  endfunction
+
+  // HISTORY
+  // Every value is taken at the falling edge of clk, after the rising edge's
+  // updates, so entry 0 holds the cycle that the last rising edge began and
+  // entries 1 and 2 the two cycles before it. The registers on axi_clk are read
+  // at the clk edges as well. The history starts high, so a release within the
+  // first three cycles fails.
+  logic [READY-1:0] ready_history [3];
+  logic             reset_before = 1'b1;
+  logic [TILES-1:0] tile_reset_before = '1;
+  int               releases = 0;
+  int               tile_releases = 0;
+  int               violations = 0;
+
+  initial begin
+    for (int age = 0; age < 3; age++) begin
+      ready_history[age] = '1;
+    end
+  end
+
+  // SELF-TEST
+  // +ready_check_force=NAME, with NAME as the messages give it, holds that
+  // register high in the cycle before the first release, and the check must
+  // then fail. The force ends before the release edge, whose synchronous reset
+  // clears a register on clk, so the ports never show it. A register on axi_clk
+  // keeps the value until its next edge.
+  string force_name = "";
+  bit    forcing = 1'b0;
+  bit    forced = 1'b0;
+
+  initial begin
+    void'($value$plusargs("ready_check_force=%s", force_name));
+  end
+
+  task automatic force_ready(input string name);
+    $display("ready_check: self-test forces %s high in the cycle before the release", name);
+    case (name)
+      "u_ingress.act_ready": force mcast_top.u_ingress.act_ready = 1'b1;
+      "u_axi_regs.write_ready": force mcast_top.u_axi_regs.write_ready = 1'b1;
+      "u_axi_regs.read_ready": force mcast_top.u_axi_regs.read_ready = 1'b1;
+      "u_tile_0.ready": force mcast_top.u_tile_0.ready = 1'b1;
+      "u_tile_1.ready": force mcast_top.u_tile_1.ready = 1'b1;
+      "u_tile_2.ready": force mcast_top.u_tile_2.ready = 1'b1;
+      "u_tile_3.ready": force mcast_top.u_tile_3.ready = 1'b1;
+      "u_tile_4.ready": force mcast_top.u_tile_4.ready = 1'b1;
+      "u_tile_5.ready": force mcast_top.u_tile_5.ready = 1'b1;
+      "u_tile_6.ready": force mcast_top.u_tile_6.ready = 1'b1;
+      "u_tile_7.ready": force mcast_top.u_tile_7.ready = 1'b1;
+      default: mcast_tb.fail($sformatf("ready_check: no ready register %s to force", name));
+    endcase
+  endtask
+
+  task automatic release_ready(input string name);
+    case (name)
+      "u_ingress.act_ready": release mcast_top.u_ingress.act_ready;
+      "u_axi_regs.write_ready": release mcast_top.u_axi_regs.write_ready;
+      "u_axi_regs.read_ready": release mcast_top.u_axi_regs.read_ready;
+      "u_tile_0.ready": release mcast_top.u_tile_0.ready;
+      "u_tile_1.ready": release mcast_top.u_tile_1.ready;
+      "u_tile_2.ready": release mcast_top.u_tile_2.ready;
+      "u_tile_3.ready": release mcast_top.u_tile_3.ready;
+      "u_tile_4.ready": release mcast_top.u_tile_4.ready;
+      "u_tile_5.ready": release mcast_top.u_tile_5.ready;
+      "u_tile_6.ready": release mcast_top.u_tile_6.ready;
+      "u_tile_7.ready": release mcast_top.u_tile_7.ready;
+      default: ;
+    endcase
+  endtask
+
+  // RELEASE CHECKS
+  // The ready outputs are these registers ANDed with the synchronized reset, and
+  // the constraints take no timing from the reset's rise to those outputs. That
+  // holds only while each register is low in the two cycles before the rise and
+  // in the cycle that the rise begins. A violation goes to the bench's own error
+  // count.
+  function automatic void check_low(input int index, input string reset_name);
+    logic [2:0] seen;
+    seen = {ready_history[2][index], ready_history[1][index], ready_history[0][index]};
+    if (seen !== 3'b000) begin
+      violations++;
+      mcast_tb.fail($sformatf("ready_check: %s read %b in the two cycles before the rise of %s and the cycle after it, expected 000",
+                              ready_name(index), seen, reset_name));
+    end
+  endfunction
+
+  always @(negedge clk) begin
+    for (int age = 2; age > 0; age--) begin
+      ready_history[age] = ready_history[age - 1];
+    end
+    ready_history[0] = ready_now;
+
+    if (stages[STAGES-1] === 1'b1 && reset_before !== 1'b1) begin
+      releases++;
+      for (int index = 0; index < TOP_READY; index++) begin
+        check_low(index, "rst_sync_n");
+      end
+    end
+    reset_before = stages[STAGES-1];
+
+    for (int tile = 0; tile < TILES; tile++) begin
+      if (tile_rst_n[tile] === 1'b1 && tile_reset_before[tile] !== 1'b1) begin
+        tile_releases++;
+        check_low(TOP_READY + tile, $sformatf("u_tile_%0d.rst_n", tile));
+      end
+    end
+    tile_reset_before = tile_rst_n;
+
+    // The force starts two cycles ahead of the release, after this cycle's values are taken.
+    if (forcing) begin
+      release_ready(force_name);
+      forcing = 1'b0;
+      forced = 1'b1;
+    end else if (force_name != "" && !forced && stages[STAGES-3] === 1'b1 && stages[STAGES-2] !== 1'b1) begin
+      force_ready(force_name);
+      forcing = 1'b1;
+    end
+  end
+
+  // SUMMARY
+  // A run that never releases the reset passes with nothing checked, so every
+  // run prints its count.
+  final begin
+    $display("ready_check: %0d reset releases, %0d tile releases, %0d violations", releases, tile_releases, violations);
+  end
+
+endmodule
+
+// The checker is bound into the reset synchronizer, whose last stage is the
+// rise that it watches. The flat netlists have no such module, so a netlist run
+// of the bench leaves the checker out.
+bind mcast_reset_sync mcast_ready_check #(
+  .STAGES (STRETCH + 2)
+) u_ready_check (
+  .clk    (clk),
+  .stages (stages)
+);
