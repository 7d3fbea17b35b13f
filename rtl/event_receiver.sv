// Event link receiver on ev_clk with the event FIFO behind it.
// Both edges of ev_clk capture a byte, and each rising edge hands the earlier
// and the later byte on as a pair. The frame logic accepts a frame that starts
// inside the ev_ready window, counts its bytes, and passes them on in aligned
// pairs to the FIFO entry, committing the entry only when ev_frame falls after
// exactly 22 bytes. Other frames are dropped and flip drop_toggle once each.
module event_receiver
  import truss_pkg::*;
(
  input  logic                          clk_ev,
  input  logic                          rst_ev_n,
  input  logic                          rst_ev_chip_n,
  input  logic                          clk,
  input  logic                          rst_dp_n,
  input  logic                          test_enable,
  input  logic                          ev_frame,
  input  logic [7:0]                    ev_data,
  output logic                          ev_ready,
  output logic                          fifo_valid,
  output logic [EVENT_COUNTS_WIDTH-1:0] fifo_counts,
  output logic [TIMESTAMP_WIDTH-1:0]    fifo_timestamp,
  input  logic                          fifo_take,
  output logic                          drop_toggle
);

  logic [7:0] rise_byte;
  logic       rise_frame;
  logic [7:0] fall_byte;
  logic       fall_frame;

  logic [7:0] first_byte;
  logic       first_frame;
  logic [7:0] second_byte;
  logic       second_frame;

  logic       previous_frame;
  logic       frame_active;
  logic       frame_discard;
  logic [4:0] byte_count;
  logic [7:0] even_byte;
  logic [3:0] ready_history;
  logic [15:0] write_pair;

  logic       previous_frame_next;
  logic       frame_active_next;
  logic       frame_discard_next;
  logic [4:0] byte_count_next;
  logic [7:0] even_byte_next;
  logic [15:0] write_pair_next;
  logic       write_shift_next;
  logic       write_commit;
  logic       frame_drop;
  logic [2:0] write_used;
  logic [2:0] reserved_next;

  // DDR capture
  // Frame bits reset high, so a frame already running when a reset ends
  // never looks like a rising ev_frame.
  always_ff @(posedge clk_ev or negedge rst_ev_n) begin
    if (!rst_ev_n) begin
      rise_byte <= '0;
      rise_frame <= 1'b1;
    end else begin
      rise_byte <= ev_data;
      rise_frame <= ev_frame;
    end
  end

  always_ff @(negedge clk_ev or negedge rst_ev_n) begin
    if (!rst_ev_n) begin
      fall_byte <= '0;
      fall_frame <= 1'b1;
    end else begin
      fall_byte <= ev_data;
      fall_frame <= ev_frame;
    end
  end

  // byte pair, rising-edge byte first
  always_ff @(posedge clk_ev or negedge rst_ev_n) begin
    if (!rst_ev_n) begin
      first_byte <= '0;
      first_frame <= 1'b1;
      second_byte <= '0;
      second_frame <= 1'b1;
    end else begin
      first_byte <= rise_byte;
      first_frame <= rise_frame;
      second_byte <= fall_byte;
      second_frame <= fall_frame;
    end
  end

  // Frame logic over the two bytes of a pair, in order. A start is accepted
  // when ev_ready was high at the first byte or at one of the two rising
  // edges before it. Seen from this stage that is history bits 3:1 for the
  // earlier byte and 2:0 for the later one.
  always_comb begin
    logic       byte_frame;
    logic [7:0] byte_value;
    logic       accept;

    previous_frame_next = previous_frame;
    frame_active_next = frame_active;
    frame_discard_next = frame_discard;
    byte_count_next = byte_count;
    even_byte_next = even_byte;
    write_pair_next = write_pair;
    write_shift_next = 1'b0;
    write_commit = 1'b0;
    frame_drop = 1'b0;

    for (int i = 0; i < 2; i++) begin
      byte_frame = (i == 0) ? first_frame : second_frame;
      byte_value = (i == 0) ? first_byte : second_byte;
      accept = (i == 0) ? (|ready_history[3:1]) : (|ready_history[2:0]);

      if (byte_frame && !previous_frame_next) begin
        // frame start
        if (accept) begin
          frame_active_next = 1'b1;
          byte_count_next = 5'd1;
          even_byte_next = byte_value;
        end else begin
          frame_discard_next = 1'b1;
        end
      end else if (byte_frame && frame_active_next) begin
        if (byte_count_next == 5'(FRAME_BYTES)) begin
          // too long, counted when ev_frame falls
          frame_active_next = 1'b0;
          frame_discard_next = 1'b1;
        end else if (byte_count_next[0]) begin
          write_pair_next = {byte_value, even_byte_next};
          write_shift_next = 1'b1;
          byte_count_next = byte_count_next + 5'd1;
        end else begin
          even_byte_next = byte_value;
          byte_count_next = byte_count_next + 5'd1;
        end
      end else if (!byte_frame && previous_frame_next) begin
        // frame end
        if (frame_active_next && (byte_count_next == 5'(FRAME_BYTES))) begin
          write_commit = 1'b1;
        end else if (frame_active_next || frame_discard_next) begin
          frame_drop = 1'b1;
        end
        frame_active_next = 1'b0;
        frame_discard_next = 1'b0;
      end

      previous_frame_next = byte_frame;
    end
  end

  // Room for one whole event beyond every started frame. The commit and the
  // start seen at this edge are counted at once, so ev_ready falls within two
  // cycles of the first byte of the frame that fills the FIFO.
  assign reserved_next = write_used + 3'(write_commit) + 3'(frame_active_next);

  always_ff @(posedge clk_ev or negedge rst_ev_n) begin
    if (!rst_ev_n) begin
      previous_frame <= 1'b1;
      frame_active <= 1'b0;
      frame_discard <= 1'b0;
      byte_count <= '0;
      even_byte <= '0;
      write_pair <= '0;
      ev_ready <= 1'b0;
      ready_history <= '0;
    end else begin
      previous_frame <= previous_frame_next;
      frame_active <= frame_active_next;
      frame_discard <= frame_discard_next;
      byte_count <= byte_count_next;
      even_byte <= even_byte_next;
      write_pair <= write_pair_next;
      ev_ready <= (reserved_next < 3'(EVENT_FIFO_DEPTH));
      ready_history <= {ready_history[2:0], ev_ready};
    end
  end

  // Drop count toggle, on the chip reset alone so that the count on clk and
  // this toggle agree after a soft reset.
  always_ff @(posedge clk_ev or negedge rst_ev_chip_n) begin
    if (!rst_ev_chip_n) begin
      drop_toggle <= 1'b0;
    end else if (frame_drop) begin
      drop_toggle <= !drop_toggle;
    end
  end

  event_fifo u_fifo (
    .clk_ev          (clk_ev),
    .rst_ev_n        (rst_ev_n),
    .test_enable     (test_enable),
    .write_shift_next(write_shift_next),
    .write_pair      (write_pair),
    .write_commit    (write_commit),
    .write_used      (write_used),
    .clk             (clk),
    .rst_dp_n        (rst_dp_n),
    .fifo_valid      (fifo_valid),
    .fifo_counts     (fifo_counts),
    .fifo_timestamp  (fifo_timestamp),
    .fifo_take       (fifo_take)
  );

endmodule
