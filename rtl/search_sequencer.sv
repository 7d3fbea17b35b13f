// Search sequencer: schedules the three search levels of the two event slots
// on the four lanes, which always run one level of one slot together.
// A slot may start a level only once the older slot has started it, so
// results leave in arrival order, and of two slots that may start, the older
// goes first. A level that can start at the earliest edge after its
// predecessor takes its first address straight from the final compare, ten
// edges after the predecessor's last read. This logic runs on the
// free-running clock and drives the clock-gate enables.
module search_sequencer
  import truss_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       lanes_clock_on,
  input  logic       load,
  input  logic       load_slot,
  input  logic       result_room,

  output logic       rd_en,
  output logic       rd_first,
  output logic       rd_last,
  output logic       rd_slot,
  output logic       compare_start,

  output logic       start,
  output logic [1:0] start_level,
  output logic       start_slot,
  output logic       start_from_final,

  output logic       survivor_load,
  output logic [1:0] survivor_level,
  output logic       survivor_slot,
  output logic       final_valid,
  output logic       final_slot,

  output logic       result_push,
  output logic       result_slot,

  output logic [1:0] slot_empty,
  output logic       lanes_active,
  output logic       result_waiting
);

  // Edges from a level's last read: the tiles' best at 8, the pair compare at
  // 9 and the final compare, which the SRAMs sample as the next address, at 10.
  localparam int TURNAROUND = 10;
  localparam int READS_WIDTH = 5;
  localparam int SPACING_WIDTH = $clog2(BEATS_PER_POINT) + 1;

  typedef enum logic [2:0] {
    SLOT_EMPTY,
    SLOT_WAIT,
    SLOT_RUN,
    SLOT_DRAIN,
    SLOT_DONE
  } slot_state_t;

  function automatic logic [READS_WIDTH-1:0] level_reads(input logic [1:0] level);
    case (level)
      2'd1: return READS_WIDTH'(64 / BANKS);
      2'd2: return READS_WIDTH'(16 / BANKS);
      default: return READS_WIDTH'(36 / BANKS);
    endcase
  endfunction

  // Level counts 1 to 3 and wraps to 0 once the last level has been read.
  slot_state_t       state [2];
  logic [1:0]        level [2];
  logic [3:0]        drain_count [2];
  logic              head;

  logic [READS_WIDTH-1:0]   reads_left;
  logic [SPACING_WIDTH-1:0] spacing;

  logic [1:0]        started [2];
  logic [1:0]        order_ok;
  logic [1:0]        from_wait;
  logic [1:0]        from_compare;
  logic [1:0]        from_final;
  logic [1:0]        ready;
  logic              issue_ok;
  logic              lanes_open;
  logic              next_read;
  logic              push;
  logic              last_read;

  // levels started per slot
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      case (state[s])
        SLOT_WAIT: started[s] = level[s] - 2'd1;
        SLOT_RUN: started[s] = level[s];
        SLOT_DRAIN: started[s] = level[s] - 2'd1;
        default: started[s] = 2'd3;
      endcase
    end
  end

  // start candidates
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      order_ok[s] = (s[0] == head) | (started[1-s] >= level[s]);
      from_wait[s] = (state[s] == SLOT_WAIT) & lanes_clock_on;
      from_compare[s] = (state[s] == SLOT_DRAIN) & (drain_count[s] == 4'(TURNAROUND - 1)) & (level[s] != 2'd0);
      from_final[s] = (state[s] == SLOT_DRAIN) & (drain_count[s] == 4'(TURNAROUND)) & (level[s] != 2'd0);
      ready[s] = order_ok[s] & (from_wait[s] | from_compare[s] | from_final[s]);
    end
  end

  // lane issue
  assign issue_ok = ~rd_en & (spacing >= SPACING_WIDTH'(BEATS_PER_POINT - 1));
  assign next_read = issue_ok & (reads_left != '0);
  assign lanes_open = issue_ok & (reads_left == '0);

  assign start = lanes_open & (ready[0] | ready[1]);
  assign start_slot = ready[head] ? head : ~head;
  assign start_level = level[start_slot];
  assign start_from_final = from_final[start_slot];

  assign last_read = rd_en & rd_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_first <= 1'b0;
      rd_last <= 1'b0;
      rd_slot <= 1'b0;
      compare_start <= 1'b0;
      reads_left <= '0;
    end else if (start) begin
      rd_en <= 1'b1;
      rd_first <= 1'b1;
      rd_last <= 1'b0;
      rd_slot <= start_slot;
      compare_start <= from_compare[start_slot];
      reads_left <= level_reads(start_level) - READS_WIDTH'(1);
    end else if (next_read) begin
      rd_en <= 1'b1;
      rd_first <= 1'b0;
      rd_last <= (reads_left == READS_WIDTH'(1));
      compare_start <= 1'b0;
      reads_left <= reads_left - READS_WIDTH'(1);
    end else begin
      rd_en <= 1'b0;
      rd_first <= 1'b0;
      rd_last <= 1'b0;
      compare_start <= 1'b0;
    end
  end

  // read spacing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= SPACING_WIDTH'(BEATS_PER_POINT);
    end else if (rd_en) begin
      spacing <= SPACING_WIDTH'(1);
    end else if (spacing < SPACING_WIDTH'(BEATS_PER_POINT)) begin
      spacing <= spacing + SPACING_WIDTH'(1);
    end
  end

  // slot states
  // A slot that starts straight from the final compare is already running
  // when its drain count reaches TURNAROUND, so the drain ends only in
  // SLOT_DRAIN.
  assign push = (state[head] == SLOT_DONE) & result_room & ~result_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        state[s] <= SLOT_EMPTY;
        level[s] <= 2'd0;
        drain_count[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (load && load_slot == s[0]) begin
          state[s] <= SLOT_WAIT;
          level[s] <= 2'd1;
        end else if (start && start_slot == s[0]) begin
          state[s] <= SLOT_RUN;
        end else if (last_read && rd_slot == s[0]) begin
          state[s] <= SLOT_DRAIN;
          level[s] <= level[s] + 2'd1;
        end else if (state[s] == SLOT_DRAIN && drain_count[s] == 4'(TURNAROUND)) begin
          state[s] <= (level[s] == 2'd0) ? SLOT_DONE : SLOT_WAIT;
        end else if (push && head == s[0]) begin
          state[s] <= SLOT_EMPTY;
        end

        if (last_read && rd_slot == s[0]) begin
          drain_count[s] <= 4'd1;
        end else if (drain_count[s] == 4'(TURNAROUND)) begin
          drain_count[s] <= '0;
        end else if (drain_count[s] != '0) begin
          drain_count[s] <= drain_count[s] + 4'd1;
        end
      end
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 1'b0;
      result_push <= 1'b0;
      result_slot <= 1'b0;
    end else begin
      result_push <= push;
      if (push) begin
        result_slot <= head;
        head <= ~head;
      end
    end
  end

  // comparator timing
  always_comb begin
    survivor_load = 1'b0;
    survivor_level = 2'd0;
    survivor_slot = 1'b0;
    final_valid = 1'b0;
    final_slot = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (drain_count[s] == 4'(TURNAROUND - 1)) begin
        survivor_load = 1'b1;
        survivor_level = level[s];
        survivor_slot = s[0];
      end
      if (drain_count[s] == 4'(TURNAROUND)) begin
        final_valid = 1'b1;
        final_slot = s[0];
      end
    end
  end

  // gate enables
  always_comb begin
    lanes_active = 1'b0;
    result_waiting = 1'b0;
    for (int s = 0; s < 2; s++) begin
      slot_empty[s] = (state[s] == SLOT_EMPTY);
      if (state[s] == SLOT_WAIT || state[s] == SLOT_RUN) begin
        lanes_active = 1'b1;
      end
      if (drain_count[s] != '0 && drain_count[s] != 4'(TURNAROUND)) begin
        lanes_active = 1'b1;
      end
      if (state[s] == SLOT_DONE) begin
        result_waiting = 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // turnaround check
  // A later level of a slot must read its first point at most TURNAROUND
  // edges after the slot's last read, unless the other slot read in between.
  int  since_last [2];
  logic other_read [2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rd_en && rd_first && rd_slot == s[0] && level[s] != 2'd1 && !other_read[s]) begin
        assert (since_last[s] <= TURNAROUND)
          else $error("slot %0d turnaround %0d edges", s, since_last[s]);
      end
      if (rd_en && rd_slot == s[0]) begin
        since_last[s] <= 1;
        other_read[s] <= 1'b0;
      end else begin
        since_last[s] <= since_last[s] + 1;
        if (rd_en) begin
          other_read[s] <= 1'b1;
        end
      end
    end
  end
`endif

endmodule
