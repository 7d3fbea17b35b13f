diff -ruN a/rtl/clock_reset.sv b/rtl/clock_reset.sv
--- a/rtl/clock_reset.sv	2026-12-23 06:21:22.313168950 +0000
+++ b/rtl/clock_reset.sv	2026-12-23 07:09:20.765077101 +0000
@@ -1,7 +1,7 @@
 // Clock selection and reset generation for every domain.
 // The event and SPI clocks are replaced by clk in test mode, and every reset
 // output then follows rst_n alone. A CTRL.soft_reset pulse is stretched to
-// SOFT_RESET_CYCLES and resets the datapath on clk and, through its own
+// SOFT_RESET_CYCLES and resets the datapath on clk and, through one release
 // synchronizer, the event FIFO write side and the frame logic on ev_clk.
 module clock_reset
   import truss_pkg::*;
@@ -20,6 +20,7 @@
   output logic rst_ev_n,
   output logic rst_ev_frame_n,
   output logic rst_ev_chip_n,
+  output logic rst_ev_drop_n,
   output logic rst_spi_n
 );
 
@@ -50,6 +51,11 @@
     .rst_n_out(rst_clk_n)
   );
 
+  // The event side's chip reset clears the flops that hold the frame logic's
+  // and drop_toggle's resets, and gates the ev_ready port from a random
+  // start. Its release resolves rst_n apart from u_ev_reset_sync, at the
+  // second or third edge, never after ev_ready's own register, which rises an
+  // edge after rst_ev_n, so it never moves the release window.
   truss_reset_sync u_ev_chip_reset_sync (
     .clk      (clk_ev),
     .rst_n    (rst_n),
@@ -85,7 +91,10 @@
   );
 
   // Asserted asynchronously, so the write pointer clears even with ev_clk
-  // stopped. Release waits for two ev_clk edges.
+  // stopped. Release waits for two ev_clk edges. This is the one release of
+  // the event side: the frame logic and drop_toggle leave every reset at the
+  // edge at which rst_ev_n does, so ev_ready never rises before or after the
+  // frame logic can see a frame start.
   truss_reset_sync u_ev_reset_sync (
     .clk      (clk_ev),
     .rst_n    (soft_reset_pin_n),
@@ -93,16 +102,29 @@
     .rst_n_out(rst_ev_n)
   );
 
-  // The frame logic's reset is asserted two ev_clk edges after the soft reset,
-  // so a frame that ended before it is still counted and drop_toggle never sees
-  // its input cleared between edges. It is released two edges after the soft
-  // reset ends, as the write side is.
+  // The frame logic's reset asserts at the falling edge after the second or
+  // third rising ev_clk edge after the soft reset, so a frame that ended
+  // before it is still counted and drop_toggle never sees its input cleared
+  // between edges. This holds once the copy of rst_ev_n is high again, from
+  // the falling edge after the second rising edge after rst_ev_n rose. A
+  // soft reset before then asserts it at once and can lose such a drop.
   truss_soft_reset_sync u_ev_frame_reset_sync (
-    .clk       (clk_ev),
-    .rst_chip_n(rst_n),
-    .rst_soft_n(soft_reset_pin_n),
-    .test_mode (test_mode),
-    .rst_n_out (rst_ev_frame_n)
+    .clk         (clk_ev),
+    .rst_chip_n  (rst_ev_chip_n),
+    .rst_in_n    (rst_ev_n),
+    .rst_bypass_n(soft_reset_pin_n),
+    .test_mode   (test_mode),
+    .rst_n_out   (rst_ev_frame_n)
+  );
+
+  // drop_toggle's reset follows the chip reset alone.
+  truss_chip_reset_hold u_ev_drop_reset_hold (
+    .clk         (clk_ev),
+    .rst_chip_n  (rst_ev_chip_n),
+    .rst_in_n    (rst_ev_n),
+    .rst_bypass_n(rst_n),
+    .test_mode   (test_mode),
+    .rst_n_out   (rst_ev_drop_n)
   );
 
   // SPI frame reset
diff -ruN a/rtl/event_receiver.sv b/rtl/event_receiver.sv
--- a/rtl/event_receiver.sv	2026-12-23 06:21:22.312055382 +0000
+++ b/rtl/event_receiver.sv	2026-12-23 07:09:01.822074171 +0000
@@ -13,7 +13,7 @@
   input  logic                          clk_ev,
   input  logic                          rst_ev_n,
   input  logic                          rst_ev_frame_n,
-  input  logic                          rst_ev_chip_n,
+  input  logic                          rst_ev_drop_n,
   input  logic                          clk,
   input  logic                          rst_dp_n,
   input  logic                          test_enable,
@@ -211,8 +211,8 @@
   // Drop count toggle, on the chip reset alone so that the count on clk and
   // this toggle agree after a soft reset. Its input comes from flops that
   // change only at ev_clk edges.
-  always_ff @(posedge clk_ev or negedge rst_ev_chip_n) begin
-    if (!rst_ev_chip_n) begin
+  always_ff @(posedge clk_ev or negedge rst_ev_drop_n) begin
+    if (!rst_ev_drop_n) begin
       drop_toggle <= 1'b0;
     end else if (frame_drop) begin
       drop_toggle <= !drop_toggle;
