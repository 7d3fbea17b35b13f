// Event FIFO with Gray pointers between the event link and the core clock.
// The write side shifts each 16-bit byte pair of a frame into the entry at the
// write pointer, which is clocked through its own gate only while a pair
// arrives, and advances the pointer when the receiver commits the frame. The
// read side on clk sees the synchronized write pointer and reads the held
// entry directly, so the data crossing is qualified by the pointer.
module event_fifo
  import truss_pkg::*;
(
  input  logic                          clk_ev,
  input  logic                          rst_ev_n,
  input  logic                          test_enable,
  input  logic                          write_shift_next,
  input  logic [15:0]                   write_pair,
  input  logic                          write_commit,
  output logic [2:0]                    write_used,
  input  logic                          clk,
  input  logic                          rst_dp_n,
  output logic                          fifo_valid,
  output logic [EVENT_COUNTS_WIDTH-1:0] fifo_counts,
  output logic [TIMESTAMP_WIDTH-1:0]    fifo_timestamp,
  input  logic                          fifo_take
);

  localparam int ENTRY_WIDTH = EVENT_COUNTS_WIDTH + TIMESTAMP_WIDTH;

  logic [ENTRY_WIDTH-1:0] entry [EVENT_FIFO_DEPTH];
  logic [EVENT_FIFO_DEPTH-1:0] entry_clk;

  logic [2:0] write_pointer;
  logic [2:0] write_pointer_gray;
  logic [2:0] read_pointer_gray_synced;
  logic [2:0] read_pointer_synced;

  logic [2:0] read_pointer;
  logic [2:0] read_pointer_next;
  logic [2:0] read_pointer_gray;
  logic [2:0] write_pointer_gray_synced;
  logic [ENTRY_WIDTH-1:0] head;

  // Write pointer. The Gray copy lags the binary pointer by one edge, so it
  // never runs ahead of the last pair, which is shifted in one edge later.
  always_ff @(posedge clk_ev or negedge rst_ev_n) begin
    if (!rst_ev_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else begin
      if (write_commit) begin
        write_pointer <= write_pointer + 3'd1;
      end
      write_pointer_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

  truss_sync #(.WIDTH(3)) u_read_pointer_sync (
    .clk  (clk_ev),
    .rst_n(rst_ev_n),
    .d    (read_pointer_gray),
    .q    (read_pointer_gray_synced)
  );

  // write-side fill level
  always_comb begin
    read_pointer_synced[2] = read_pointer_gray_synced[2];
    read_pointer_synced[1] = read_pointer_synced[2] ^ read_pointer_gray_synced[1];
    read_pointer_synced[0] = read_pointer_synced[1] ^ read_pointer_gray_synced[0];
  end

  assign write_used = write_pointer - read_pointer_synced;

  // entry storage
  for (genvar e = 0; e < EVENT_FIFO_DEPTH; e++) begin : g_entry
    truss_clock_gate u_entry_gate (
      .clk        (clk_ev),
      .rst_n      (rst_ev_n),
      .enable_next(write_shift_next && (write_pointer[1:0] == 2'(e))),
      .test_enable(test_enable),
      .gated_clk  (entry_clk[e])
    );

    logic [ENTRY_WIDTH-1:0] storage;

    // no reset: an entry is read only after a whole frame was shifted in
    always_ff @(posedge entry_clk[e]) begin
      storage <= {write_pair, storage[ENTRY_WIDTH-1:16]};
    end

    assign entry[e] = storage;
  end

  // read pointer
  assign read_pointer_next = read_pointer + 3'd1;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (fifo_take && fifo_valid) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  truss_sync #(.WIDTH(3)) u_write_pointer_sync (
    .clk  (clk),
    .rst_n(rst_dp_n),
    .d    (write_pointer_gray),
    .q    (write_pointer_gray_synced)
  );

  // head of the FIFO
  assign fifo_valid = (read_pointer_gray != write_pointer_gray_synced);
  assign head = entry[read_pointer[1:0]];
  assign fifo_counts = head[EVENT_COUNTS_WIDTH-1:0];
  assign fifo_timestamp = head[ENTRY_WIDTH-1:EVENT_COUNTS_WIDTH];

endmodule
