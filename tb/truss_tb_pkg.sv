// Common state and functions of the truss_pos testbench
`timescale 1ns/1ps

package truss_tb_pkg;

  typedef logic [175:0] event_word_t;
  typedef logic [63:0] result_t;

  // One result that the receiver must see next. A result whose search may
  // have read a point while it was rewritten can match either value.
  typedef struct {
    result_t first;
    result_t second;
    bit either;
    int frame_id;
    realtime start_time;
    realtime end_time;
  } expectation_t;

  // frame start rules
  // SOONEST starts at the first byte that the ev_ready rule allows, LATEST
  // only two ev_clk cycles after the sample that allows it, ON_READY at the
  // first rising edge at which ev_ready is high, NOT_READY only while ev_ready
  // has been low for two samples, and ANY_TIME ignores ev_ready.
  typedef enum int {SOONEST, LATEST, ON_READY, NOT_READY, ANY_TIME} start_rule_t;

  // run state
  int error_count = 0;
  real period_ns = 9.523;
  expectation_t expected[$];
  int results_received = 0;
  int expected_drops = 0;
  bit cut_allowed = 0;
  realtime result_start_times[$];
  realtime last_latency = 0;

  // Printing stops after the first 40 errors to keep a broken run's log short.
  function automatic void fail(string message);
    if (error_count < 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    error_count++;
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // result fields
  function automatic string describe(result_t value);
    return $sformatf("%016h (x %0d, y %0d, z %0d, energy %0d, score %0d, timestamp %0d)",
                     value, value[63:59], value[58:54], value[53:52], value[51:40],
                     $signed(value[39:16]), value[15:0]);
  endfunction

  function automatic logic [7:0] event_byte(event_word_t value, int index);
    return value[8 * index +: 8];
  endfunction

  // hex files
  // Lines may carry a // comment, as the case generator writes a header line.
  function automatic int read_hex(string file_name, int digits, ref logic [175:0] words[$]);
    int file;
    string line;
    logic [175:0] value;
    int count;

    words.delete();
    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", file_name));
      return 0;
    end
    while ($fgets(line, file) > 0) begin
      int cut;
      int length;

      cut = -1;
      for (int i = 0; i + 1 < line.len(); i++) begin
        if (cut < 0 && line[i] == "/" && line[i + 1] == "/")
          cut = i;
      end
      if (cut >= 0)
        line = line.substr(0, cut - 1);
      length = 0;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] != " " && line[i] != "\n" && line[i] != "\r" && line[i] != "\t")
          length++;
      end
      if (length == 0)
        continue;
      if (length != digits)
        fail($sformatf("%s: line of %0d digits, expected %0d", file_name, length, digits));
      count = $sscanf(line, "%h", value);
      if (count != 1)
        fail($sformatf("%s: cannot read line '%s'", file_name, line));
      words.push_back(value);
    end
    $fclose(file);
    if (words.size() == 0)
      fail($sformatf("%s holds no lines", file_name));
    return words.size();
  endfunction

  // expectations
  function automatic void expect_result(result_t value, int frame_id, realtime start_time);
    expectation_t entry;
    entry.first = value;
    entry.second = value;
    entry.either = 0;
    entry.frame_id = frame_id;
    entry.start_time = start_time;
    entry.end_time = 0;
    expected.push_back(entry);
  endfunction

  function automatic void expect_either(result_t first, result_t second, int frame_id, realtime start_time);
    expect_result(first, frame_id, start_time);
    expected[expected.size() - 1].second = second;
    expected[expected.size() - 1].either = 1;
  endfunction

  function automatic void mark_frame_end(int frame_id, realtime end_time);
    foreach (expected[i]) begin
      if (expected[i].frame_id == frame_id)
        expected[i].end_time = end_time;
    end
  endfunction

  // Drop what a reset cleared: every result of a frame that started before
  // the given time.
  function automatic int flush_before(realtime limit);
    expectation_t kept[$];
    int removed;
    removed = 0;
    foreach (expected[i]) begin
      if (expected[i].start_time < limit)
        removed++;
      else
        kept.push_back(expected[i]);
    end
    expected = kept;
    return removed;
  endfunction

endpackage
