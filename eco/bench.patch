diff -ruN a/tb/event_sender.sv b/tb/event_sender.sv
--- a/tb/event_sender.sv
+++ b/tb/event_sender.sv
@@ -242,6 +242,13 @@
     frames[frames.size() - 1].start_at = first_edge;
   endfunction
 
+  // The same for a frame of any length without a result
+  function automatic void queue_bytes_at(event_word_t value, event_word_t next_value, int length,
+                                         realtime first_edge);
+    queue_bytes(value, next_value, length, ANY_TIME, 1, 0);
+    frames[frames.size() - 1].start_at = first_edge;
+  endfunction
+
   function automatic void move_last_to_front();
     frame_t frame;
     frame = frames.pop_back();
diff -ruN a/tb/spi_host.sv b/tb/spi_host.sv
--- a/tb/spi_host.sv
+++ b/tb/spi_host.sv
@@ -20,6 +20,12 @@
   bit active = 0;
   event frame_done;
 
+  // A held frame stops with spi_sck low before its last edge until the bench
+  // clears hold, so that the bench can place the edge at which a write takes
+  // effect. A slower spi_sck is within the specification.
+  bit hold = 0;
+  bit holding = 0;
+
   // spi_cs_n rises once at power-up, before rst_n falls. The SPI frame logic
   // is reset by the level of spi_cs_n, which an event-driven simulation from
   // a random start state only applies on an edge.
@@ -49,7 +55,8 @@
   // The host gives up the frame when rst_n falls, as its own reset would,
   // unless run_in_reset asks for a frame that the chip must ignore.
   task automatic transfer(input logic [151:0] command, input int length, input int edges,
-                          input int read_from, output logic [151:0] received, output bit complete);
+                          input int read_from, output logic [151:0] received, output bit complete,
+                          input bit held = 0);
     received = 0;
     complete = 0;
     if (active)
@@ -60,6 +67,11 @@
     #(HALF_PERIOD);
     for (int edge_number = 1; edge_number <= edges; edge_number++) begin
       logic sample;
+      if (held && edge_number == edges) begin
+        holding = 1;
+        wait (!hold || rst_n !== 1'b1);
+        holding = 0;
+      end
       if (rst_n !== 1'b1 && !run_in_reset)
         break;
       sample = spi_miso;
@@ -95,6 +107,14 @@
     if (complete)
       writes_done++;
   endtask
+
+  task automatic write_register_held(input logic [6:0] address, input logic [15:0] data);
+    logic [151:0] received;
+    bit complete;
+    transfer({128'b0, 1'b1, address, data}, 24, 24, 1000, received, complete, 1);
+    if (complete)
+      writes_done++;
+  endtask
 
   task automatic read_register(input logic [6:0] address, output logic [15:0] data);
     logic [151:0] received;
diff -ruN a/tb/truss_pos_tb.sv b/tb/truss_pos_tb.sv
--- a/tb/truss_pos_tb.sv
+++ b/tb/truss_pos_tb.sv
@@ -10,6 +10,7 @@
   localparam logic [6:0] DROPS = 7'h03;
   localparam logic [6:0] IRQ_STATUS = 7'h04;
   localparam logic [6:0] IRQ_ENABLE = 7'h05;
+  localparam logic [6:0] DEPTH_CORR0 = 7'h08;
   localparam realtime EV_PERIOD = 20.0;
 
   logic clk = 0;
@@ -553,7 +554,9 @@
     finish_run();
   endtask
 
-  logic [6:0] unused_addresses [0:8] = '{7'h06, 7'h07, 7'h08, 7'h09, 7'h0A, 7'h0B, 7'h10, 7'h40, 7'h7E};
+  // 0x08 to 0x0B hold the depth corrections in the ECO revision, so writes to
+  // them would change every score of this run.
+  logic [6:0] unused_addresses [0:8] = '{7'h06, 7'h07, 7'h0C, 7'h0D, 7'h0E, 7'h0F, 7'h10, 7'h40, 7'h7E};
 
   task automatic run_spi();
     logic [15:0] data;
