--- a/rtl/clock_reset.sv	2026-12-22 23:47:12.820568977 +0000
+++ b/rtl/clock_reset.sv	2026-12-23 00:35:02.341977425 +0000
@@ -2,7 +2,7 @@
 // The event and SPI clocks are replaced by clk in test mode, and every reset
 // output then follows rst_n alone. A CTRL.soft_reset pulse is stretched to
 // SOFT_RESET_CYCLES and resets the datapath on clk and, through its own
-// synchronizer, the event FIFO write side on ev_clk.
+// synchronizer, the event FIFO write side and the frame logic on ev_clk.
 module clock_reset
   import truss_pkg::*;
 (
@@ -18,6 +18,7 @@
   output logic rst_clk_n,
   output logic rst_dp_n,
   output logic rst_ev_n,
+  output logic rst_ev_frame_n,
   output logic rst_ev_chip_n,
   output logic rst_spi_n
 );
@@ -92,6 +93,18 @@
     .rst_n_out(rst_ev_n)
   );
 
+  // The frame logic's reset is asserted two ev_clk edges after the soft reset,
+  // so a frame that ended before it is still counted and drop_toggle never sees
+  // its input cleared between edges. It is released two edges after the soft
+  // reset ends, as the write side is.
+  truss_soft_reset_sync u_ev_frame_reset_sync (
+    .clk       (clk_ev),
+    .rst_chip_n(rst_n),
+    .rst_soft_n(soft_reset_pin_n),
+    .test_mode (test_mode),
+    .rst_n_out (rst_ev_frame_n)
+  );
+
   // SPI frame reset
   // spi_sck only runs inside a frame, so spi_cs_n releases this reset
   // directly instead of through a synchronizer that would eat the first bits.
--- a/rtl/event_receiver.sv	2026-12-22 23:47:12.822799581 +0000
+++ b/rtl/event_receiver.sv	2026-12-22 23:47:53.500697843 +0000
@@ -4,11 +4,15 @@
 // inside the ev_ready window, counts its bytes, and passes them on in aligned
 // pairs to the FIFO entry, committing the entry only when ev_frame falls after
 // exactly 22 bytes. Other frames are dropped and flip drop_toggle once each.
