// Per-bank read addresses of the running search level.
// Each bank steps through its own points of the level in the level's order,
// row by row, from the first address that the level starts with. A level that
// follows straight on its predecessor takes its first address from the final
// compare with no register in between; the walker captures that address at
// the read and steps on from it.
module search_walker
  import truss_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic                                     start,
  input  logic [1:0]                               start_level,
  input  logic                                     start_slot,
  input  logic                                     start_from_final,

  input  logic                                     rd_en,
  input  logic                                     rd_first,
  input  logic                                     rd_last,
  input  logic                                     compare_start,

  input  logic                                     final_lower_wins,
  input  logic [1:0][1:0][COORD_WIDTH-1:0]         survivor_first_x,
  input  logic [1:0][1:0][COORD_WIDTH-1:0]         survivor_first_y,
  input  logic [1:0][COORD_WIDTH-1:0]              final_first_x,
  input  logic [1:0][COORD_WIDTH-1:0]              final_first_y,
  input  logic [1:0][1:0][COORD_WIDTH-1:0]         winner_first_x,
  input  logic [1:0][1:0][COORD_WIDTH-1:0]         winner_first_y,

  output logic [BANKS-1:0][SRAM_ADDR_WIDTH-1:0]    rd_addr
);

  logic [1:0][COORD_WIDTH-1:0]           coarse_first_x;
  logic [1:0][COORD_WIDTH-1:0]           coarse_first_y;
  logic [1:0][COORD_WIDTH-1:0]           preload_x;
  logic [1:0][COORD_WIDTH-1:0]           preload_y;

  logic [BANKS-1:0][COORD_WIDTH-1:0]     walk_x;
  logic [BANKS-1:0][COORD_WIDTH-1:0]     walk_y;
  logic [BANKS-1:0][COORD_WIDTH-1:0]     row_start_x;
  logic [1:0]                            column;
  logic [1:0]                            run_level;
  logic                                  advance;
  logic [1:0]                            last_column;

  logic [BANKS-1:0][SRAM_ADDR_WIDTH-1:0] lower_address;
  logic [BANKS-1:0][SRAM_ADDR_WIDTH-1:0] upper_address;

  function automatic logic hash_bit(input logic [2:1] value);
    return value[1] ^ value[2];
  endfunction

  // Coarse steps are 8. A half-pitch bank reads two of four coordinates two
  // apart, either neighbours or the outer pair, and the hash tells which.
  function automatic logic [COORD_WIDTH-1:0] step(
    input logic [1:0]             level,
    input logic [COORD_WIDTH-1:0] value
  );
    logic [COORD_WIDTH-1:0] neighbour;
    neighbour = value + 5'd2;
    case (level)
      2'd1: begin
        return value + 5'd8;
      end
      2'd2: begin
        if (hash_bit(neighbour[2:1]) == hash_bit(value[2:1])) begin
          return neighbour;
        end
        return value + 5'd6;
      end
      default: begin
        return value + 5'd1;
      end
    endcase
  endfunction

  // first addresses
  search_address u_coarse (
    .level   (2'd1),
    .best_x  ('0),
    .best_y  ('0),
    .first_x (coarse_first_x),
    .first_y (coarse_first_y)
  );

  always_comb begin
    if (start_level == 2'd1) begin
      preload_x = coarse_first_x;
      preload_y = coarse_first_y;
    end else if (start_from_final) begin
      preload_x = final_first_x;
      preload_y = final_first_y;
    end else begin
      preload_x = winner_first_x[start_slot];
      preload_y = winner_first_y[start_slot];
    end
  end

  // address to the tiles
  // compare_start is registered, so final_lower_wins is the only late select.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign lower_address[b] = compare_start ? {survivor_first_y[0][b%2], survivor_first_x[0][b/2]} : {walk_y[b], walk_x[b]};
    assign upper_address[b] = compare_start ? {survivor_first_y[1][b%2], survivor_first_x[1][b/2]} : {walk_y[b], walk_x[b]};
    assign rd_addr[b] = final_lower_wins ? lower_address[b] : upper_address[b];
  end

  // row length of the running level
  always_comb begin
    case (run_level)
      2'd1: last_column = 2'd3;
      2'd2: last_column = 2'd1;
      default: last_column = 2'd2;
    endcase
  end

  // walk
  // The address is stepped at the edge after each read, so a read from the
  // final compare is first captured from rd_addr.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_x <= '0;
      walk_y <= '0;
      row_start_x <= '0;
      column <= '0;
      run_level <= '0;
      advance <= 1'b0;
    end else if (start) begin
      for (int b = 0; b < BANKS; b++) begin
        walk_x[b] <= preload_x[b/2];
        walk_y[b] <= preload_y[b%2];
      end
      column <= '0;
      run_level <= start_level;
      advance <= 1'b0;
    end else if (rd_en) begin
      for (int b = 0; b < BANKS; b++) begin
        walk_x[b] <= rd_addr[b][COORD_WIDTH-1:0];
        walk_y[b] <= rd_addr[b][SRAM_ADDR_WIDTH-1:COORD_WIDTH];
        if (rd_first) begin
          row_start_x[b] <= rd_addr[b][COORD_WIDTH-1:0];
        end
      end
      advance <= ~rd_last;
    end else if (advance) begin
      for (int b = 0; b < BANKS; b++) begin
        if (column == last_column) begin
          walk_x[b] <= row_start_x[b];
          walk_y[b] <= step(run_level, walk_y[b]);
        end else begin
          walk_x[b] <= step(run_level, walk_x[b]);
        end
      end
      column <= (column == last_column) ? 2'd0 : column + 2'd1;
      advance <= 1'b0;
    end
  end

endmodule