diff -ruN a/rtl/truss_chip_reset_hold.sv b/rtl/truss_chip_reset_hold.sv
--- a/rtl/truss_chip_reset_hold.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/truss_chip_reset_hold.sv	2026-12-23 06:39:23.820256094 +0000
@@ -0,0 +1,39 @@
+// Reset released together with its input and then held off by it
+module truss_chip_reset_hold (
+  input  logic clk,
+  input  logic rst_chip_n,
+  input  logic rst_in_n,
+  input  logic rst_bypass_n,
+  input  logic test_mode,
+  output logic rst_n_out
+);
+
+  logic released;
+  logic held_n;
+
+  // The output leaves reset with rst_in_n, and from the next edge on the
+  // released flop holds it high, so a later assertion of rst_in_n alone never
+  // reaches it. The OR is a kit cell so that synthesis keeps it one gate.
+  sg13g2_or2_1 u_hold (
+    .A(rst_in_n),
+    .B(released),
+    .X(held_n)
+  );
+
+  always_ff @(posedge clk or negedge rst_chip_n) begin
+    if (!rst_chip_n) begin
+      released <= 1'b0;
+    end else begin
+      released <= held_n;
+    end
+  end
+
+  // scan bypass
+  sg13g2_mux2_1 u_bypass (
+    .A0(held_n),
+    .A1(rst_bypass_n),
+    .S (test_mode),
+    .X (rst_n_out)
+  );
+
+endmodule
diff -ruN a/rtl/truss_pos.sv b/rtl/truss_pos.sv
--- a/rtl/truss_pos.sv	2026-12-23 06:21:22.311485232 +0000
+++ b/rtl/truss_pos.sv	2026-12-23 07:09:01.823232714 +0000
@@ -61,6 +61,7 @@
   logic rst_ev_n;
   logic rst_ev_frame_n;
   logic rst_ev_chip_n;
+  logic rst_ev_drop_n;
   logic rst_spi_n;
   logic soft_reset_request;
 
@@ -388,6 +389,7 @@
     .rst_ev_n           (rst_ev_n),
     .rst_ev_frame_n     (rst_ev_frame_n),
     .rst_ev_chip_n      (rst_ev_chip_n),
+    .rst_ev_drop_n      (rst_ev_drop_n),
     .rst_spi_n          (rst_spi_n)
   );
 
@@ -413,7 +415,7 @@
     .clk_ev         (clk_ev),
     .rst_ev_n       (rst_ev_n),
     .rst_ev_frame_n (rst_ev_frame_n),
-    .rst_ev_chip_n  (rst_ev_chip_n),
+    .rst_ev_drop_n  (rst_ev_drop_n),
     .clk            (clk_core),
     .rst_dp_n       (rst_dp_n),
     .test_enable    (test_mode_core),
diff -ruN a/rtl/truss_soft_reset_sync.sv b/rtl/truss_soft_reset_sync.sv
--- a/rtl/truss_soft_reset_sync.sv	2026-12-23 06:21:22.310500756 +0000
+++ b/rtl/truss_soft_reset_sync.sv	2026-12-23 06:39:23.817793225 +0000
@@ -1,29 +1,56 @@
-// Reset synchronizer with synchronous assert: the soft reset taken as data on the chip reset
+// Reset with synchronous assert, released together with its asynchronous input
 module truss_soft_reset_sync (
   input  logic clk,
   input  logic rst_chip_n,
-  input  logic rst_soft_n,
+  input  logic rst_in_n,
+  input  logic rst_bypass_n,
   input  logic test_mode,
   output logic rst_n_out
 );
 
   logic first_stage;
   logic second_stage;
+  logic third_stage;
+  logic held_n;
 
+  // rst_in_n asserts asynchronously, so the output waits until its copy has
+  // passed two rising edges and a falling edge, and then asserts just after
+  // that falling edge. This holds once the copy is high again, from the
+  // falling edge after the second rising edge after rst_in_n rose; an
+  // assertion before then reaches the output at once. The release of
+  // rst_in_n passes at once, so the output leaves reset at the edge at which
+  // rst_in_n does. The third stage runs on the falling edge because it must
+  // never change at an edge at which rst_in_n rises, and the OR is a kit cell
+  // so that synthesis keeps it one gate, whose output stays high while either
+  // input is.
   always_ff @(posedge clk or negedge rst_chip_n) begin
     if (!rst_chip_n) begin
       first_stage <= 1'b0;
       second_stage <= 1'b0;
     end else begin
-      first_stage <= rst_soft_n;
+      first_stage <= rst_in_n;
       second_stage <= first_stage;
     end
   end
 
+  always_ff @(negedge clk or negedge rst_chip_n) begin
+    if (!rst_chip_n) begin
+      third_stage <= 1'b0;
+    end else begin
+      third_stage <= second_stage;
+    end
+  end
+
+  sg13g2_or2_1 u_hold (
+    .A(rst_in_n),
+    .B(third_stage),
+    .X(held_n)
+  );
+
   // scan bypass
   sg13g2_mux2_1 u_bypass (
-    .A0(second_stage),
-    .A1(rst_soft_n),
+    .A0(held_n),
+    .A1(rst_bypass_n),
     .S (test_mode),
     .X (rst_n_out)
   );
