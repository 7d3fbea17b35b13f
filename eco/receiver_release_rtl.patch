diff -ruN a/rtl/clock_reset.sv b/rtl/clock_reset.sv
--- a/rtl/clock_reset.sv	2026-12-23 06:21:22.313168950 +0000
+++ b/rtl/clock_reset.sv	2026-12-23 06:21:39.666138759 +0000
@@ -1,7 +1,7 @@
 // Clock selection and reset generation for every domain.
 // The event and SPI clocks are replaced by clk in test mode, and every reset
 // output then follows rst_n alone. A CTRL.soft_reset pulse is stretched to
-// SOFT_RESET_CYCLES and resets the datapath on clk and, through its own
+// SOFT_RESET_CYCLES and resets the datapath on clk and, through one release
 // synchronizer, the event FIFO write side and the frame logic on ev_clk.
 module clock_reset
   import truss_pkg::*;
@@ -26,6 +26,7 @@
   logic [4:0] soft_reset_count;
   logic       soft_reset_active;
   logic       soft_reset_pin_n;
+  logic       ev_release_n;
 
   // test-mode clock muxes
   truss_clock_mux u_ev_clock_mux (
@@ -44,17 +45,11 @@
 
   // chip reset
   truss_reset_sync u_clk_reset_sync (
-    .clk      (clk),
-    .rst_n    (rst_n),
-    .test_mode(test_mode),
-    .rst_n_out(rst_clk_n)
-  );
-
-  truss_reset_sync u_ev_chip_reset_sync (
-    .clk      (clk_ev),
-    .rst_n    (rst_n),
-    .test_mode(test_mode),
-    .rst_n_out(rst_ev_chip_n)
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .test_mode      (test_mode),
+    .first_stage_out(),
+    .rst_n_out      (rst_clk_n)
   );
 
   // soft reset stretch
@@ -78,31 +73,44 @@
 
   // datapath and event write-side resets
   truss_reset_sync u_datapath_reset_sync (
-    .clk      (clk),
-    .rst_n    (soft_reset_pin_n),
-    .test_mode(test_mode),
-    .rst_n_out(rst_dp_n)
+    .clk            (clk),
+    .rst_n          (soft_reset_pin_n),
+    .test_mode      (test_mode),
+    .first_stage_out(),
+    .rst_n_out      (rst_dp_n)
   );
 
-  // Asserted asynchronously, so the write pointer clears even with ev_clk
-  // stopped. Release waits for two ev_clk edges.
+  // Every ev_clk reset leaves reset from the first stage of u_ev_reset_sync, at
+  // the same edge, so ev_ready never rises before or after the frame logic can
+  // see a frame start. The write side is asserted asynchronously, so the write
+  // pointer clears even with ev_clk stopped. Release waits for two edges.
   truss_reset_sync u_ev_reset_sync (
-    .clk      (clk_ev),
-    .rst_n    (soft_reset_pin_n),
-    .test_mode(test_mode),
-    .rst_n_out(rst_ev_n)
+    .clk            (clk_ev),
+    .rst_n          (soft_reset_pin_n),
+    .test_mode      (test_mode),
+    .first_stage_out(ev_release_n),
+    .rst_n_out      (rst_ev_n)
   );
 
-  // The frame logic's reset is asserted two ev_clk edges after the soft reset,
-  // so a frame that ended before it is still counted and drop_toggle never sees
-  // its input cleared between edges. It is released two edges after the soft
-  // reset ends, as the write side is.
+  // The frame logic's reset is asserted two or three ev_clk edges after the
+  // soft reset, so a frame that ended before it is still counted and
+  // drop_toggle never sees its input cleared between edges.
   truss_soft_reset_sync u_ev_frame_reset_sync (
-    .clk       (clk_ev),
-    .rst_chip_n(rst_n),
-    .rst_soft_n(soft_reset_pin_n),
-    .test_mode (test_mode),
-    .rst_n_out (rst_ev_frame_n)
+    .clk         (clk_ev),
+    .rst_chip_n  (rst_n),
+    .release_n   (ev_release_n),
+    .rst_bypass_n(soft_reset_pin_n),
+    .test_mode   (test_mode),
+    .rst_n_out   (rst_ev_frame_n)
+  );
+
+  // drop_toggle's reset follows the chip reset alone.
+  truss_chip_reset_hold u_ev_chip_reset_sync (
+    .clk      (clk_ev),
+    .rst_n    (rst_n),
+    .release_n(ev_release_n),
+    .test_mode(test_mode),
+    .rst_n_out(rst_ev_chip_n)
   );
 
   // SPI frame reset
diff -ruN a/rtl/truss_chip_reset_hold.sv b/rtl/truss_chip_reset_hold.sv
--- a/rtl/truss_chip_reset_hold.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/truss_chip_reset_hold.sv	2026-12-23 06:21:22.490032120 +0000
@@ -0,0 +1,37 @@
+// Chip reset released by another synchronizer's first stage and then held
+module truss_chip_reset_hold (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic release_n,
+  input  logic test_mode,
+  output logic rst_n_out
+);
+
+  logic second_stage;
+  logic second_stage_next;
+
+  // Once released, the stage holds itself high, so the soft reset's
+  // asynchronous fall of release_n never reaches its input.
+  sg13g2_or2_1 u_hold (
+    .A(release_n),
+    .B(second_stage),
+    .X(second_stage_next)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      second_stage <= 1'b0;
+    end else begin
+      second_stage <= second_stage_next;
+    end
+  end
+
+  // scan bypass
+  sg13g2_mux2_1 u_bypass (
+    .A0(second_stage),
+    .A1(rst_n),
+    .S (test_mode),
+    .X (rst_n_out)
+  );
+
+endmodule
diff -ruN a/rtl/truss_reset_sync.sv b/rtl/truss_reset_sync.sv
--- a/rtl/truss_reset_sync.sv	2026-12-23 06:21:22.313121191 +0000
+++ b/rtl/truss_reset_sync.sv	2026-12-23 06:21:22.474619522 +0000
@@ -3,6 +3,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic test_mode,
+  output logic first_stage_out,
   output logic rst_n_out
 );
 
@@ -19,6 +20,8 @@
     end
   end
 
+  assign first_stage_out = first_stage;
+
   // Scan controls every reset pin straight from rst_n. The bypass is a kit
   // cell so that synthesis cannot fold it into the reset's own gating, and
   // the reset tree then starts at the second stage in functional mode.
diff -ruN a/rtl/truss_soft_reset_sync.sv b/rtl/truss_soft_reset_sync.sv
--- a/rtl/truss_soft_reset_sync.sv	2026-12-23 06:21:22.310500756 +0000
+++ b/rtl/truss_soft_reset_sync.sv	2026-12-23 06:21:39.665725964 +0000
@@ -1,29 +1,43 @@
-// Reset synchronizer with synchronous assert: the soft reset taken as data on the chip reset
+// Reset synchronizer with synchronous assert, released by another synchronizer's first stage
 module truss_soft_reset_sync (
   input  logic clk,
   input  logic rst_chip_n,
-  input  logic rst_soft_n,
+  input  logic release_n,
+  input  logic rst_bypass_n,
   input  logic test_mode,
   output logic rst_n_out
 );
 
   logic first_stage;
   logic second_stage;
+  logic second_stage_next;
+
+  // release_n falls asynchronously with the soft reset, so its fall reaches
+  // second_stage only through first_stage. Its rise comes at a clk edge, and
+  // second_stage takes it at the next edge together with the other
+  // synchronizer's second stage. The OR is a kit cell so that synthesis keeps
+  // it one gate, whose output stays high through the fall of release_n while
+  // first_stage is high.
+  sg13g2_or2_1 u_release (
+    .A(release_n),
+    .B(first_stage),
+    .X(second_stage_next)
+  );
 
   always_ff @(posedge clk or negedge rst_chip_n) begin
     if (!rst_chip_n) begin
       first_stage <= 1'b0;
       second_stage <= 1'b0;
     end else begin
-      first_stage <= rst_soft_n;
-      second_stage <= first_stage;
+      first_stage <= release_n;
+      second_stage <= second_stage_next;
     end
   end
 
   // scan bypass
   sg13g2_mux2_1 u_bypass (
     .A0(second_stage),
-    .A1(rst_soft_n),
+    .A1(rst_bypass_n),
     .S (test_mode),
     .X (rst_n_out)
   );
