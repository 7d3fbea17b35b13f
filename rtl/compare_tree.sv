// Comparator tree over the four lane bests of a level.
// The pair stage picks the better of tiles 0 and 1 and of tiles 2 and 3 and
// works out, for each survivor, where every bank starts the next level. The
// final compare then only selects between two registered address sets, so the
// path from its score compare to the SRAM address pins stays one 2-to-1 mux.
// The winner of every level is also kept per slot for a later start and for
// the result.
module compare_tree
  import truss_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic [BANKS-1:0][SCORE_WIDTH-1:0]        best_score,
  input  logic [BANKS-1:0][COORD_WIDTH-1:0]        best_x,
  input  logic [BANKS-1:0][COORD_WIDTH-1:0]        best_y,
  input  logic [BANKS-1:0][DEPTH_WIDTH-1:0]        best_z,

  input  logic                                     survivor_load,
  input  logic [1:0]                               survivor_level,
  input  logic                                     final_valid,
  input  logic                                     final_slot,

  output logic                                     final_lower_wins,
  output logic [1:0][1:0][COORD_WIDTH-1:0]         survivor_first_x,
  output logic [1:0][1:0][COORD_WIDTH-1:0]         survivor_first_y,
  output logic [1:0][COORD_WIDTH-1:0]              final_first_x,
  output logic [1:0][COORD_WIDTH-1:0]              final_first_y,

  output logic [1:0][1:0][COORD_WIDTH-1:0]         winner_first_x,
  output logic [1:0][1:0][COORD_WIDTH-1:0]         winner_first_y,
  output logic [1:0][SCORE_WIDTH-1:0]              winner_score,
  output logic [1:0][COORD_WIDTH-1:0]              winner_x,
  output logic [1:0][COORD_WIDTH-1:0]              winner_y,
  output logic [1:0][DEPTH_WIDTH-1:0]              winner_z
);

  logic [1:0]                          pair_upper;
  logic [1:0][SCORE_WIDTH-1:0]         pair_score;
  logic [1:0][COORD_WIDTH-1:0]         pair_x;
  logic [1:0][COORD_WIDTH-1:0]         pair_y;
  logic [1:0][DEPTH_WIDTH-1:0]         pair_z;
  logic [1:0][1:0][COORD_WIDTH-1:0]    pair_first_x;
  logic [1:0][1:0][COORD_WIDTH-1:0]    pair_first_y;

  logic [1:0][SCORE_WIDTH-1:0]         survivor_score;
  logic [1:0][COORD_WIDTH-1:0]         survivor_x;
  logic [1:0][COORD_WIDTH-1:0]         survivor_y;
  logic [1:0][DEPTH_WIDTH-1:0]         survivor_z;

  logic [SCORE_WIDTH-1:0]              final_score;
  logic [COORD_WIDTH-1:0]              final_x;
  logic [COORD_WIDTH-1:0]              final_y;
  logic [DEPTH_WIDTH-1:0]              final_z;

  // pair compares
  // The strict compare keeps the lower-numbered bank on equal scores.
  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign pair_upper[p] = $signed(best_score[2*p+1]) > $signed(best_score[2*p]);
    assign pair_score[p] = pair_upper[p] ? best_score[2*p+1] : best_score[2*p];
    assign pair_x[p] = pair_upper[p] ? best_x[2*p+1] : best_x[2*p];
    assign pair_y[p] = pair_upper[p] ? best_y[2*p+1] : best_y[2*p];
    assign pair_z[p] = pair_upper[p] ? best_z[2*p+1] : best_z[2*p];

    search_address u_next (
      .level   (survivor_level),
      .best_x  (pair_x[p]),
      .best_y  (pair_y[p]),
      .first_x (pair_first_x[p]),
      .first_y (pair_first_y[p])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_score <= '0;
      survivor_x <= '0;
      survivor_y <= '0;
      survivor_z <= '0;
      survivor_first_x <= '0;
      survivor_first_y <= '0;
    end else if (survivor_load) begin
      survivor_score <= pair_score;
      survivor_x <= pair_x;
      survivor_y <= pair_y;
      survivor_z <= pair_z;
      survivor_first_x <= pair_first_x;
      survivor_first_y <= pair_first_y;
    end
  end

  // final compare
  // Survivor 0 holds banks 0 and 1, so it keeps the tie.
  assign final_lower_wins = !($signed(survivor_score[1]) > $signed(survivor_score[0]));

  assign final_first_x = final_lower_wins ? survivor_first_x[0] : survivor_first_x[1];
  assign final_first_y = final_lower_wins ? survivor_first_y[0] : survivor_first_y[1];
  assign final_score = final_lower_wins ? survivor_score[0] : survivor_score[1];
  assign final_x = final_lower_wins ? survivor_x[0] : survivor_x[1];
  assign final_y = final_lower_wins ? survivor_y[0] : survivor_y[1];
  assign final_z = final_lower_wins ? survivor_z[0] : survivor_z[1];

  // winner per slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_first_x <= '0;
      winner_first_y <= '0;
      winner_score <= '0;
      winner_x <= '0;
      winner_y <= '0;
      winner_z <= '0;
    end else if (final_valid) begin
      winner_first_x[final_slot] <= final_first_x;
      winner_first_y[final_slot] <= final_first_y;
      winner_score[final_slot] <= final_score;
      winner_x[final_slot] <= final_x;
      winner_y[final_slot] <= final_y;
      winner_z[final_slot] <= final_z;
    end
  end

endmodule
