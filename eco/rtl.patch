diff -ruN a/rtl/compare_tree.sv b/rtl/compare_tree.sv
--- a/rtl/compare_tree.sv	2026-12-20 19:54:44.932625221 +0000
+++ b/rtl/compare_tree.sv	2026-12-20 20:12:23.534664453 +0000
@@ -22,6 +22,7 @@
   input  logic                                     final_slot,
 
   output logic                                     final_lower_wins,
+  output logic                                     correction_lower_wins,
   output logic [1:0][1:0][COORD_WIDTH-1:0]         survivor_first_x,
   output logic [1:0][1:0][COORD_WIDTH-1:0]         survivor_first_y,
   output logic [1:0][COORD_WIDTH-1:0]              final_first_x,
@@ -93,6 +94,13 @@
   // Survivor 0 holds banks 0 and 1, so it keeps the tie.
   assign final_lower_wins = !($signed(survivor_score[1]) > $signed(survivor_score[0]));
 
+  // A copy of the final compare selects the depth correction of a read straight
+  // from it, so the address select gains no load. The copy is kept as a net of
+  // its own.
+  (* keep *) logic lower_wins_copy;
+  assign lower_wins_copy = !($signed(survivor_score[1]) > $signed(survivor_score[0]));
+  assign correction_lower_wins = lower_wins_copy;
+
   assign final_first_x = final_lower_wins ? survivor_first_x[0] : survivor_first_x[1];
   assign final_first_y = final_lower_wins ? survivor_first_y[0] : survivor_first_y[1];
   assign final_score = final_lower_wins ? survivor_score[0] : survivor_score[1];
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-20 19:54:44.932907070 +0000
+++ b/rtl/register_file.sv	2026-12-20 19:54:50.502622935 +0000
@@ -2,7 +2,8 @@
 // Register writes, reads and dropped frames arrive as toggles from the SPI
 // and event clocks. After its synchronizer each toggle is compared with the
 // value last seen, and the held address and data on the far side are used,
-// which stay stable for many clk cycles after the toggle flips.
+// which stay stable for many clk cycles after the toggle flips. The four
+// depth corrections go to the sequencer, which copies them per event.
 module register_file
   import truss_pkg::*;
 (
@@ -21,7 +22,8 @@
   input  logic        status_result_pending,
   output logic        soft_reset_request,
   output logic        stat_irq,
-  output logic        stat_busy
+  output logic        stat_busy,
+  output logic [DEPTHS-1:0][CORRECTION_WIDTH-1:0] depth_correction
 );
 
   logic        write_synced;
@@ -98,15 +100,34 @@
     end
   end
 
+  // depth corrections
+  always_ff @(posedge clk or negedge rst_clk_n) begin
+    if (!rst_clk_n) begin
+      depth_correction <= '0;
+    end else if (write_event) begin
+      case (register_address)
+        REG_DEPTH_CORR0: depth_correction[0] <= register_data;
+        REG_DEPTH_CORR1: depth_correction[1] <= register_data;
+        REG_DEPTH_CORR2: depth_correction[2] <= register_data;
+        REG_DEPTH_CORR3: depth_correction[3] <= register_data;
+        default: ;
+      endcase
+    end
+  end
+
   // register reads
   always_comb begin
     case (register_address)
