diff -ruN a/tb/event_sender.sv b/tb/event_sender.sv
--- a/tb/event_sender.sv
+++ b/tb/event_sender.sv
@@ -249,6 +249,13 @@
     frames[frames.size() - 1].start_at = first_edge;
   endfunction
 
+  // A 22-byte frame at a set time that the chip must ignore, neither counted
+  // nor searched
+  function automatic void queue_ignored_at(event_word_t value, realtime first_edge);
+    queue_bytes(value, value, 22, ANY_TIME, 1, 1);
+    frames[frames.size() - 1].start_at = first_edge;
+  endfunction
+
   function automatic void move_last_to_front();
     frame_t frame;
     frame = frames.pop_back();
diff -ruN a/tb/release_skew_hold.sv b/tb/release_skew_hold.sv
--- a/tb/release_skew_hold.sv
+++ b/tb/release_skew_hold.sv
@@ -0,0 +1,70 @@
+// First-stage hold of the ev_clk reset synchronizers, bound into truss_pos_tb for its release_skew run
+`timescale 1ns/1ps
+
+module release_skew_hold;
+  import truss_tb_pkg::*;
+
+  localparam realtime EV_PERIOD = 20.0;
+
+  string sync;
+  realtime edge_1;
+  int rise_edge;
+  int number;
+
+  initial
+    truss_pos_tb.hold_bound = 1;
+
+  function automatic logic stage(string name);
+    if (name == "u_ev_reset_sync")
+      return truss_pos_tb.dut.u_clock_reset.u_ev_reset_sync.first_stage;
+    if (name == "u_ev_chip_reset_sync")
+      return truss_pos_tb.dut.u_clock_reset.u_ev_chip_reset_sync.first_stage;
+    return truss_pos_tb.dut.u_clock_reset.u_ev_frame_reset_sync.first_stage;
+  endfunction
+
+  // The force goes on 1 ns before edge 1 and off 1 ns after it. A released
+  // variable keeps the forced value until its flop next takes one. When that
+  // value is high depends on what the stage samples, so the bench reports the
+  // edge at which the stage rises and checks only that it does before the
+  // trial ends.
+  always begin
+    @(truss_pos_tb.hold_request);
+    sync = truss_pos_tb.hold_sync;
+    edge_1 = truss_pos_tb.hold_edge;
+    #(edge_1 - 1.0 - $realtime);
+    if (stage(sync) !== 1'b0)
+      fail($sformatf("bench: first stage of %s is %b before edge 1", sync, stage(sync)));
+
+    if (sync == "u_ev_reset_sync") begin
+      force truss_pos_tb.dut.u_clock_reset.u_ev_reset_sync.first_stage = 1'b0;
+      #(2.0);
+      release truss_pos_tb.dut.u_clock_reset.u_ev_reset_sync.first_stage;
+    end else if (sync == "u_ev_chip_reset_sync") begin
+      force truss_pos_tb.dut.u_clock_reset.u_ev_chip_reset_sync.first_stage = 1'b0;
+      #(2.0);
+      release truss_pos_tb.dut.u_clock_reset.u_ev_chip_reset_sync.first_stage;
+    end else begin
+      force truss_pos_tb.dut.u_clock_reset.u_ev_frame_reset_sync.first_stage = 1'b0;
+      #(2.0);
+      release truss_pos_tb.dut.u_clock_reset.u_ev_frame_reset_sync.first_stage;
+    end
+
+    if (stage(sync) !== 1'b0)
+      fail($sformatf("bench: first stage of %s took edge 1 while held", sync));
+
+    // rise after the release
+    rise_edge = 0;
+    number = 1;
+    while (rise_edge == 0 && !truss_pos_tb.hold_trial_over) begin
+      number++;
+      #(edge_1 + (number - 1) * EV_PERIOD + 1.0 - $realtime);
+      if (stage(sync) === 1'b1)
+        rise_edge = number;
+    end
+    truss_pos_tb.hold_rise_edge = rise_edge;
+    truss_pos_tb.holds_done++;
+  end
+
+endmodule
+
+bind truss_pos_tb release_skew_hold u_release_skew_hold ();
diff -ruN a/tb/truss_pos_tb.sv b/tb/truss_pos_tb.sv
--- a/tb/truss_pos_tb.sv
+++ b/tb/truss_pos_tb.sv
@@ -1754,6 +1754,269 @@
     finish_run();
   endtask
 
+  // release skew
+  // Each ev_clk reset synchronizer's first stage in turn misses edge 1, as a
+  // setup or recovery miss there may resolve. A simulation without delays
+  // never shows that, so tb/release_skew_hold.sv, bound in only for this run,
+  // holds the stage low over the edge. The bench itself names no register of
+  // the chip, so that it still runs on netlists.
+  string hold_sync = "";
+  realtime hold_edge = 0;
+  bit hold_bound = 0;
+  int hold_rise_edge = 0;
+  bit hold_trial_over = 0;
+  int holds_done = 0;
+  event hold_request;
+
+  // a lone event's result, in cycles after its last byte
+  localparam int LONE_FIRST = 98;
+  localparam int LONE_LAST = 104;
+
+  task automatic request_hold(string sync, realtime edge_1);
+    hold_sync = sync;
+    hold_edge = edge_1;
+    -> hold_request;
+  endtask
+
+  // Rising ev_clk edge at which ev_ready rises, numbered from edge 1; 0 if it
+  // is still low after edge 4
+  task automatic find_ready_edge(realtime edge_1, string case_name, output int number);
+    number = 0;
+    fork
+      begin : ready_wait
+        wait (ev_ready === 1'b1);
+      end
+      begin : ready_limit
+        #(edge_1 + 3 * EV_PERIOD + 1.0 - $realtime);
+      end
+    join_any
+    disable fork;
+    if (ev_ready !== 1'b1) begin
+      fail($sformatf("%s: ev_ready still low after edge 4", case_name));
+      return;
+    end
+    if ($realtime - u_sender.last_rising_time > 0.01) begin
+      fail($sformatf("%s: ev_ready rose %0.3f ns after a rising ev_clk edge", case_name,
+                     $realtime - u_sender.last_rising_time));
+      return;
+    end
+    number = $rtoi(($realtime - edge_1) / EV_PERIOD + 0.5) + 1;
+    if (number < 3)
+      fail($sformatf("%s: ev_ready rose at edge %0d, before its release window", case_name, number));
+  endtask
+
+  task automatic check_ready_edge(realtime edge_e, string case_name);
+    #(edge_e - 0.5 - $realtime);
+    if (ev_ready !== 1'b0)
+      fail($sformatf("%s: ev_ready high before edge E", case_name));
+    #(1.0);
+    if (ev_ready !== 1'b1)
+      fail($sformatf("%s: ev_ready still low after edge E", case_name));
+  endtask
+
+  // The held stage and one frame, from the end of the reset. Trial 0 finds E
+  // and sends its frame from the falling edge after it; trial 1 sends one at
+  // edge E and trial 2 one from the falling edge before it.
+  task automatic skew_frame(realtime reference, string sync, int trial, inout int number, input int index,
+                            input string case_name);
+    realtime edge_1;
+    realtime edge_e;
+
+    edge_1 = ev_rise_after(reference, 1);
+    request_hold(sync, edge_1);
+    if (trial == 0) begin
+      find_ready_edge(edge_1, case_name, number);
+      if (number > 0)
+        u_sender.queue_event_at(events[index], $realtime + 1.0, results[index]);
+      return;
+    end
+
+    edge_e = edge_1 + (number - 1) * EV_PERIOD;
+    if (trial == 1)
+      u_sender.queue_event_at(events[index], edge_e - 1.0, results[index]);
+    else
+      u_sender.queue_ignored_at(events[index], edge_e - EV_PERIOD / 2 - 1.0);
+    check_ready_edge(edge_e, case_name);
+  endtask
+
+  task automatic skew_trial(bit use_soft_reset, string sync, int trial, inout int number,
+                            input realtime baseline, input int index, inout realtime latency,
+                            output int rise_edge);
+    string frame_names [0:2] = '{"the frame from the falling edge after E", "the frame at edge E",
+                                 "the frame from the falling edge before E"};
+    string case_name;
+    realtime reference;
+    realtime frame_end;
+    realtime limit;
+    int errors;
+    int holds;
+    int count;
+    int refused;
+    logic [15:0] data;
+
+    case_name = $sformatf("%s, first stage of %s held over edge 1", use_soft_reset ? "soft reset" : "rst_n",
+                          sync);
+    if (trial > 0)
+      case_name = $sformatf("%s, E = edge %0d", case_name, number);
+    errors = error_count;
+    holds = holds_done;
+
+    // reset
+    if (use_soft_reset) begin
+      u_spi.write_register(IRQ_STATUS, 16'h0001);
+      u_spi.read_register(IRQ_STATUS, data);
+      if (data[0] !== 1'b0)
+        fail($sformatf("bench: %s: IRQ_STATUS %04h before the soft reset", case_name, data));
+      refused = u_sender.frames_refused;
+      count = results_received;
+      fork
+        soft_reset_clear(16'h0000);
+        begin
+          @(soft_reset_ended);
+          skew_frame(soft_end_edge, sync, trial, number, index, case_name);
+        end
+      join
+    end else begin
+      assert_reset();
+      repeat (12) @(posedge clk);
+      raise_reset_clear(reference);
+      expected_drops = 0;
+      void'(flush_before(reference));
+      refused = u_sender.frames_refused;
+      count = results_received;
+      skew_frame(reference, sync, trial, number, index, case_name);
+    end
+    if (trial == 0 && number > 0)
+      case_name = $sformatf("%s, E = edge %0d", case_name, number);
+    u_sender.wait_idle();
+    frame_end = $realtime;
+
+    // DROPS and IRQ_STATUS.drop, set by the frame at edge E alone
+    if (u_sender.frames_refused != refused + (trial == 1 ? 1 : 0))
+      fail($sformatf("bench: %s: %s not judged as planned", case_name, frame_names[trial]));
+    repeat (10) @(posedge clk);
+    u_spi.read_register(DROPS, data);
+    if (data !== 16'(expected_drops)) begin
+      fail($sformatf("%s: %s was %s: DROPS %04h, expected %04h", case_name, frame_names[trial],
+                     data === 16'(expected_drops - 1) ? "not counted"
+                     : data === 16'(expected_drops + 1) ? "counted" : "miscounted",
+                     data, 16'(expected_drops)));
+      // The count is taken as read, so that every later trial is judged on its own frame.
+      expected_drops = int'(data);
+    end
+    u_spi.read_register(IRQ_STATUS, data);
+    if (data[0] !== (trial == 1))
+      fail($sformatf("%s: IRQ_STATUS %04h after %s, expected the drop bit %s", case_name, data,
+                     frame_names[trial], trial == 1 ? "set" : "clear"));
+
+    // The accepted frame's result is checked by the receiver and must start
+    // within a lone event's time. The others give none.
+    limit = frame_end + baseline + 40 * period_ns;
+    while (trial == 0 && results_received == count && $realtime < limit)
+      @(posedge clk);
+    if ($realtime < limit)
+      #(limit - $realtime);
+    wait (u_receiver.byte_count == 0);
+    if (trial == 0 && number > 0) begin
+      if (results_received == count) begin
+        fail($sformatf("%s: %s gave no result", case_name, frame_names[trial]));
+        void'(flush_before($realtime));
+      end else if (results_received > count + 1) begin
+        fail($sformatf("%s: %0d results from %s", case_name, results_received - count, frame_names[trial]));
+      end else begin
+        latency = last_latency;
+        if (latency > baseline + 2 * period_ns)
+          fail($sformatf("%s: the result of %s took %0.1f cycles, a lone event %0.1f", case_name,
+                         frame_names[trial], latency / period_ns, baseline / period_ns));
+        if (latency < LONE_FIRST * period_ns || latency > LONE_LAST * period_ns)
+          fail($sformatf("%s: the result of %s started %0.1f cycles after its last byte, not %0d to %0d",
+                         case_name, frame_names[trial], latency / period_ns, LONE_FIRST, LONE_LAST));
+      end
+    end else if (results_received != count) begin
+      fail($sformatf("%s: a result came from %s", case_name, frame_names[trial]));
+    end
+
+    // Every event-side reset ended long before this, so a first stage that is
+    // still low here is still held.
+    hold_trial_over = 1;
+    #(2 * EV_PERIOD);
+    hold_trial_over = 0;
+    if (holds_done != holds + 1)
+      fail($sformatf("bench: %s: the first stage was not held", case_name));
+    else if (hold_rise_edge == 0)
+      fail($sformatf("bench: %s: the first stage never rose after the hold", case_name));
+    rise_edge = hold_rise_edge;
+    if (error_count > errors)
+      fail($sformatf("%s: the trial of %s failed", case_name, frame_names[trial]));
+    busy_checks = 1;
+  endtask
+
+  // Both resets, each synchronizer's first stage held in turn, and the three
+  // frames against edge E, each after a reset of its own
+  task automatic run_release_skew();
+    string syncs [0:2] = '{"u_ev_reset_sync", "u_ev_frame_reset_sync", "u_ev_chip_reset_sync"};
+    realtime baseline;
+    int index;
+
+    load_events("workload", events);
+    load_results("workload", "expected.hex", results);
+    start_run();
+    if (!hold_bound) begin
+      fail("bench: the release_skew run needs tb/release_skew_hold.sv, which holds the first stages");
+      finish_run();
+    end
+    reset_baseline(baseline);
+
+    index = 185;
+    for (int use_soft_reset = 0; use_soft_reset < 2; use_soft_reset++) begin
+      foreach (syncs[s]) begin
+        int number;
+        realtime latency;
+        int rise_edges [0:2];
+        string rises;
+        number = 0;
+        latency = 0;
+        rise_edges = '{0, 0, 0};
+
+        // The chip reset's synchronizer follows rst_n alone, so a soft reset
+        // leaves its first stage high. Holding it low there would model no
+        // real miss.
+        if (use_soft_reset && syncs[s] == "u_ev_chip_reset_sync")
+          continue;
+
+        for (int trial = 0; trial < 3; trial++) begin
+          if (trial > 0 && number == 0) begin
+            fail($sformatf("%s, first stage of %s held over edge 1: no edge E for %s",
+                           use_soft_reset ? "soft reset" : "rst_n", syncs[s],
+                           trial == 1 ? "the frame at edge E" : "the frame before it"));
+            continue;
+          end
+          skew_trial(use_soft_reset, syncs[s], trial, number, baseline, index, latency, rise_edges[trial]);
+          index++;
+        end
+
+        // The edge at which the stage rises is reported, not checked. A stage
+        // that samples a constant high rises at edge 2, one edge late. One that
+        // samples another reset, as the frame logic's copy of rst_ev_n does,
+        // may rise later, and then the hold changed nothing.
+        rises = "";
+        foreach (rise_edges[trial]) begin
+          if (trial > 0)
+            rises = {rises, ", "};
+          if (rise_edges[trial] > 0)
+            rises = {rises, $sformatf("%0d", rise_edges[trial])};
+          else
+            rises = {rises, "none"};
+        end
+        note($sformatf("%s, first stage of %s held over edge 1: ev_ready at edge %0d, %s, stage high from edges %s",
+                       use_soft_reset ? "soft reset" : "rst_n", syncs[s], number,
+                       latency > 0 ? $sformatf("result %0.1f cycles after the last byte", latency / period_ns)
+                       : "no result", rises));
+      end
+    end
+    finish_run();
+  endtask
+
   // run selection
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1772,6 +2035,7 @@
       "test_mode": run_test_mode();
       "correction": run_correction();
       "correction_writes": run_correction_writes();
+      "release_skew": run_release_skew();
       default: begin
         fail($sformatf("unknown run %s", test_name));
         $display("BENCH FAIL");
