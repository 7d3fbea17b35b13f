diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -68,7 +68,7 @@
   assign drop_event = (drop_synced != drop_seen);
   assign irq_clear = write_event && (register_address == REG_IRQ_STATUS) && register_data[0];
 
-  // register writes and drop count
+  // register writes and saturating drop count
   always_ff @(posedge clk or negedge rst_clk_n) begin
     if (!rst_clk_n) begin
       write_seen <= 1'b0;
@@ -88,7 +88,7 @@
         irq_enable <= register_data[0];
       end
 
-      if (drop_event) begin
+      if (drop_event && (drops != 16'hFFFF)) begin
         drops <= drops + 16'd1;
       end
 
diff -ruN a/rtl/truss_pkg.sv b/rtl/truss_pkg.sv
--- a/rtl/truss_pkg.sv
+++ b/rtl/truss_pkg.sv
@@ -40,7 +40,7 @@
   localparam logic [6:0] REG_DEPTH_CORR2 = 7'h0A;
   localparam logic [6:0] REG_DEPTH_CORR3 = 7'h0B;
   localparam logic [6:0] REG_TABLE = 7'h7F;
-  localparam logic [15:0] DESIGN_ID = 16'h7105;
+  localparam logic [15:0] DESIGN_ID = 16'h7107;
 
   localparam int SOFT_RESET_CYCLES = 16;
 
