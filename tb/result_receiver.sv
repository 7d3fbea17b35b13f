// Result link receiver: res_clk phase, byte framing, stall bound and result order
`timescale 1ns/1ps

module result_receiver (
  input logic rst_n,
  input logic res_clk,
  input logic res_valid,
  input logic [7:0] res_data,
  input logic res_stall
);
  import truss_tb_pkg::*;

  localparam realtime TOLERANCE = 0.05;

  bit armed = 0;
  int byte_count = 0;
  result_t assembled;
  realtime valid_rise_time = 0;
  realtime current_start = 0;
  realtime last_result_time = 0;

  // received results, for checks after the run
  result_t history_value[$];
  realtime history_time[$];
  expectation_t history_entry[$];

  // res_clk phase
  // Data changes half a clk period after a res_clk rise, so res_clk rises 1.5
  // clk periods after it; both halves of res_clk last one clk period.
  realtime last_rise = -1;
  realtime last_fall = -1;
  realtime last_change = -1;

  function automatic bit near(realtime value, realtime target);
    return value > target - TOLERANCE && value < target + TOLERANCE;
  endfunction

  always @(negedge rst_n) begin
    last_rise = -1;
    last_fall = -1;
    last_change = -1;
    if (byte_count > 0)
      note($sformatf("partial result of %0d bytes discarded at rst_n", byte_count));
    byte_count = 0;

  end

  always @(posedge res_clk) begin
    if (armed && rst_n === 1'b1) begin
      if (last_rise >= 0 && !near($realtime - last_rise, 2 * period_ns))
        fail($sformatf("res_clk period %0.3f ns", $realtime - last_rise));
      if (last_fall >= 0 && !near($realtime - last_fall, period_ns))
        fail($sformatf("res_clk low for %0.3f ns", $realtime - last_fall));
      if (last_change >= 0 && last_change > last_rise && !near($realtime - last_change, 1.5 * period_ns))
        fail($sformatf("res_clk rose %0.3f ns after a res_data/res_valid change, not 1.5 clk periods",
                       $realtime - last_change));
      last_rise = $realtime;
    end
  end

  always @(negedge res_clk) begin
    if (armed && rst_n === 1'b1) begin
      if (last_rise >= 0 && !near($realtime - last_rise, period_ns))
        fail($sformatf("res_clk high for %0.3f ns", $realtime - last_rise));
      last_fall = $realtime;
    end
  end

  always @(res_valid or res_data) begin
    if (armed && rst_n === 1'b1) begin
      if (last_rise < 0 && res_clk !== 1'b0)
        fail("res_data/res_valid changed before res_clk started");
      else if (last_rise >= 0 && !near($realtime - last_rise, 0.5 * period_ns))
        fail($sformatf("res_data/res_valid changed %0.3f ns after a res_clk rise, not half a clk period",
                       $realtime - last_rise));
      last_change = $realtime;
    end
  end

  // stall bound
  // After res_stall rises, only the result on the pins and one more may start.
  realtime stall_rise_time = 0;
  int starts_after_stall = 0;

  always @(posedge res_stall) begin
    stall_rise_time = $realtime;
    starts_after_stall = 0;
  end

  always @(posedge res_valid) begin
    valid_rise_time = $realtime;
    if (armed && rst_n === 1'b1 && res_stall === 1'b1 && $realtime > stall_rise_time) begin
      starts_after_stall++;
      if (starts_after_stall > 1)
        fail($sformatf("result %0d started %0.1f ns after res_stall rose, after one more had already started",
                       results_received, $realtime - stall_rise_time));
    end
  end

  // bytes and results
  task automatic complete(result_t value);
    expectation_t entry;
    history_value.push_back(value);
    history_time.push_back(current_start);
    result_start_times.push_back(current_start);
    last_result_time = $realtime;
    results_received++;
    if (expected.size() == 0) begin
      history_entry.push_back('{default: 0});
      fail($sformatf("unexpected result %s", describe(value)));
      return;
    end
    entry = expected.pop_front();
    history_entry.push_back(entry);
    if (entry.end_time > 0)
      last_latency = current_start - entry.end_time;
    if (value === entry.first || (entry.either && value === entry.second))
      return;
    if (entry.either)
      fail($sformatf("result %0d (frame %0d) is %s, expected %s or %s", results_received - 1,
                     entry.frame_id, describe(value), describe(entry.first), describe(entry.second)));
    else
      fail($sformatf("result %0d (frame %0d) is %s, expected %s", results_received - 1,
                     entry.frame_id, describe(value), describe(entry.first)));
  endtask

  always @(posedge res_clk) begin
    if (armed && rst_n === 1'b1) begin
      if (res_valid === 1'b1) begin
        if (byte_count == 8) begin
          fail("res_valid high for a ninth byte, with no low byte between results");
          byte_count = 0;
        end
        if (byte_count == 0)
          current_start = valid_rise_time;
        assembled = {assembled[55:0], res_data};
        byte_count++;
        if (byte_count == 8)
          complete(assembled);
      end else begin
        if (res_valid !== 1'b0)
          fail($sformatf("res_valid is %b", res_valid));
        if (res_data !== 8'h00)
          fail($sformatf("res_data is %02h while res_valid is low", res_data));
        if (byte_count > 0 && byte_count < 8) begin
          if (cut_allowed)
            note($sformatf("result cut after %0d bytes by the soft reset", byte_count));
          else
            fail($sformatf("res_valid fell after %0d bytes of a result", byte_count));
        end
        byte_count = 0;
      end
    end
  end

endmodule
