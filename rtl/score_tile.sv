// Hardened scoring tile: one table bank and the lane that scores its points.
// The sequencer reads one point every BEATS_PER_POINT cycles through rd_en and
// rd_addr, which go to the SRAM pins unregistered, while the lane takes the
// matching count halves from the broadcast bus. The best point of each level
// leaves on best_* eight edges after the level's last read.
module score_tile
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
  input  logic                          wr_en,
  input  logic [SRAM_ADDR_WIDTH-1:0]    wr_addr,
  input  logic [POINT_WIDTH-1:0]        wr_data,
  input  logic [COUNT_BUS_WIDTH-1:0]    cnt_data,
  output logic                          best_valid,
  output logic                          best_slot,
  output logic signed [SCORE_WIDTH-1:0] best_score,
  output logic [COORD_WIDTH-1:0]        best_x,
  output logic [COORD_WIDTH-1:0]        best_y,
  output logic [DEPTH_WIDTH-1:0]        best_z,
  input  logic                          scan_in,
  input  logic                          scan_en,
  input  logic                          test_mode,
  output logic                          scan_out
);

  logic [POINT_WIDTH-1:0] point;

  tile_bank u_bank (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .point   (point)
  );

  tile_lane u_lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_id    (bank_id),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_first   (rd_first),
    .rd_last    (rd_last),
    .rd_slot    (rd_slot),
    .cnt_data   (cnt_data),
    .point      (point),
    .best_valid (best_valid),
    .best_slot  (best_slot),
    .best_score (best_score),
    .best_x     (best_x),
    .best_y     (best_y),
    .best_z     (best_z)
  );

  // scan chain
  // The chain is stitched after placement, so scan_in, scan_en and test_mode
  // have no load here and scan_out is tied low until then.
  assign scan_out = 1'b0;

endmodule
