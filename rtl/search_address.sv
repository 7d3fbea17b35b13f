// First read of every bank in a search level, from the previous level's best point
module search_address
  import truss_pkg::*;
(
  input  logic [1:0]                  level,
  input  logic [COORD_WIDTH-1:0]      best_x,
  input  logic [COORD_WIDTH-1:0]      best_y,
  output logic [1:0][COORD_WIDTH-1:0] first_x,
  output logic [1:0][COORD_WIDTH-1:0] first_y
);

  // Bank b starts the level at {first_y[b[0]], first_x[b[1]]}. Only two
  // columns and two rows are needed, because a bank's points of one level
  // share their hash bit in x and in y.

  function automatic logic [COORD_WIDTH-1:0] clamp(
    input logic [COORD_WIDTH-1:0] value,
    input logic [COORD_WIDTH-1:0] low,
    input logic [COORD_WIDTH-1:0] high
  );
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic logic hash_bit(input logic [2:1] value);
    return value[1] ^ value[2];
  endfunction

  // Of four coordinates two apart, exactly two have each hash bit, so the
  // first match is never past the third.
  function automatic logic [COORD_WIDTH-1:0] first_of_hash(
    input logic [COORD_WIDTH-1:0] low,
    input logic                   target
  );
    logic [COORD_WIDTH-1:0] second;
    second = low + 5'd2;
    if (hash_bit(low[2:1]) == target) begin
      return low;
    end
    if (hash_bit(second[2:1]) == target) begin
      return second;
    end
    return low + 5'd4;
  endfunction

  logic [COORD_WIDTH-1:0] half_low_x;
  logic [COORD_WIDTH-1:0] half_low_y;
  logic [COORD_WIDTH-1:0] full_low_x;
  logic [COORD_WIDTH-1:0] full_low_y;

  // window corners
  assign half_low_x = clamp(best_x, 5'd3, 5'd28) - 5'd3;
  assign half_low_y = clamp(best_y, 5'd3, 5'd28) - 5'd3;
  assign full_low_x = clamp(best_x, 5'd1, 5'd30) - 5'd1;
  assign full_low_y = clamp(best_y, 5'd1, 5'd30) - 5'd1;

  // The half-pitch level is read at depth 2, which inverts bank bit 1.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      case (level)
        2'd2: begin
          first_x[i] = first_of_hash(half_low_x, ~i[0]);
          first_y[i] = first_of_hash(half_low_y, i[0]);
        end
        2'd3: begin
          first_x[i] = full_low_x;
          first_y[i] = full_low_y;
        end
        default: begin
          first_x[i] = COORD_WIDTH'(2 + 4 * i);
          first_y[i] = COORD_WIDTH'(6 - 4 * i);
        end
      endcase
    end
  end

endmodule