-      REG_ID:         register_value = DESIGN_ID;
-      REG_STATUS:     register_value = {11'd0, status_result_pending, status_slots, status_fifo_not_empty, stat_busy};
-      REG_DROPS:      register_value = drops;
-      REG_IRQ_STATUS: register_value = {15'd0, irq_drop};
-      REG_IRQ_ENABLE: register_value = {15'd0, irq_enable};
-      default:        register_value = '0;
+      REG_ID:          register_value = DESIGN_ID;
+      REG_STATUS:      register_value = {11'd0, status_result_pending, status_slots, status_fifo_not_empty, stat_busy};
+      REG_DROPS:       register_value = drops;
+      REG_IRQ_STATUS:  register_value = {15'd0, irq_drop};
+      REG_IRQ_ENABLE:  register_value = {15'd0, irq_enable};
+      REG_DEPTH_CORR0: register_value = depth_correction[0];
+      REG_DEPTH_CORR1: register_value = depth_correction[1];
+      REG_DEPTH_CORR2: register_value = depth_correction[2];
+      REG_DEPTH_CORR3: register_value = depth_correction[3];
+      default:         register_value = '0;
     endcase
   end
 
diff -ruN a/rtl/score_tile.sv b/rtl/score_tile.sv
--- a/rtl/score_tile.sv	2026-12-20 19:54:44.933134407 +0000
+++ b/rtl/score_tile.sv	2026-12-20 19:55:17.430696482 +0000
@@ -2,7 +2,9 @@
 // The sequencer reads one point every BEATS_PER_POINT cycles through rd_en and
 // rd_addr, which go to the SRAM pins unregistered, while the lane takes the
 // matching count halves from the broadcast bus. The best point of each level
-// leaves on best_* eight edges after the level's last read.
+// leaves on best_* eight edges after the level's last read. The depth
+// correction of each read arrives registered from the spine one edge after the
+// read and is captured beside the read data.
 module score_tile
   import truss_pkg::*;
 (
@@ -27,7 +29,8 @@
   input  logic                          scan_in,
   input  logic                          scan_en,
   input  logic                          test_mode,
-  output logic                          scan_out
+  output logic                          scan_out,
+  input  logic [CORRECTION_WIDTH-1:0]   rd_correction
 );
 
   logic [POINT_WIDTH-1:0] point;
@@ -52,6 +55,7 @@
     .rd_first   (rd_first),
     .rd_last    (rd_last),
     .rd_slot    (rd_slot),
+    .rd_correction (rd_correction),
     .cnt_data   (cnt_data),
     .point      (point),
     .best_valid (best_valid),
diff -ruN a/rtl/search_correction.sv b/rtl/search_correction.sv
--- a/rtl/search_correction.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/search_correction.sv	2026-12-20 19:55:12.595202584 +0000
@@ -0,0 +1,77 @@
+// Depth correction of every read, registered at the edge where the SRAMs
+// sample the read, so each tile captures it beside the read data.
+// A slot copies the four correction registers when it starts level 1, and
+// every read of its event takes the copy's entry for the point's depth.
+// For a read straight from the final compare the corrections of both
+// survivors' addresses are prepared, and a copy of that compare selects one.
+module search_correction
+  import truss_pkg::*;
+(
+  input  logic                                    clk,
+  input  logic                                    rst_n,
+
+  input  logic                                    start,
+  input  logic [1:0]                              start_level,
+  input  logic                                    start_slot,
+  input  logic [DEPTHS-1:0][CORRECTION_WIDTH-1:0] depth_correction,
+
+  input  logic                                    rd_en,
+  input  logic                                    rd_slot,
+  input  logic [BANKS-1:0][SRAM_ADDR_WIDTH-1:0]   lower_address,
+  input  logic [BANKS-1:0][SRAM_ADDR_WIDTH-1:0]   upper_address,
+  input  logic                                    correction_lower_wins,
+
+  output logic [BANKS-1:0][CORRECTION_WIDTH-1:0]  rd_correction
+);
+
+  logic [1:0][DEPTHS-1:0][CORRECTION_WIDTH-1:0] slot_correction;
+  logic [DEPTHS-1:0][CORRECTION_WIDTH-1:0]      read_set;
+  logic [BANKS-1:0][DEPTH_WIDTH-1:0]            lower_depth;
+  logic [BANKS-1:0][DEPTH_WIDTH-1:0]            upper_depth;
+  logic [BANKS-1:0][CORRECTION_WIDTH-1:0]       lower_correction;
+  logic [BANKS-1:0][CORRECTION_WIDTH-1:0]       upper_correction;
+
+  // The bank hash is its own inverse, so a bank's point at {y, x} lies at the
+  // bank number with the hash of (x, y) removed.
+  function automatic logic [DEPTH_WIDTH-1:0] depth_of(
+    input logic [DEPTH_WIDTH-1:0]     bank,
+    input logic [SRAM_ADDR_WIDTH-1:0] address
+  );
+    logic [COORD_WIDTH-1:0] x;
+    logic [COORD_WIDTH-1:0] y;
+    x = address[COORD_WIDTH-1:0];
+    y = address[SRAM_ADDR_WIDTH-1:COORD_WIDTH];
+    return bank ^ {x[1] ^ x[2], y[1] ^ y[2]};
+  endfunction
+
+  // set of each slot
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      slot_correction <= '0;
+    end else if (start && start_level == 2'd1) begin
+      slot_correction[start_slot] <= depth_correction;
+    end
+  end
+
+  // both candidates of every bank
+  assign read_set = slot_correction[rd_slot];
+
+  for (genvar b = 0; b < BANKS; b++) begin : g_bank
+    assign lower_depth[b] = depth_of(DEPTH_WIDTH'(b), lower_address[b]);
+    assign upper_depth[b] = depth_of(DEPTH_WIDTH'(b), upper_address[b]);
+    assign lower_correction[b] = read_set[lower_depth[b]];
+    assign upper_correction[b] = read_set[upper_depth[b]];
+  end
+
+  // correction to the tiles
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rd_correction <= '0;
+    end else if (rd_en) begin
+      for (int b = 0; b < BANKS; b++) begin
+        rd_correction[b] <= correction_lower_wins ? lower_correction[b] : upper_correction[b];
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/search_walker.sv b/rtl/search_walker.sv
--- a/rtl/search_walker.sv	2026-12-20 19:54:44.933431554 +0000
+++ b/rtl/search_walker.sv	2026-12-20 19:55:12.818316544 +0000
@@ -3,7 +3,8 @@
 // row by row, from the first address that the level starts with. A level that
 // follows straight on its predecessor takes its first address from the final
 // compare with no register in between; the walker captures that address at
-// the read and steps on from it.
+// the read and steps on from it. The addresses for both outcomes of that
+// compare also go out, for the depth correction of the read.
 module search_walker
   import truss_pkg::*;
 (
@@ -28,7 +29,9 @@
   input  logic [1:0][1:0][COORD_WIDTH-1:0]         winner_first_x,
   input  logic [1:0][1:0][COORD_WIDTH-1:0]         winner_first_y,
 
-  output logic [BANKS-1:0][SRAM_ADDR_WIDTH-1:0]    rd_addr
+  output logic [BANKS-1:0][SRAM_ADDR_WIDTH-1:0]    rd_addr,
+  output logic [BANKS-1:0][SRAM_ADDR_WIDTH-1:0]    lower_address,
+  output logic [BANKS-1:0][SRAM_ADDR_WIDTH-1:0]    upper_address
 );
 
   logic [1:0][COORD_WIDTH-1:0]           coarse_first_x;
@@ -44,9 +47,6 @@
   logic                                  advance;
   logic [1:0]                            last_column;
 
-  logic [BANKS-1:0][SRAM_ADDR_WIDTH-1:0] lower_address;
-  logic [BANKS-1:0][SRAM_ADDR_WIDTH-1:0] upper_address;
-
   function automatic logic hash_bit(input logic [2:1] value);
     return value[1] ^ value[2];
   endfunction
diff -ruN a/rtl/spi_registers.sv b/rtl/spi_registers.sv
--- a/rtl/spi_registers.sv	2026-12-20 19:54:44.933487619 +0000
+++ b/rtl/spi_registers.sv	2026-12-20 19:54:53.549818937 +0000
@@ -21,7 +21,8 @@
   output logic [BANKS-1:0]           wr_en,
   output logic [SRAM_ADDR_WIDTH-1:0] wr_addr,
   output logic [POINT_WIDTH-1:0]     wr_data,
-  output logic [BANKS-1:0]           tile_clock_request
+  output logic [BANKS-1:0]           tile_clock_request,
+  output logic [DEPTHS-1:0][CORRECTION_WIDTH-1:0] depth_correction
 );
 
   logic [6:0]             register_address;
@@ -67,7 +68,8 @@
     .status_result_pending(status_result_pending),
     .soft_reset_request   (soft_reset_request),
     .stat_irq             (stat_irq),
-    .stat_busy            (stat_busy)
+    .stat_busy            (stat_busy),
+    .depth_correction     (depth_correction)
   );
 
   table_writer u_table_writer (
diff -ruN a/rtl/tile_lane.sv b/rtl/tile_lane.sv
--- a/rtl/tile_lane.sv	2026-12-20 19:54:44.933663689 +0000
+++ b/rtl/tile_lane.sv	2026-12-20 19:55:17.431296948 +0000
@@ -2,8 +2,9 @@
 // from the bank, and the best point of each level per event slot.
 // A point is scored in BEATS_PER_POINT beats of LANE_CHANNELS products each.
 // The beat sums go through the adder tree into an accumulator that is loaded
-// with -S on the first beat, and every stage is timed from a tag pipeline that
-// follows each read from the edge where the SRAMs sample it.
+// with the read's depth correction minus S on the first beat, and every stage
+// is timed from a tag pipeline that follows each read from the edge where the
+// SRAMs sample it.
 module tile_lane
   import truss_pkg::*;
 (
@@ -16,6 +17,7 @@
   input  logic                          rd_first,
   input  logic                          rd_last,
   input  logic                          rd_slot,
+  input  logic [CORRECTION_WIDTH-1:0]   rd_correction,
   input  logic [COUNT_BUS_WIDTH-1:0]    cnt_data,
   input  logic [POINT_WIDTH-1:0]        point,
 
@@ -30,7 +32,7 @@
   localparam int SLOTS = 2;
   localparam int WORD_CHANNELS = CHANNELS_PER_POINT / 2;
   localparam int PRODUCT_WIDTH = COUNT_WIDTH + LOG_MEAN_WIDTH;
-  localparam int NEGATED_WIDTH = SUM_TERM_WIDTH + 1;
+  localparam int PRELOAD_WIDTH = SUM_TERM_WIDTH + 2;
 
   // Eight channels take two register stages of adder tree. Four channels sum
   // straight into the accumulator, which keeps the score at the same edge.
@@ -58,6 +60,8 @@
 
   logic [COUNT_BUS_WIDTH-1:0] counts;
 
+  logic [CORRECTION_WIDTH-1:0] read_correction;
+
   logic [LOG_MEAN_WIDTH-1:0] log_mean [CHANNELS_PER_POINT];
   logic [SUM_TERM_WIDTH-1:0] sum_term;
 
@@ -65,7 +69,7 @@
   logic [PRODUCT_WIDTH-1:0]  product [LANE_CHANNELS];
   logic [BEAT_SUM_WIDTH-1:0] beat_sum;
 
-  logic signed [NEGATED_WIDTH-1:0] negated_sum_term [TREE_STAGES+1];
+  logic signed [PRELOAD_WIDTH-1:0] negated_sum_term [TREE_STAGES+1];
 
   logic                          first_beat;
   logic signed [SCORE_WIDTH-1:0] score_base;
@@ -113,6 +117,17 @@
     end
   end
 
+  // depth correction
+  // It is loaded at every edge like the read register, so the two always hold
+  // the same read.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_correction <= '0;
+    end else begin
+      read_correction <= rd_correction;
+    end
+  end
+
   // point fields
   always_comb begin
     for (int i = 0; i < CHANNELS_PER_POINT; i++) begin
@@ -147,14 +162,17 @@
     end
   end
 
-  // sum term
+  // preload
+  // The register keeps its name from before the correction was added, so the
+  // layout change keeps its flops. It holds correction - S, from -98,303 to
+  // +32,767.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int s = 0; s <= TREE_STAGES; s++) begin
         negated_sum_term[s] <= '0;
       end
     end else begin
-      negated_sum_term[0] <= -NEGATED_WIDTH'(sum_term);
+      negated_sum_term[0] <= PRELOAD_WIDTH'($signed(read_correction)) - PRELOAD_WIDTH'(sum_term);
       for (int s = 1; s <= TREE_STAGES; s++) begin
         negated_sum_term[s] <= negated_sum_term[s-1];
       end
diff -ruN a/rtl/truss_pkg.sv b/rtl/truss_pkg.sv
--- a/rtl/truss_pkg.sv	2026-12-20 19:54:44.933898890 +0000
+++ b/rtl/truss_pkg.sv	2026-12-20 19:54:46.548755254 +0000
@@ -14,6 +14,8 @@
   localparam int ENERGY_WIDTH = 12;
   localparam int COORD_WIDTH = 5;
   localparam int DEPTH_WIDTH = 2;
+  localparam int DEPTHS = 4;
+  localparam int CORRECTION_WIDTH = 16;
 
   localparam int BANKS = 4;
   localparam int SRAM_ADDR_WIDTH = 10;
@@ -33,6 +35,10 @@
   localparam logic [6:0] REG_DROPS = 7'h03;
   localparam logic [6:0] REG_IRQ_STATUS = 7'h04;
   localparam logic [6:0] REG_IRQ_ENABLE = 7'h05;
+  localparam logic [6:0] REG_DEPTH_CORR0 = 7'h08;
+  localparam logic [6:0] REG_DEPTH_CORR1 = 7'h09;
+  localparam logic [6:0] REG_DEPTH_CORR2 = 7'h0A;
+  localparam logic [6:0] REG_DEPTH_CORR3 = 7'h0B;
   localparam logic [6:0] REG_TABLE = 7'h7F;
   localparam logic [15:0] DESIGN_ID = 16'h7105;
 
diff -ruN a/rtl/truss_pos.sv b/rtl/truss_pos.sv
--- a/rtl/truss_pos.sv	2026-12-20 19:54:44.933943113 +0000
+++ b/rtl/truss_pos.sv	2026-12-20 19:55:24.170817353 +0000
@@ -105,6 +105,13 @@
   logic       result_waiting;
 
   logic [BANKS-1:0][SRAM_ADDR_WIDTH-1:0] rd_addr;
+  logic [BANKS-1:0][SRAM_ADDR_WIDTH-1:0] lower_address;
+  logic [BANKS-1:0][SRAM_ADDR_WIDTH-1:0] upper_address;
+
+  // depth corrections
+  logic [DEPTHS-1:0][CORRECTION_WIDTH-1:0] depth_correction;
+  logic                                    correction_lower_wins;
+  logic [BANKS-1:0][CORRECTION_WIDTH-1:0]  rd_correction;
 
   // lane bests and comparator tree
   logic [BANKS-1:0]                      best_valid;
@@ -485,7 +492,9 @@
     .final_first_y    (final_first_y),
     .winner_first_x   (winner_first_x),
     .winner_first_y   (winner_first_y),
-    .rd_addr          (rd_addr)
+    .rd_addr          (rd_addr),
+    .lower_address    (lower_address),
+    .upper_address    (upper_address)
   );
 
   compare_tree u_compare_tree (
@@ -500,6 +509,7 @@
     .final_valid      (final_valid),
     .final_slot       (final_slot),
     .final_lower_wins (final_lower_wins),
+    .correction_lower_wins (correction_lower_wins),
     .survivor_first_x (survivor_first_x),
     .survivor_first_y (survivor_first_y),
     .final_first_x    (final_first_x),
@@ -512,6 +522,21 @@
     .winner_z         (winner_z)
   );
 
+  search_correction u_search_correction (
+    .clk                   (search_clk),
+    .rst_n                 (rst_dp_n),
+    .start                 (start),
+    .start_level           (start_level),
+    .start_slot            (start_slot),
+    .depth_correction      (depth_correction),
+    .rd_en                 (rd_en),
+    .rd_slot               (rd_slot),
+    .lower_address         (lower_address),
+    .upper_address         (upper_address),
+    .correction_lower_wins (correction_lower_wins),
+    .rd_correction         (rd_correction)
+  );
+
   // tiles
   score_tile u_tile0 (
     .clk        (tile_clk[0]),
@@ -535,7 +560,8 @@
     .scan_in    (ev_data_core[0]),
     .scan_en    (scan_en_core),
     .test_mode  (test_mode_core),
-    .scan_out   (scan_out[0])
+    .scan_out   (scan_out[0]),
+    .rd_correction (rd_correction[0])
   );
   score_tile u_tile1 (
     .clk        (tile_clk[1]),
@@ -559,7 +585,8 @@
     .scan_in    (ev_data_core[1]),
     .scan_en    (scan_en_core),
     .test_mode  (test_mode_core),
-    .scan_out   (scan_out[1])
+    .scan_out   (scan_out[1]),
+    .rd_correction (rd_correction[1])
   );
   score_tile u_tile2 (
     .clk        (tile_clk[2]),
@@ -583,7 +610,8 @@
     .scan_in    (ev_data_core[2]),
     .scan_en    (scan_en_core),
     .test_mode  (test_mode_core),
-    .scan_out   (scan_out[2])
+    .scan_out   (scan_out[2]),
+    .rd_correction (rd_correction[2])
   );
   score_tile u_tile3 (
     .clk        (tile_clk[3]),
@@ -607,7 +635,8 @@
     .scan_in    (ev_data_core[3]),
     .scan_en    (scan_en_core),
     .test_mode  (test_mode_core),
-    .scan_out   (scan_out[3])
+    .scan_out   (scan_out[3]),
+    .rd_correction (rd_correction[3])
   );
 
 `ifndef SYNTHESIS
@@ -687,7 +716,8 @@
     .wr_en                 (wr_en),
     .wr_addr               (wr_addr),
     .wr_data               (wr_data),
-    .tile_clock_request    (tile_clock_request)
+    .tile_clock_request    (tile_clock_request),
+    .depth_correction      (depth_correction)
   );
 
 endmodule
