// Event buffer: the two event slots and the count broadcast to the tiles.
// Events are taken from the FIFO into the slots in turn, and the energy of
// each is summed over the two edges after its load. For every read the slot's
// counts go out on the broadcast bus one beat per edge, the first beat at the
// edge where the SRAMs sample the read, so the tiles register it one edge
// later. The load control runs on the free-running clock and the slot data on
// the buffer's gated branch.
module event_buffer
  import truss_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 buffer_clk,
  input  logic                                 rst_n,

  input  logic                                 fifo_valid,
  input  logic [EVENT_COUNTS_WIDTH-1:0]        fifo_counts,
  input  logic [TIMESTAMP_WIDTH-1:0]           fifo_timestamp,
  output logic                                 fifo_take,

  input  logic                                 buffer_clock_on,
  input  logic [1:0]                           slot_empty,
  output logic                                 load,
  output logic                                 load_slot,
  output logic                                 buffer_active,

  input  logic                                 read_issue,
  input  logic                                 read_slot,
  output logic [COUNT_BUS_WIDTH-1:0]           cnt_data,

  output logic [1:0][TIMESTAMP_WIDTH-1:0]      slot_timestamp,
  output logic [1:0][ENERGY_WIDTH-1:0]         slot_energy
);

  localparam int GROUPS = 4;
  localparam int GROUP_CHANNELS = CHANNELS_PER_POINT / GROUPS;
  localparam int PARTIAL_WIDTH = COUNT_WIDTH + $clog2(GROUP_CHANNELS);
  localparam int TOTAL_WIDTH = COUNT_WIDTH + $clog2(CHANNELS_PER_POINT);
  localparam int BEAT_WIDTH = (BEATS_PER_POINT > 1) ? $clog2(BEATS_PER_POINT) : 1;

  logic                                    tail;
  logic                                    energy_pending;
  logic                                    energy_slot;

  logic [1:0][EVENT_COUNTS_WIDTH-1:0]      slot_counts;
  logic [GROUPS-1:0][PARTIAL_WIDTH-1:0]    partial_total;
  logic [GROUPS-1:0][PARTIAL_WIDTH-1:0]    partial;
  logic [TOTAL_WIDTH-1:0]                  total;

  logic [BEAT_WIDTH-1:0]                   beat;
  logic                                    beat_slot;

  // load control
  // A load needs the buffer's branch to pass the edge that ends this cycle.
  // The request that opened it is still high then, so the branch also passes
  // the next edge, where the energy is written.
  assign fifo_take = fifo_valid & slot_empty[tail] & buffer_clock_on;
  assign load = fifo_take;
  assign load_slot = tail;
  assign buffer_active = fifo_valid & slot_empty[tail];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= 1'b0;
      energy_pending <= 1'b0;
      energy_slot <= 1'b0;
    end else begin
      energy_pending <= fifo_take;
      if (fifo_take) begin
        tail <= ~tail;
        energy_slot <= tail;
      end
    end
  end

  // slot data and energy
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      partial_total[g] = '0;
      for (int i = 0; i < GROUP_CHANNELS; i++) begin
        partial_total[g] = partial_total[g] + PARTIAL_WIDTH'(fifo_counts[(g * GROUP_CHANNELS + i) * COUNT_WIDTH +: COUNT_WIDTH]);
      end
    end
  end

  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + TOTAL_WIDTH'(partial[g]);
    end
  end

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_counts <= '0;
      slot_timestamp <= '0;
      partial <= '0;
    end else if (fifo_take) begin
      slot_counts[tail] <= fifo_counts;
      slot_timestamp[tail] <= fifo_timestamp;
      partial <= partial_total;
    end
  end

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_energy <= '0;
    end else if (energy_pending) begin
      slot_energy[energy_slot] <= total[TOTAL_WIDTH-1 -: ENERGY_WIDTH];
    end
  end

  // count broadcast
  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_data <= '0;
      beat <= '0;
      beat_slot <= 1'b0;
    end else if (read_issue) begin
      cnt_data <= slot_counts[read_slot][0 +: COUNT_BUS_WIDTH];
      beat <= (BEATS_PER_POINT > 1) ? BEAT_WIDTH'(1) : '0;
      beat_slot <= read_slot;
    end else if (beat != '0) begin
      cnt_data <= slot_counts[beat_slot][beat * COUNT_BUS_WIDTH +: COUNT_BUS_WIDTH];
      beat <= (beat == BEAT_WIDTH'(BEATS_PER_POINT - 1)) ? '0 : beat + BEAT_WIDTH'(1);
    end
  end

endmodule