@@ -1010,6 +1013,193 @@
     finish_run();
   endtask
 
+  // dropped frames before a soft reset
+  // Each point places a dropped frame whose ev_frame falls a set time before
+  // edge S and expects it in DROPS and IRQ_STATUS after the soft reset. The
+  // fall is the capture edge of the frame's first low byte. The offsets step
+  // by a third of an ev_clk cycle from a twelfth, so no edge S meets an
+  // ev_clk edge.
+  localparam int SWEEP_POINTS = 13;
+  localparam realtime SWEEP_STEP = EV_PERIOD / 3;
+  localparam realtime SWEEP_FIRST = EV_PERIOD / 12;
+  localparam realtime SOFT_EDGE_CLEARANCE = 0.5;
+  localparam int FULL_LOW_SAMPLES = 80;
+
+  realtime fall_time = 0;
+  bit framed_at_edge = 0;
+  realtime clk_edge = 0;
+  realtime clk_period = 0;
+  int fill_next = 0;
+
+  always @(ev_clk) begin
+    if (framed_at_edge && ev_frame !== 1'b1)
+      fall_time = $realtime;
+    framed_at_edge = (ev_frame === 1'b1);
+  end
+
+  // Edge S is the clk edge, among the 48 from earliest plus 3.5 periods on,
+  // that puts an ev_clk edge of the given kind nearest to offset before it,
+  // and stays clear of every ev_clk edge.
+  function automatic void place_drop(realtime earliest, realtime offset, bit rising_fall,
+                                     output realtime edge_s, output realtime fall);
+    realtime candidate;
+    realtime grid;
+    realtime best;
+    candidate = clk_edge + clk_period * $ceil((earliest + 3.5 * clk_period - clk_edge) / clk_period);
+    grid = u_sender.last_rising_time + (rising_fall ? 0.0 : EV_PERIOD / 2);
+    best = EV_PERIOD;
+    edge_s = 0;
+    fall = 0;
+    for (int n = 0; n < 48; n++) begin
+      realtime nearest;
+      realtime error;
+      realtime phase;
+      nearest = grid + EV_PERIOD * $floor((candidate - offset - grid) / EV_PERIOD + 0.5);
+      error = candidate - nearest - offset;
+      if (error < 0)
+        error = -error;
+      phase = candidate - grid - EV_PERIOD / 2 * $floor((candidate - grid) / (EV_PERIOD / 2));
+      if (error < best - 0.01 && phase >= SOFT_EDGE_CLEARANCE
+          && phase <= EV_PERIOD / 2 - SOFT_EDGE_CLEARANCE) begin
+        best = error;
+        edge_s = candidate;
+        fall = nearest;
+      end
+      candidate += clk_period;
+    end
+  endfunction
+
+  // Results held back by res_stall fill the chip until ev_ready has stayed
+  // low for longer than a search takes, after which it stays low.
+  task automatic fill_chip();
+    int low_samples;
+    low_samples = 0;
+    while (low_samples < FULL_LOW_SAMPLES) begin
+      @(posedge ev_clk);
+      #(1.0);
+      if (u_sender.busy) begin
+        low_samples = 0;
+      end else if (u_sender.ready_history[0]) begin
+        u_sender.queue_event(events[fill_next], SOONEST, 1, 0, 0);
+        fill_next = (fill_next + 1) % events.size();
+        low_samples = 0;
+      end else begin
+        low_samples++;
+      end
+    end
+  endtask
+
+  // One point. The CTRL write stops before its edge 24, which the bench
+  // releases 3.5 clk periods before the planned edge S. Where ev_ready is high
+  // before S, its fall measures S as well.
+  task automatic drop_point(int length, string kind, realtime offset, bit rising_fall, bit refill);
+    realtime edge_s;
+    realtime fall;
+    realtime edge_24;
+    real cycles;
+    bit ready_before;
+    int refused;
+    logic [15:0] data;
+
+    place_drop($realtime + SPI_EDGE_24 + 5.0, offset, rising_fall, edge_s, fall);
+    if (edge_s == 0 || fall - length * EV_PERIOD / 2 < $realtime + EV_PERIOD) begin
+      fail($sformatf("bench: no place for a %s %0.2f ev_clk cycles before S", kind, offset / EV_PERIOD));
+      return;
+    end
+    u_sender.queue_bytes_at(events[186], events[187], length, fall - length * EV_PERIOD / 2 - 1.0);
+    edge_24 = edge_s - 3.5 * clk_period;
+    refused = u_sender.frames_refused;
+    u_spi.hold = 1;
+    fork
+      u_spi.write_register_held(CTRL, 16'h0001);
+      begin
+        #(edge_24 - $realtime);
+        if (!u_spi.holding)
+          fail("bench: the CTRL write passed edge 24 before its release");
+        ready_before = (ev_ready === 1'b1);
+        u_spi.hold = 0;
+        if (ready_before) begin
+          while (ev_ready === 1'b1 && $realtime < edge_s + clk_period)
+            @(ev_ready or clk);
+          if ($realtime < edge_s - 0.01 || $realtime > edge_s + 0.01)
+            fail($sformatf("bench: edge S at %0.3f ns, placed at %0.3f ns", $realtime, edge_s));
+        end else begin
+          if (length != 22)
+            fail($sformatf("ev_ready low before edge S with a %s", kind));
+          #(edge_s + 0.5 - $realtime);
+        end
+      end
+    join
+
+    if (fall_time < fall - 0.01 || fall_time > fall + 0.01)
+      fail($sformatf("bench: ev_frame fell at %0.3f ns, placed at %0.3f ns", fall_time, fall));
+    if (length == 22 && u_sender.frames_refused != refused + 1)
+      fail("bench: the 22-byte frame did not start against ev_ready low");
+    cycles = (edge_s - fall_time) / EV_PERIOD;
+    note($sformatf("%s falling %0.2f ev_clk cycles before S at %0.3f ns, on a %s edge", kind, cycles, edge_s,
+                   rising_fall ? "rising" : "falling"));
+
+    fork
+      begin
+        u_spi.read_register(DROPS, data);
+        if (data !== 16'(expected_drops)) begin
+          fail($sformatf("%s falling %0.2f ev_clk cycles before S %s: DROPS %04h, expected %04h",
+                         kind, cycles, data === 16'(expected_drops - 1) ? "not counted" : "miscounted",
+                         data, 16'(expected_drops)));
+          // The count is taken as read, so that every later point is judged on its own drop.
+          expected_drops = int'(data);
+        end
+        u_spi.read_register(IRQ_STATUS, data);
+        if (data !== 16'h0001 || stat_irq !== 1'b1)
+          fail($sformatf("%s falling %0.2f ev_clk cycles before S gave no interrupt: IRQ_STATUS %04h, stat_irq %b",
+                         kind, cycles, data, stat_irq));
+        u_spi.write_register(IRQ_STATUS, 16'h0001);
+        repeat (4) @(posedge clk);
+        if (stat_irq !== 1'b0)
+          fail($sformatf("stat_irq still high after IRQ_STATUS.drop was cleared (%s, %0.2f cycles)",
+                         kind, cycles));
+      end
+      begin
+        check_ready_by(edge_24 + 24 * clk_period + 4 * EV_PERIOD, "the soft reset");
+        if (refill)
+          fill_chip();
+      end
+    join
+  endtask
+
+  // Three groups of points from about four cycles before S up to S: 5-byte
+  // and 30-byte frames with ev_ready high, and 22-byte frames started while
+  // it is low, which needs results held back and the chip filled anew after
+  // every soft reset. The edge kind of the fall alternates.
+  task automatic drop_sweep();
+    int lengths [0:2] = '{5, 30, 22};
+    string kinds [0:2] = '{"5-byte frame", "30-byte frame", "refused 22-byte frame"};
+
+    @(posedge clk);
+    clk_edge = $realtime;
+    @(posedge clk);
+    clk_period = $realtime - clk_edge;
+    u_spi.write_register(IRQ_ENABLE, 16'h0001);
+    u_spi.write_register(IRQ_STATUS, 16'h0001);
+    expect_register(IRQ_STATUS, 16'h0000);
+    expect_register(DROPS, 16'(expected_drops));
+    if (stat_irq !== 1'b0)
+      fail("stat_irq high before the drop sweep");
+
+    foreach (lengths[group]) begin
+      if (lengths[group] == 22) begin
+        busy_checks = 0;
+        res_stall = 1;
+        fill_chip();
+      end
+      for (int point = SWEEP_POINTS - 1; point >= 0; point--)
+        drop_point(lengths[group], kinds[group], SWEEP_FIRST + point * SWEEP_STEP, (point + group) % 2 == 0,
+                   lengths[group] == 22 && point > 0);
+    end
+    res_stall = 0;
+    busy_checks = 1;
+  endtask
+
   task automatic run_soft_reset();
     realtime baseline;
     realtime reset_start;
@@ -1141,6 +1331,7 @@
       end
     join
     busy_checks = 1;
+    drop_sweep();
     finish_run();
   endtask
 
@@ -1183,6 +1374,386 @@
     finish_run();
   endtask
 
+  // depth corrections
+  // The bench plans which corrections each event runs with, and check_plan
+  // then holds every write against the interface specification's bounds on the
+  // event's first level-1 read: a write that the event uses must take effect
+  // no later than its frame's last byte, and a write that it must not use must
+  // take effect after its latest first read. Events are counted from the last
+  // reset, in acceptance order.
+  logic [63:0] correction_registers = '0;
+  int event_base = 0;
+  int planned_writes[$];
+  realtime write_first[$];
+  realtime write_last[$];
+  logic [63:0] sets[$];
+  result_t set2_results[$];
+  result_t set3_results[$];
+  int phase_sizes[$];
+
+  function automatic void start_epoch();
+    event_base = results_received;
+    planned_writes.delete();
+    write_first.delete();
+    write_last.delete();
+  endfunction
+
+  function automatic void load_sets(string name);
+    logic [175:0] words[$];
+    void'(read_hex({case_root, "/", name, "/sets.hex"}, 16, words));
+    sets.delete();
+    foreach (words[i])
+      sets.push_back(words[i][63:0]);
+  endfunction
+
+  function automatic void load_phases(string name);
+    logic [175:0] words[$];
+    void'(read_hex({case_root, "/", name, "/phases.hex"}, 2, words));
+    phase_sizes.delete();
+    foreach (words[i])
+      phase_sizes.push_back(int'(words[i][7:0]));
+  endfunction
+
+  function automatic int changed_depth(logic [63:0] from_set, logic [63:0] to_set);
+    for (int depth = 0; depth < 4; depth++)
+      if (from_set[16 * depth +: 16] !== to_set[16 * depth +: 16])
+        return depth;
+    return -1;
+  endfunction
+
+  // One group of writes that makes one set, first and last edge 24
+  function automatic void note_write(bit first);
+    if (first) begin
+      write_first.push_back(u_spi.last_rise);
+      write_last.push_back(u_spi.last_rise);
+    end else begin
+      write_last[write_last.size() - 1] = u_spi.last_rise;
+    end
+  endfunction
+
+  task automatic write_correction(int depth, logic [15:0] value, bit first = 1);
+    u_spi.write_register(DEPTH_CORR0 + 7'(depth), value);
+    note_write(first);
+    correction_registers[16 * depth +: 16] = value;
+  endtask
+
+  task automatic write_set(logic [63:0] target);
+    bit first;
+    first = 1;
+    for (int depth = 0; depth < 4; depth++) begin
+      if (target[16 * depth +: 16] !== correction_registers[16 * depth +: 16]) begin
+        write_correction(depth, target[16 * depth +: 16], first);
+        first = 0;
+      end
+    end
+  endtask
+
+  task automatic expect_set(logic [63:0] target);
+    for (int depth = 0; depth < 4; depth++)
+      expect_register(DEPTH_CORR0 + 7'(depth), target[16 * depth +: 16]);
+  endtask
+
+  function automatic void send_planned(event_word_t value, start_rule_t rule, int gap, result_t result);
+    planned_writes.push_back(write_first.size());
+    u_sender.queue_event(value, rule, gap, 1, result);
+  endfunction
+
+  function automatic bit result_started(int index);
+    return index >= 0 && event_base + index < results_received;
+  endfunction
+
+  function automatic realtime result_start_of(int index);
+    return u_receiver.history_time[event_base + index];
+  endfunction
+
+  // capture edge of the last byte, 0 while the frame has not ended
+  function automatic realtime frame_end_of(int index);
+    int done;
+    done = results_received - event_base;
+    if (index < done)
+      return u_receiver.history_entry[event_base + index].end_time;
+    if (index - done < expected.size())
+      return expected[index - done].end_time;
+    return 0;
+  endfunction
+
+  // latest first level-1 read, 0 while it cannot be known yet
+  function automatic realtime latest_start(int index);
+    realtime last_byte;
+    realtime older;
+    last_byte = frame_end_of(index);
+    if (last_byte == 0)
+      return 0;
+    if (index == 0)
+      return last_byte + 18 * period_ns;
+    if (result_started(index - 1) && result_start_of(index - 1) < last_byte)
+      return last_byte + 18 * period_ns;
+    if (index == 1)
+      return last_byte + 32 * period_ns;
+    if (!result_started(index - 2))
+      return 0;
+    older = result_start_of(index - 2);
+    return (older > last_byte ? older : last_byte) + 32 * period_ns;
+  endfunction
+
+  task automatic wait_latest_start(int index, output realtime latest);
+    latest = latest_start(index);
+    while (latest == 0) begin
+      @(posedge clk);
+      latest = latest_start(index);
+    end
+  endtask
+
+  function automatic void check_plan(string part);
+    int count;
+    count = results_received - event_base;
+    if (count != planned_writes.size())
+      fail($sformatf("%s: %0d results for %0d planned events", part, count, planned_writes.size()));
+    for (int i = 0; i < count && i < planned_writes.size(); i++) begin
+      realtime last_byte;
+      realtime latest;
+      last_byte = frame_end_of(i);
+      latest = latest_start(i);
+      for (int w = 0; w < write_first.size(); w++) begin
+        if (w < planned_writes[i] && write_last[w] > last_byte)
+          fail($sformatf("bench: %s event %0d should use the write at %0.1f ns, after its last byte at %0.1f ns",
+                         part, i, write_last[w], last_byte));
+        if (w >= planned_writes[i] && (latest == 0 || write_first[w] <= latest))
+          fail($sformatf("bench: %s event %0d should not use the write at %0.1f ns, before its latest first read at %0.1f ns",
+                         part, i, write_first[w], latest));
+      end
+    end
+  endfunction
+
+  // One held write of the register in which to_set differs, with edge 24 at
+  // release_offset after the latest first read of events first to last
+  task automatic held_write(logic [63:0] from_set, logic [63:0] to_set, int first, int last,
+                            realtime release_offset);
+    int depth;
+    depth = changed_depth(from_set, to_set);
+    if (depth < 0) begin
+      fail("bench: held write without a change");
+      return;
+    end
+    u_spi.hold = 1;
+    fork
+      u_spi.write_register_held(DEPTH_CORR0 + 7'(depth), to_set[16 * depth +: 16]);
+      begin
+        realtime release_time;
+        release_time = 0;
+        for (int i = first; i <= last; i++) begin
+          realtime latest;
+          wait_latest_start(i, latest);
+          if (latest > release_time)
+            release_time = latest;
+        end
+        release_time += release_offset;
+        if (release_time > $realtime)
+          #(release_time - $realtime);
+        u_spi.hold = 0;
+      end
+    join
+    note_write(1);
+    correction_registers[16 * depth +: 16] = to_set[16 * depth +: 16];
+  endtask
+
+  // Nonzero corrections on every depth, the directed level-3 events, the
+  // registers through each reset with a write right after it, and the
+  // preload's extremes
+  task automatic run_correction();
+    logic [15:0] patterns [0:3] = '{16'h8000, 16'h7FFF, 16'h5AA5, 16'hC33C};
+    realtime reset_start;
+    int soft_depth;
+    int pin_depth;
+
+    start_run();
+    start_epoch();
+
+    // register map
+    expect_set(64'h0);
+    foreach (patterns[depth])
+      write_correction(depth, patterns[depth]);
+    foreach (patterns[depth])
+      expect_register(DEPTH_CORR0 + 7'(depth), patterns[depth]);
+    u_spi.write_register(7'h07, 16'hFFFF);
+    u_spi.write_register(7'h0C, 16'hFFFF);
+    expect_register(7'h07, 16'h0000);
+    expect_register(7'h0C, 16'h0000);
+    expect_set({patterns[3], patterns[2], patterns[1], patterns[0]});
+
+    // nonzero corrections on every depth
+    load_sets("eco/depths");
+    load_events("eco/depths", events);
+    load_results("eco/depths", "expected_0.hex", results);
+    write_set(sets[0]);
+    expect_set(sets[0]);
+    foreach (events[i])
+      send_planned(events[i], SOONEST, $urandom_range(1, 3), results[i]);
+    wait_results();
+    check_plan("depths");
+
+    // Level 3 from the final compare: each event alone, then back to back
+    load_sets("eco/level3");
+    load_events("eco/level3", events);
+    load_results("eco/level3", "expected_0.hex", results);
+    write_set(sets[0]);
+    foreach (events[i]) begin
+      send_planned(events[i], ON_READY, 1, results[i]);
+      wait_results();
+    end
+    for (int round = 0; round < 2; round++)
+      foreach (events[i])
+        send_planned(events[i], SOONEST, 1, results[i]);
+    wait_results();
+    check_plan("level3");
+
+    // soft reset in mid-traffic: the corrections are kept, and the first SPI
+    // frame after it writes one
+    load_sets("eco/resets");
+    load_events("eco/resets", events);
+    load_results("eco/resets", "expected_0.hex", results);
+    load_results("eco/resets", "expected_1.hex", new_results);
+    load_results("eco/resets", "expected_2.hex", set2_results);
+    load_results("eco/resets", "expected_3.hex", set3_results);
+    soft_depth = changed_depth(sets[0], sets[1]);
+    pin_depth = changed_depth(sets[2], sets[3]);
+    write_set(sets[0]);
+    for (int i = 0; i < 16; i++)
+      send_planned(events[i], SOONEST, 1, results[i]);
+    wait (results_received >= event_base + planned_writes.size() - 12);
+    @(posedge res_valid);
+    #((2 * $urandom_range(1, 6) + 0.5) * period_ns);
+    reset_start = $realtime;
+    fork
+      soft_reset(1);
+      begin
+        @(u_spi.frame_done);
+        #(8 * period_ns + 1.0);
+        u_sender.drop_pending();
+        start_epoch();
+        send_planned(events[15], ON_READY, 1, results[15]);
+      end
+      begin
+        @(u_spi.frame_done);
+        wait (u_spi.active == 0);
+        write_correction(soft_depth, sets[1][16 * soft_depth +: 16]);
+      end
+    join
+    flush_after_reset(reset_start);
+    for (int i = 16; i < 22; i++)
+      send_planned(events[i], SOONEST, 1, new_results[i]);
+    wait_results();
+    check_plan("soft reset");
+    expect_set(sets[1]);
+
+    // rst_n in mid-traffic clears them; the first SPI frame after it writes one
+    for (int i = 22; i < 30; i++)
+      send_planned(events[i], SOONEST, 1, new_results[i]);
+    wait (results_received >= event_base + planned_writes.size() - 6);
+    @(posedge res_valid);
+    #((6.3 + $urandom_range(0, 1000) / 1000.0) * period_ns);
+    reset_start = $realtime;
+    assert_reset();
+    u_sender.drop_pending();
+    #(8 * EV_PERIOD + $urandom_range(0, 9999) * 1ps);
+    rst_n = 1;
+    expected_drops = 0;
+    correction_registers = '0;
+    start_epoch();
+    #(0.5);
+    fork
+      write_correction(pin_depth, sets[3][16 * pin_depth +: 16]);
+      begin
+        send_planned(events[30], ON_READY, 1, set2_results[30]);
+        flush_after_reset(reset_start);
+      end
+    join
+    expect_set(sets[3]);
+    for (int i = 31; i < 37; i++)
+      send_planned(events[i], SOONEST, 1, set3_results[i]);
+    wait_results();
+    check_plan("rst_n");
+
+    // extremes of the preload, with two written points
+    load_sets("eco/extremes");
+    load_events("eco/extremes", events);
+    load_results("eco/extremes", "expected_0.hex", results);
+    load_results("eco/extremes", "expected_1.hex", new_results);
+    load_points("eco/extremes", "points.hex", points);
+    foreach (points[i])
+      u_spi.write_point(points[i][143:128], points[i][127:64], points[i][63:0]);
+    write_set(sets[0]);
+    send_planned(events[0], SOONEST, 1, results[0]);
+    wait_results();
+    write_set(sets[1]);
+    expect_set(sets[1]);
+    for (int i = 1; i < events.size(); i++)
+      send_planned(events[i], SOONEST, 1, new_results[i]);
+    wait_results();
+    check_plan("extremes");
+    finish_run();
+  endtask
+
+  // Writes that land while events are searched. First a sweep over a lone
+  // event's three levels, then writes between phases of back-to-back events.
+  task automatic run_correction_writes();
+    int next_event;
+
+    start_run();
+    start_epoch();
+    load_points("eco/sweep", "points.hex", points);
+    foreach (points[i])
+      u_spi.write_point(points[i][143:128], points[i][127:64], points[i][63:0]);
+
+    // lone sweep
+    // The write lands from the latest first read on, later by 7 cycles a step
+    // modulo 64, so that it meets every part of level 1 and the later levels.
+    load_sets("eco/sweep");
+    load_events("eco/sweep", events);
+    load_results("eco/sweep", "expected.hex", results);
+    write_set(sets[0]);
+    foreach (events[j]) begin
+      realtime offset;
+      offset = ((j * 7) % 64 + $urandom_range(0, 999) / 1000.0) * period_ns;
+      fork
+        held_write(sets[j], sets[j + 1], planned_writes.size(), planned_writes.size(), offset);
+        begin
+          wait (u_spi.holding == 1);
+          send_planned(events[j], ON_READY, 1, results[j]);
+        end
+      join
+      wait_results();
+    end
+    check_plan("sweep");
+    expect_set(sets[sets.size() - 1]);
+
+    // traffic
+    load_sets("eco/traffic");
+    load_phases("eco/traffic");
+    load_events("eco/traffic", events);
+    load_results("eco/traffic", "expected.hex", results);
+    if (phase_sizes.size() != sets.size()) begin
+      fail("eco/traffic: phases and sets do not match");
+      finish_run();
+    end
+    write_set(sets[0]);
+    next_event = 0;
+    foreach (phase_sizes[phase]) begin
+      int first;
+      first = planned_writes.size();
+      for (int i = 0; i < phase_sizes[phase]; i++) begin
+        send_planned(events[next_event], SOONEST, 1, results[next_event]);
+        next_event++;
+      end
+      if (phase + 1 < phase_sizes.size())
+        held_write(sets[phase], sets[phase + 1], first, planned_writes.size() - 1,
+                   ($urandom_range(1, 24) + $urandom_range(0, 999) / 1000.0) * period_ns);
+    end
+    wait_results();
+    check_plan("traffic");
+    finish_run();
+  endtask
+
   // run selection
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1199,6 +1770,8 @@
       "reset_pin": run_reset_pin();
       "soft_reset": run_soft_reset();
       "test_mode": run_test_mode();
+      "correction": run_correction();
+      "correction_writes": run_correction_writes();
       default: begin
         fail($sformatf("unknown run %s", test_name));
         $display("BENCH FAIL");