+// The frame bits and the frame state are on a reset of their own that a soft
+// reset asserts at an ev_clk edge, after any frame that ended before it has
+// been counted.
 module event_receiver
   import truss_pkg::*;
 (
   input  logic                          clk_ev,
   input  logic                          rst_ev_n,
+  input  logic                          rst_ev_frame_n,
   input  logic                          rst_ev_chip_n,
   input  logic                          clk,
   input  logic                          rst_dp_n,
@@ -59,9 +63,15 @@
   always_ff @(posedge clk_ev or negedge rst_ev_n) begin
     if (!rst_ev_n) begin
       rise_byte <= '0;
-      rise_frame <= 1'b1;
     end else begin
       rise_byte <= ev_data;
+    end
+  end
+
+  always_ff @(posedge clk_ev or negedge rst_ev_frame_n) begin
+    if (!rst_ev_frame_n) begin
+      rise_frame <= 1'b1;
+    end else begin
       rise_frame <= ev_frame;
     end
   end
@@ -69,9 +79,15 @@
   always_ff @(negedge clk_ev or negedge rst_ev_n) begin
     if (!rst_ev_n) begin
       fall_byte <= '0;
-      fall_frame <= 1'b1;
     end else begin
       fall_byte <= ev_data;
+    end
+  end
+
+  always_ff @(negedge clk_ev or negedge rst_ev_frame_n) begin
+    if (!rst_ev_frame_n) begin
+      fall_frame <= 1'b1;
+    end else begin
       fall_frame <= ev_frame;
     end
   end
@@ -80,13 +96,19 @@
   always_ff @(posedge clk_ev or negedge rst_ev_n) begin
     if (!rst_ev_n) begin
       first_byte <= '0;
-      first_frame <= 1'b1;
       second_byte <= '0;
-      second_frame <= 1'b1;
     end else begin
       first_byte <= rise_byte;
-      first_frame <= rise_frame;
       second_byte <= fall_byte;
+    end
+  end
+
+  always_ff @(posedge clk_ev or negedge rst_ev_frame_n) begin
+    if (!rst_ev_frame_n) begin
+      first_frame <= 1'b1;
+      second_frame <= 1'b1;
+    end else begin
+      first_frame <= rise_frame;
       second_frame <= fall_frame;
     end
   end
@@ -157,21 +179,28 @@
   // cycles of the first byte of the frame that fills the FIFO.
   assign reserved_next = write_used + 3'(write_commit) + 3'(frame_active_next);
 
-  always_ff @(posedge clk_ev or negedge rst_ev_n) begin
-    if (!rst_ev_n) begin
+  always_ff @(posedge clk_ev or negedge rst_ev_frame_n) begin
+    if (!rst_ev_frame_n) begin
       previous_frame <= 1'b1;
       frame_active <= 1'b0;
       frame_discard <= 1'b0;
       byte_count <= '0;
-      even_byte <= '0;
-      write_pair <= '0;
-      ev_ready <= 1'b0;
-      ready_history <= '0;
     end else begin
       previous_frame <= previous_frame_next;
       frame_active <= frame_active_next;
       frame_discard <= frame_discard_next;
       byte_count <= byte_count_next;
+    end
+  end
+
+  // ev_ready falls as soon as a soft reset starts, with the write side.
+  always_ff @(posedge clk_ev or negedge rst_ev_n) begin
+    if (!rst_ev_n) begin
+      even_byte <= '0;
+      write_pair <= '0;
+      ev_ready <= 1'b0;
+      ready_history <= '0;
+    end else begin
       even_byte <= even_byte_next;
       write_pair <= write_pair_next;
       ev_ready <= (reserved_next < 3'(EVENT_FIFO_DEPTH));
@@ -180,7 +209,8 @@
   end
 
   // Drop count toggle, on the chip reset alone so that the count on clk and
-  // this toggle agree after a soft reset.
+  // this toggle agree after a soft reset. Its input comes from flops that
+  // change only at ev_clk edges.
   always_ff @(posedge clk_ev or negedge rst_ev_chip_n) begin
     if (!rst_ev_chip_n) begin
       drop_toggle <= 1'b0;
--- a/rtl/truss_pos.sv	2026-12-22 23:47:12.824819910 +0000
+++ b/rtl/truss_pos.sv	2026-12-22 23:47:12.930127141 +0000
@@ -59,6 +59,7 @@
   logic rst_clk_n;
   logic rst_dp_n;
   logic rst_ev_n;
+  logic rst_ev_frame_n;
   logic rst_ev_chip_n;
   logic rst_spi_n;
   logic soft_reset_request;
@@ -385,6 +386,7 @@
     .rst_clk_n          (rst_clk_n),
     .rst_dp_n           (rst_dp_n),
     .rst_ev_n           (rst_ev_n),
+    .rst_ev_frame_n     (rst_ev_frame_n),
     .rst_ev_chip_n      (rst_ev_chip_n),
     .rst_spi_n          (rst_spi_n)
   );
@@ -410,6 +412,7 @@
   event_receiver u_event_receiver (
     .clk_ev         (clk_ev),
     .rst_ev_n       (rst_ev_n),
+    .rst_ev_frame_n (rst_ev_frame_n),
     .rst_ev_chip_n  (rst_ev_chip_n),
     .clk            (clk_core),
     .rst_dp_n       (rst_dp_n),
--- /dev/null	2026-12-22 23:32:28.205483472 +0000
+++ b/rtl/truss_soft_reset_sync.sv	2026-12-23 00:35:02.241973661 +0000
@@ -0,0 +1,31 @@
+// Reset synchronizer with synchronous assert: the soft reset taken as data on the chip reset
+module truss_soft_reset_sync (
+  input  logic clk,
+  input  logic rst_chip_n,
+  input  logic rst_soft_n,
+  input  logic test_mode,
+  output logic rst_n_out
+);
+
+  logic first_stage;
+  logic second_stage;
+
+  always_ff @(posedge clk or negedge rst_chip_n) begin
+    if (!rst_chip_n) begin
+      first_stage <= 1'b0;
+      second_stage <= 1'b0;
+    end else begin
+      first_stage <= rst_soft_n;
+      second_stage <= first_stage;
+    end
+  end
+
+  // scan bypass
+  sg13g2_mux2_1 u_bypass (
+    .A0(second_stage),
+    .A1(rst_soft_n),
+    .S (test_mode),
+    .X (rst_n_out)
+  );
+
+endmodule
