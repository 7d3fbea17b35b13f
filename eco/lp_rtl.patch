diff -ruN a/rtl/score_tile.sv b/rtl/score_tile.sv
--- a/rtl/score_tile.sv
+++ b/rtl/score_tile.sv
@@ -38,6 +38,7 @@
   tile_bank u_bank (
     .clk     (clk),
     .rst_n   (rst_n),
+    .scan_en (scan_en),
     .rd_en   (rd_en),
     .rd_addr (rd_addr),
     .wr_en   (wr_en),
@@ -67,8 +68,9 @@
   );
 
   // scan chain
-  // The chain is stitched after placement, so scan_in, scan_en and test_mode
-  // have no load here and scan_out is tied low until then.
+  // The chain is stitched after placement, so scan_in and test_mode have no
+  // load here and scan_out is tied low until then. scan_en opens the read
+  // register's clock gates.
   assign scan_out = 1'b0;
 
 endmodule
diff -ruN a/rtl/tile_bank.sv b/rtl/tile_bank.sv
--- a/rtl/tile_bank.sv
+++ b/rtl/tile_bank.sv
@@ -8,6 +8,7 @@
 (
   input  logic                       clk,
   input  logic                       rst_n,
+  input  logic                       scan_en,
 
   input  logic                       rd_en,
   input  logic [SRAM_ADDR_WIDTH-1:0] rd_addr,
@@ -79,15 +80,35 @@
   );
 
   // read register
-  // It loads at every edge with nothing in front of its inputs, because the
-  // clock-to-output time of the SRAMs leaves too little of the cycle for a
-  // load enable. The SRAM outputs hold their value between reads, also across
-  // a write, which is made with the read enable low.
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      point <= '0;
-    end else begin
-      point <= {read_word1, read_word0};
+  // It loads at the edge after each read, with nothing in front of its inputs,
+  // because the clock-to-output time of the SRAMs leaves too little of the cycle
+  // for a load enable. Its clock comes through a row of gates, one per four
+  // bits, which the layout places as the register's offset behind the SRAMs'
+  // clock. The SRAM outputs hold their value between reads, also across a
+  // write, which is made with the read enable low.
+  localparam int READ_GATE_BITS = 4;
+  localparam int READ_GATES = POINT_WIDTH / READ_GATE_BITS;
+
+  logic [READ_GATES-1:0]  read_clock;
+  logic [POINT_WIDTH-1:0] read_point;
+
+  assign read_point = {read_word1, read_word0};
+
+  truss_clock_gate_row #(.GATES(READ_GATES)) u_read_gate (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .enable_next(rd_en),
+    .test_enable(scan_en),
+    .gated_clk  (read_clock)
+  );
+
+  for (genvar g = 0; g < READ_GATES; g++) begin : g_read
+    always_ff @(posedge read_clock[g] or negedge rst_n) begin
+      if (!rst_n) begin
+        point[g * READ_GATE_BITS +: READ_GATE_BITS] <= '0;
+      end else begin
+        point[g * READ_GATE_BITS +: READ_GATE_BITS] <= read_point[g * READ_GATE_BITS +: READ_GATE_BITS];
+      end
     end
   end
 
diff -ruN a/rtl/tile_lane.sv b/rtl/tile_lane.sv
--- a/rtl/tile_lane.sv
+++ b/rtl/tile_lane.sv
@@ -96,14 +96,25 @@
         tag[s] <= '0;
       end
     end else begin
+      // A stage's fields load only with a valid read, since no one reads them
+      // otherwise.
       tag[0].valid <= rd_en;
-      tag[0].level_first <= rd_first;
-      tag[0].level_last <= rd_last;
-      tag[0].slot <= rd_slot;
-      tag[0].y <= rd_addr[SRAM_ADDR_WIDTH-1:COORD_WIDTH];
-      tag[0].x <= rd_addr[COORD_WIDTH-1:0];
+      if (rd_en) begin
+        tag[0].level_first <= rd_first;
+        tag[0].level_last <= rd_last;
+        tag[0].slot <= rd_slot;
+        tag[0].y <= rd_addr[SRAM_ADDR_WIDTH-1:COORD_WIDTH];
+        tag[0].x <= rd_addr[COORD_WIDTH-1:0];
+      end
       for (int s = 1; s <= SCORE_LATENCY; s++) begin
-        tag[s] <= tag[s-1];
+        tag[s].valid <= tag[s-1].valid;
+        if (tag[s-1].valid) begin
+          tag[s].level_first <= tag[s-1].level_first;
+          tag[s].level_last <= tag[s-1].level_last;
+          tag[s].slot <= tag[s-1].slot;
+          tag[s].y <= tag[s-1].y;
+          tag[s].x <= tag[s-1].x;
+        end
       end
     end
   end
@@ -118,12 +129,12 @@
   end
 
   // depth correction
-  // It is loaded at every edge like the read register, so the two always hold
-  // the same read.
+  // It is loaded at the edge after each read like the read register, so the
+  // two always hold the same read.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_correction <= '0;
-    end else begin
+    end else if (tag[0].valid) begin
       read_correction <= rd_correction;
     end
   end
@@ -172,9 +183,14 @@
         negated_sum_term[s] <= '0;
       end
     end else begin
-      negated_sum_term[0] <= PRELOAD_WIDTH'($signed(read_correction)) - PRELOAD_WIDTH'(sum_term);
+      // Each stage loads behind its read's tag, once per point.
+      if (tag[1].valid) begin
+        negated_sum_term[0] <= PRELOAD_WIDTH'($signed(read_correction)) - PRELOAD_WIDTH'(sum_term);
+      end
       for (int s = 1; s <= TREE_STAGES; s++) begin
-        negated_sum_term[s] <= negated_sum_term[s-1];
+        if (tag[s+1].valid) begin
+          negated_sum_term[s] <= negated_sum_term[s-1];
+        end
       end
     end
   end
diff -ruN a/rtl/truss_clock_gate_row.sv b/rtl/truss_clock_gate_row.sv
--- a/rtl/truss_clock_gate_row.sv
+++ b/rtl/truss_clock_gate_row.sv
@@ -0,0 +1,32 @@
+// Clock gate row: one registered enable into several of the kit's gating cells
+module truss_clock_gate_row #(
+  parameter int GATES = 1
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             enable_next,
+  input  logic             test_enable,
+  output logic [GATES-1:0] gated_clk
+);
+
+  logic enable;
+
+  // Reset opens the gates, as in truss_clock_gate.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      enable <= 1'b1;
+    end else begin
+      enable <= enable_next;
+    end
+  end
+
+  for (genvar g = 0; g < GATES; g++) begin : g_cell
+    sg13g2_slgcp_1 u_cell (
+      .CLK (clk),
+      .GATE(enable),
+      .SCE (test_enable),
+      .GCLK(gated_clk[g])
+    );
+  end
+
+endmodule
