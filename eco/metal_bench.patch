diff -ruN a/tb/truss_pos_saturation_tb.sv b/tb/truss_pos_saturation_tb.sv
--- a/tb/truss_pos_saturation_tb.sv
+++ b/tb/truss_pos_saturation_tb.sv
@@ -0,0 +1,427 @@
+// DROPS of the metal revision across its limit
+`timescale 1ns/1ps
+
+module truss_pos_saturation_tb;
+  import truss_tb_pkg::*;
+
+  localparam logic [6:0] ID = 7'h00;
+  localparam logic [6:0] DROPS = 7'h03;
+  localparam logic [6:0] IRQ_STATUS = 7'h04;
+  localparam logic [6:0] IRQ_ENABLE = 7'h05;
+  localparam logic [15:0] METAL_ID = 16'h7107;
+  localparam int LIMIT = 16'hFFFF;
+  localparam realtime EV_PERIOD = 20.0;
+  localparam realtime SPI_PERIOD = 40.0;
+
+  logic clk = 0;
+  logic rst_n = 1;
+  logic res_stall = 0;
+  logic scan_en = 0;
+  logic test_mode = 0;
+
+  wire ev_clk;
+  wire ev_frame;
+  wire [7:0] ev_data;
+  wire ev_ready;
+  wire res_clk;
+  wire res_valid;
+  wire [7:0] res_data;
+  wire spi_sck;
+  wire spi_cs_n;
+  wire spi_mosi;
+  wire spi_miso;
+  wire stat_irq;
+  wire stat_busy;
+
+  truss_pos dut (
+    .ev_clk(ev_clk),
+    .ev_frame(ev_frame),
+    .ev_data(ev_data),
+    .ev_ready(ev_ready),
+    .res_clk(res_clk),
+    .res_valid(res_valid),
+    .res_data(res_data),
+    .res_stall(res_stall),
+    .spi_sck(spi_sck),
+    .spi_cs_n(spi_cs_n),
+    .spi_mosi(spi_mosi),
+    .spi_miso(spi_miso),
+    .stat_irq(stat_irq),
+    .stat_busy(stat_busy),
+    .clk(clk),
+    .rst_n(rst_n),
+    .scan_en(scan_en),
+    .test_mode(test_mode)
+  );
+
+  event_sender u_sender (
+    .ev_ready(ev_ready),
+    .ev_clk(ev_clk),
+    .ev_frame(ev_frame),
+    .ev_data(ev_data)
+  );
+
+  spi_host u_spi (
+    .rst_n(rst_n),
+    .spi_miso(spi_miso),
+    .spi_sck(spi_sck),
+    .spi_cs_n(spi_cs_n),
+    .spi_mosi(spi_mosi)
+  );
+
+  result_receiver u_receiver (
+    .rst_n(rst_n),
+    .res_clk(res_clk),
+    .res_valid(res_valid),
+    .res_data(res_data),
+    .res_stall(res_stall)
+  );
+
+  string test_name = "saturation";
+
+  // core clock
+  initial begin
+    real period;
+    if ($value$plusargs("period_ns=%f", period))
+      period_ns = period;
+    forever #(period_ns / 2) clk = ~clk;
+  end
+
+  // watchdog
+  initial begin
+    real limit_us;
+    realtime run_limit;
+    void'($value$plusargs("test=%s", test_name));
+    run_limit = test_name == "full" ? 2_000_000 : 1_000_000;
+    if ($value$plusargs("limit_us=%f", limit_us))
+      run_limit = limit_us * 1000.0;
+    #(run_limit);
+    fail($sformatf("watchdog: run not finished after %0.0f ns", run_limit));
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+  // dropped frames at the pins
+  // No frame of this bench is 22 bytes long, so every byte with ev_frame low
+  // after one with ev_frame high ends a dropped frame. Within a burst they
+  // must come exactly one ev_clk period apart.
+  int drops_driven = 0;
+  bit previous_byte_framed = 0;
+  bit in_burst = 0;
+  int burst_drops = 0;
+  realtime previous_drop_time = 0;
+
+  always @(ev_clk) begin
+    if (rst_n === 1'b1 && previous_byte_framed && ev_frame === 1'b0) begin
+      drops_driven++;
+      if (in_burst && burst_drops > 0 && ($realtime - previous_drop_time > EV_PERIOD + 0.01
+                                          || $realtime - previous_drop_time < EV_PERIOD - 0.01))
+        fail($sformatf("bench: dropped frames %0.3f ns apart in a burst", $realtime - previous_drop_time));
+      burst_drops++;
+      previous_drop_time = $realtime;
+    end
+    previous_byte_framed = (ev_frame === 1'b1);
+  end
+
+  // count model
+  // The count from the last deposit or rst_n, held at the limit.
+  int count_start = 0;
+  int drops_at_start = 0;
+
+  function automatic logic [15:0] expected_count(int drops);
+    int total;
+    total = count_start + drops - drops_at_start;
+    return total > LIMIT ? 16'(LIMIT) : 16'(total);
+  endfunction
+
+  // The count is set through the simulator, as the tables are preloaded, at
+  // an idle moment when no dropped frame is on its way to the clk domain.
+  // The register holds the forced value after the release until the next
+  // dropped frame. Sign-off's bench may not reach into the chip, so this
+  // bench runs only in our own check.
+  logic [15:0] deposit_value;
+
+  task automatic deposit_drops(logic [15:0] value);
+    settle();
+    deposit_value = value;
+    @(negedge clk);
+    force dut.u_spi_registers.u_register_file.drops = deposit_value;
+    @(negedge clk);
+    release dut.u_spi_registers.u_register_file.drops;
+    count_start = value;
+    drops_at_start = drops_driven;
+  endtask
+
+  // registers
+  task automatic expect_register(logic [6:0] address, logic [15:0] value, logic [15:0] mask = 16'hFFFF);
+    logic [15:0] data;
+    u_spi.read_register(address, data);
+    if ((data & mask) !== (value & mask))
+      fail($sformatf("register 0x%02h reads %04h, expected %04h (mask %04h)", address, data, value, mask));
+  endtask
+
+  task automatic settle();
+    u_sender.wait_idle();
+    repeat (10) @(posedge clk);
+  endtask
+
+  task automatic expect_drops(string moment);
+    logic [15:0] data;
+    logic [15:0] count;
+    settle();
+    count = expected_count(drops_driven);
+    u_spi.read_register(DROPS, data);
+    if (data !== count)
+      fail($sformatf("DROPS reads %04h %s, expected %04h", data, moment, count));
+  endtask
+
+  task automatic expect_irq(bit value, string moment);
+    logic [15:0] data;
+    settle();
+    u_spi.read_register(IRQ_STATUS, data);
+    if (data !== 16'(value))
+      fail($sformatf("IRQ_STATUS reads %04h %s, expected %04h", data, moment, 16'(value)));
+    repeat (4) @(posedge clk);
+    if (stat_irq !== value)
+      fail($sformatf("stat_irq is %b %s with IRQ_ENABLE set", stat_irq, moment));
+  endtask
+
+  task automatic clear_irq(string moment);
+    u_spi.write_register(IRQ_STATUS, 16'h0001);
+    repeat (12) @(posedge clk);
+    expect_irq(0, moment);
+  endtask
+
+  // A read that meets dropped frames returns the count before or after each
+  // of them: at least the count when spi_cs_n falls, and at most the count at
+  // edge 17, where the host samples data[15].
+  task automatic read_drops_meeting(output logic [15:0] data);
+    int first;
+    int last;
+    fork
+      u_spi.read_register(DROPS, data);
+      begin
+        first = drops_driven;
+        repeat (17) @(posedge spi_sck);
+        last = drops_driven;
+      end
+    join
+    if ($isunknown(data) || data < expected_count(first) || data > expected_count(last))
+      fail($sformatf("DROPS read meeting drops %0d to %0d after %04h reads %04h, expected %04h to %04h",
+                     first - drops_at_start, last - drops_at_start, 16'(count_start), data,
+                     expected_count(first), expected_count(last)));
+  endtask
+
+  // Dropped frames at the shortest spacing: one-byte frames, each followed
+  // by one low byte, so that a frame ends in every ev_clk period. The sender
+  // is fed a few frames at a time.
+  task automatic queue_drop(realtime first_byte_at);
+    event_word_t bytes;
+    bytes = '0;
+    bytes[7:0] = 8'($urandom);
+    u_sender.queue_bytes(bytes, bytes, 1, ANY_TIME, 1, 0);
+    u_sender.frames[u_sender.frames.size() - 1].start_at = first_byte_at;
+  endtask
+
+  task automatic drive_drops(int count);
+    int queued;
+    int start;
+    start = drops_driven;
+    in_burst = 1;
+    burst_drops = 0;
+    queued = 0;
+    while (queued < count) begin
+      if (u_sender.frames.size() < 4) begin
+        queue_drop(0);
+        queued++;
+      end else begin
+        @(posedge ev_clk);
+      end
+    end
+    u_sender.wait_idle();
+    in_burst = 0;
+    if (drops_driven - start != count)
+      fail($sformatf("bench: %0d frames dropped at the pins, %0d sent", drops_driven - start, count));
+  endtask
+
+  // reset and start
+  task automatic reset_chip();
+    rst_n = 0;
+    u_receiver.armed = 1;
+    u_spi.checks_on = 1;
+    #(1.0);
+    if ({ev_ready, res_valid, res_clk, res_data, spi_miso, stat_irq, stat_busy} !== '0)
+      fail("an output is not low in rst_n");
+    repeat (12) @(posedge clk);
+    #(4 * EV_PERIOD + $urandom_range(0, 9999) * 1ps);
+    rst_n = 1;
+    count_start = 0;
+    drops_at_start = drops_driven;
+    repeat (5) @(posedge ev_clk);
+    if (ev_ready !== 1'b1)
+      fail("ev_ready still low 5 ev_clk cycles after rst_n");
+  endtask
+
+  task automatic start_run();
+    #(3.0);
+    reset_chip();
+    expect_register(ID, METAL_ID);
+    expect_register(DROPS, 16'h0000);
+    expect_register(IRQ_STATUS, 16'h0000);
+    u_spi.write_register(IRQ_ENABLE, 16'h0001);
+  endtask
+
+  task automatic finish_run();
+    settle();
+    if (results_received != 0)
+      fail($sformatf("%0d results from dropped frames", results_received));
+    note($sformatf("%0d frames dropped", drops_driven));
+    if (error_count == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("%0d errors", error_count);
+      $display("BENCH FAIL");
+    end
+    $finish;
+  endtask
+
+  // A burst of drops in a read of DROPS, whose drop number target (from 1)
+  // comes at the given offset from the fall of spi_cs_n.
+  task automatic read_meeting_burst(realtime offset, int count, int target, int step,
+                                    output logic [15:0] data);
+    realtime target_edge;
+    realtime earliest;
+    int start;
+    start = drops_driven;
+    earliest = (target - 1) * EV_PERIOD + EV_PERIOD;
+    if (offset > earliest)
+      earliest = offset;
+    target_edge = u_sender.last_rising_time;
+    while (target_edge < $realtime + 40.0 + earliest)
+      target_edge += EV_PERIOD / 2;
+    in_burst = 1;
+    burst_drops = 0;
+    queue_drop(target_edge - (target - 1) * EV_PERIOD - EV_PERIOD / 2 - 2.0);
+    for (int i = 1; i < count; i++)
+      queue_drop(0);
+    #(target_edge - offset - $realtime);
+    read_drops_meeting(data);
+    u_sender.wait_idle();
+    in_burst = 0;
+    if (drops_driven - start != count || previous_drop_time > target_edge + (count - target) * EV_PERIOD + 0.01
+        || previous_drop_time < target_edge + (count - target) * EV_PERIOD - 0.01)
+      fail($sformatf("bench: sweep step %0d dropped %0d frames, the last at %0.3f ns, placed at %0.3f ns",
+                     step, drops_driven - start, previous_drop_time, target_edge + (count - target) * EV_PERIOD));
+  endtask
+
+  // Reads that meet the drop to the limit and drops beyond it. At every step
+  // the count is set to 0xFFF0 and a burst of 20 drops meets a read of DROPS,
+  // with the 15th drop, which takes the count to the limit, at an offset from
+  // 20 ns before spi_cs_n falls to 20 ns before edge 17. A burst of 5 drops
+  // then meets a second read in the same way. The offset grows in steps of
+  // 5 ns, so the drop to the limit passes the clk cycle in which the chip
+  // takes the count, and one read must give the count just before it. The
+  // second read must give 0xFFFF at every step.
+  task automatic sweep_limit();
+    int below_limit;
+    int just_below;
+    int at_limit;
+    below_limit = 0;
+    just_below = 0;
+    at_limit = 0;
+    for (int step = 0; step <= 132; step++) begin
+      realtime offset;
+      logic [15:0] data;
+      offset = -20.0 + 5.0 * step;
+      deposit_drops(16'hFFF0);
+      read_meeting_burst(offset, 20, 15, step, data);
+      if (data === 16'hFFFF)
+        at_limit++;
+      else
+        below_limit++;
+      if (data === 16'hFFFE)
+        just_below++;
+      read_meeting_burst(offset, 5, 3, step, data);
+    end
+    note($sformatf("sweep: %0d reads gave ffff, %0d less (%0d of them fffe)", at_limit, below_limit, just_below));
+    if (at_limit == 0 || just_below == 0)
+      fail("bench: no read of the sweep met the drop to the limit");
+  endtask
+
+  // runs
+  task automatic run_saturation();
+    logic [15:0] data;
+
+    start_run();
+    deposit_drops(16'hFFF0);
+    expect_drops("after the deposit");
+    expect_irq(0, "after the deposit");
+
+    // 20 drops across the limit, the count reaching it in the read's dummy byte
+    fork
+      read_drops_meeting(data);
+      begin
+        #(6 * SPI_PERIOD);
+        drive_drops(20);
+      end
+    join
+    note($sformatf("read across the burst gave %04h", data));
+    expect_drops("after the burst");
+    expect_irq(1, "after the burst");
+
+    // cleared while saturated, then set again by drops at the limit
+    clear_irq("after the clear at the limit");
+    expect_drops("after the clear at the limit");
+    fork
+      read_drops_meeting(data);
+      begin
+        #(6 * SPI_PERIOD);
+        drive_drops(5);
+      end
+    join
+    expect_drops("after drops at the limit");
+    expect_irq(1, "after drops at the limit");
+    clear_irq("after the second clear at the limit");
+
+    sweep_limit();
+    expect_drops("after the sweep");
+
+    // rst_n clears the held count, which then counts from 0
+    reset_chip();
+    expect_register(DROPS, 16'h0000);
+    expect_register(IRQ_STATUS, 16'h0000);
+    drive_drops(3);
+    expect_drops("after rst_n and three drops");
+    finish_run();
+  endtask
+
+  task automatic run_full();
+    start_run();
+    drive_drops(LIMIT - 1);
+    expect_drops("after 65534 drops");
+    expect_irq(1, "after 65534 drops");
+    clear_irq("after 65534 drops");
+    drive_drops(1);
+    expect_drops("after 65535 drops");
+    drive_drops(6);
+    expect_drops("after 65541 drops");
+    expect_irq(1, "after 65541 drops");
+    finish_run();
+  endtask
+
+  // run selection
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    note($sformatf("run %s, clk period %0.3f ns", test_name, period_ns));
+    case (test_name)
+      "saturation": run_saturation();
+      "full": run_full();
+      default: begin
+        fail($sformatf("unknown run %s", test_name));
+        $display("BENCH FAIL");
+        $finish;
+      end
+    endcase
+  end
+
+endmodule
diff -ruN a/tb/truss_pos_tb.sv b/tb/truss_pos_tb.sv
--- a/tb/truss_pos_tb.sv
+++ b/tb/truss_pos_tb.sv
@@ -577,7 +577,7 @@
     expect_register(IRQ_ENABLE, 16'h0001, 16'h0001);
 
     // register map
-    expect_register(ID, 16'h7105);
+    expect_register(ID, 16'h7107);
     expect_register(CTRL, 16'h0000);
     expect_register(STATUS, 16'h0000);
     expect_register(DROPS, 16'h0000);
@@ -589,7 +589,7 @@
     u_spi.write_register(ID, 16'h0000);
     u_spi.write_register(STATUS, 16'hFFFF);
     u_spi.write_register(DROPS, 16'hFFFF);
-    expect_register(ID, 16'h7105);
+    expect_register(ID, 16'h7107);
     expect_register(STATUS, 16'h0000);
     expect_register(DROPS, 16'h0000);
 
@@ -597,7 +597,7 @@
     u_spi.write_register_edges(IRQ_ENABLE, 16'h0000, 31);
     expect_register(IRQ_ENABLE, 16'h0000, 16'h0001);
     u_spi.read_register_edges(ID, 40, data);
-    if (data !== 16'h7105)
+    if (data !== 16'h7107)
       fail($sformatf("ID read in a 40-edge frame gives %04h", data));
 
     // spi_cs_n raised mid-frame
@@ -605,7 +605,7 @@
     u_spi.write_register_edges(IRQ_ENABLE, 16'h0001, 23);
     u_spi.read_register_edges(ID, 20, data);
     expect_register(IRQ_ENABLE, 16'h0000, 16'h0001);
-    expect_register(ID, 16'h7105);
+    expect_register(ID, 16'h7107);
 
     // table load into the idle chip, then its search
     foreach (points[i])
@@ -1005,7 +1005,7 @@
         #(0.5);
         u_spi.write_register(IRQ_ENABLE, 16'h0001);
         expect_register(IRQ_ENABLE, 16'h0001, 16'h0001);
-        expect_register(ID, 16'h7105);
+        expect_register(ID, 16'h7107);
       end
       check_first_result(baseline, "rst_n at the falling ev_clk edge after edge 3");
     join
