// Scoring lane of one tile: score = sum(n_i * L_i) - S for each point read
// from the bank, and the best point of each level per event slot.
// A point is scored in BEATS_PER_POINT beats of LANE_CHANNELS products each.
// The beat sums go through the adder tree into an accumulator that is loaded
// with -S on the first beat, and every stage is timed from a tag pipeline that
// follows each read from the edge where the SRAMs sample it.
module tile_lane
  import truss_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [DEPTH_WIDTH-1:0]        bank_id,

  input  logic                          rd_en,
  input  logic [SRAM_ADDR_WIDTH-1:0]    rd_addr,
  input  logic                          rd_first,
  input  logic                          rd_last,
  input  logic                          rd_slot,
  input  logic [COUNT_BUS_WIDTH-1:0]    cnt_data,
  input  logic [POINT_WIDTH-1:0]        point,

  output logic                          best_valid,
  output logic                          best_slot,
  output logic signed [SCORE_WIDTH-1:0] best_score,
  output logic [COORD_WIDTH-1:0]        best_x,
  output logic [COORD_WIDTH-1:0]        best_y,
  output logic [DEPTH_WIDTH-1:0]        best_z
);

  localparam int SLOTS = 2;
  localparam int WORD_CHANNELS = CHANNELS_PER_POINT / 2;
  localparam int PRODUCT_WIDTH = COUNT_WIDTH + LOG_MEAN_WIDTH;
  localparam int NEGATED_WIDTH = SUM_TERM_WIDTH + 1;

  // Eight channels take two register stages of adder tree. Four channels sum
  // straight into the accumulator, which keeps the score at the same edge.
  localparam int TREE_STAGES = (LANE_CHANNELS > 4) ? 2 : 0;
  localparam int GROUP_CHANNELS = LANE_CHANNELS / 2;
  localparam int GROUP_WIDTH = PRODUCT_WIDTH + $clog2(GROUP_CHANNELS);
  localparam int BEAT_SUM_WIDTH = PRODUCT_WIDTH + $clog2(LANE_CHANNELS);

  // edges from the SRAM read to the complete score
  localparam int SCORE_LATENCY = 1 + BEATS_PER_POINT + TREE_STAGES + 1;

  // tag stage of the read whose first beat sum is at the accumulator
  localparam int FIRST_SUM_STAGE = 2 + TREE_STAGES;

  typedef struct packed {
    logic                   valid;
    logic                   level_first;
    logic                   level_last;
    logic                   slot;
    logic [COORD_WIDTH-1:0] y;
    logic [COORD_WIDTH-1:0] x;
  } point_tag_t;

  point_tag_t tag [SCORE_LATENCY+1];

  logic [COUNT_BUS_WIDTH-1:0] counts;

  logic [LOG_MEAN_WIDTH-1:0] log_mean [CHANNELS_PER_POINT];
  logic [SUM_TERM_WIDTH-1:0] sum_term;

  logic [LOG_MEAN_WIDTH-1:0] beat_log_mean [LANE_CHANNELS];
  logic [PRODUCT_WIDTH-1:0]  product [LANE_CHANNELS];
  logic [BEAT_SUM_WIDTH-1:0] beat_sum;

  logic signed [NEGATED_WIDTH-1:0] negated_sum_term [TREE_STAGES+1];

  logic                          first_beat;
  logic signed [SCORE_WIDTH-1:0] score_base;
  logic signed [SCORE_WIDTH-1:0] score_addend;
  logic signed [SCORE_WIDTH-1:0] score;

  point_tag_t                    scored;
  logic                          better;
  logic                          take;
  logic signed [SCORE_WIDTH-1:0] slot_best_score [SLOTS];
  logic [COORD_WIDTH-1:0]        slot_best_x [SLOTS];
  logic [COORD_WIDTH-1:0]        slot_best_y [SLOTS];

  logic                          report_valid;
  logic                          report_slot;
  logic [COORD_WIDTH-1:0]        report_x;
  logic [COORD_WIDTH-1:0]        report_y;

  // read tags
  // tag[s] holds the read that the SRAMs sampled s edges ago.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s <= SCORE_LATENCY; s++) begin
        tag[s] <= '0;
      end
    end else begin
      tag[0].valid <= rd_en;
      tag[0].level_first <= rd_first;
      tag[0].level_last <= rd_last;
      tag[0].slot <= rd_slot;
      tag[0].y <= rd_addr[SRAM_ADDR_WIDTH-1:COORD_WIDTH];
      tag[0].x <= rd_addr[COORD_WIDTH-1:0];
      for (int s = 1; s <= SCORE_LATENCY; s++) begin
        tag[s] <= tag[s-1];
      end
    end
  end

  // count broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counts <= '0;
    end else begin
      counts <= cnt_data;
    end
  end

  // point fields
  always_comb begin
    for (int i = 0; i < CHANNELS_PER_POINT; i++) begin
      log_mean[i] = point[(i / WORD_CHANNELS) * SRAM_DATA_WIDTH + (i % WORD_CHANNELS) * LOG_MEAN_WIDTH +: LOG_MEAN_WIDTH];
    end
  end

  assign sum_term = {point[POINT_WIDTH-1 -: SUM_TERM_WIDTH/2], point[SRAM_DATA_WIDTH-1 -: SUM_TERM_WIDTH/2]};

  // products
  // Beat k of the point in the read register is multiplied while tag[k+1] is
  // valid. Reads are at least BEATS_PER_POINT cycles apart, so the selects are
  // one-hot and an idle cycle gives zero products.
  always_comb begin
    for (int j = 0; j < LANE_CHANNELS; j++) begin
      beat_log_mean[j] = '0;
      for (int k = 0; k < BEATS_PER_POINT; k++) begin
        beat_log_mean[j] = beat_log_mean[j] | ({LOG_MEAN_WIDTH{tag[k+1].valid}} & log_mean[k * LANE_CHANNELS + j]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < LANE_CHANNELS; j++) begin
        product[j] <= '0;
      end
    end else begin
      for (int j = 0; j < LANE_CHANNELS; j++) begin
        product[j] <= PRODUCT_WIDTH'(counts[j * COUNT_WIDTH +: COUNT_WIDTH]) * PRODUCT_WIDTH'(beat_log_mean[j]);
      end
    end
  end

  // sum term
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s <= TREE_STAGES; s++) begin
        negated_sum_term[s] <= '0;
      end
    end else begin
      negated_sum_term[0] <= -NEGATED_WIDTH'(sum_term);
      for (int s = 1; s <= TREE_STAGES; s++) begin
        negated_sum_term[s] <= negated_sum_term[s-1];
      end
    end
  end

  // adder tree
  if (TREE_STAGES == 2) begin : g_tree
    logic [GROUP_WIDTH-1:0] group_total [2];
    logic [GROUP_WIDTH-1:0] group_sum [2];

    always_comb begin
      for (int g = 0; g < 2; g++) begin
        group_total[g] = '0;
        for (int j = 0; j < GROUP_CHANNELS; j++) begin
          group_total[g] = group_total[g] + GROUP_WIDTH'(product[g * GROUP_CHANNELS + j]);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_sum[0] <= '0;
        group_sum[1] <= '0;
        beat_sum <= '0;
      end else begin
        group_sum[0] <= group_total[0];
        group_sum[1] <= group_total[1];
        beat_sum <= BEAT_SUM_WIDTH'(group_sum[0]) + BEAT_SUM_WIDTH'(group_sum[1]);
      end
    end
  end else begin : g_merged
    always_comb begin
      beat_sum = '0;
      for (int j = 0; j < LANE_CHANNELS; j++) begin
        beat_sum = beat_sum + BEAT_SUM_WIDTH'(product[j]);
      end
    end
  end

  // accumulate
  // The accumulator needs no load enable, because an idle cycle adds zero and
  // the first beat of the next point reloads it.
  assign first_beat = tag[FIRST_SUM_STAGE].valid;
  assign score_base = first_beat ? SCORE_WIDTH'(negated_sum_term[TREE_STAGES]) : score;
  assign score_addend = SCORE_WIDTH'(beat_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score <= '0;
    end else begin
      score <= score_base + score_addend;
    end
  end

  // running best per slot
  // The compare is strict, so of equal scores the earlier point stays.
  assign scored = tag[SCORE_LATENCY];
  assign better = score > slot_best_score[scored.slot];
  assign take = scored.valid & (scored.level_first | better);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_best_score[s] <= '0;
        slot_best_x[s] <= '0;
        slot_best_y[s] <= '0;
      end
    end else if (take) begin
      slot_best_score[scored.slot] <= score;
      slot_best_x[scored.slot] <= scored.x;
      slot_best_y[scored.slot] <= scored.y;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_slot <= 1'b0;
    end else begin
      report_valid <= scored.valid & scored.level_last;
      report_slot <= scored.slot;
    end
  end

  // lane outputs
  assign report_x = slot_best_x[report_slot];
  assign report_y = slot_best_y[report_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= report_valid;
    end
  end

  // The bank hash is its own inverse, so the depth is the bank number with
  // the hash of (x, y) removed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_slot <= 1'b0;
      best_score <= '0;
      best_x <= '0;
      best_y <= '0;
      best_z <= '0;
    end else if (report_valid) begin
      best_slot <= report_slot;
      best_score <= slot_best_score[report_slot];
      best_x <= report_x;
      best_y <= report_y;
      best_z <= bank_id ^ {report_x[1] ^ report_x[2], report_y[1] ^ report_y[2]};
    end
  end

endmodule
