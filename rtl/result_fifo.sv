// Two-entry result FIFO on the result branch of clk
module result_fifo
  import truss_pkg::*;
(
  input  logic                    clk_result,
  input  logic                    rst_dp_n,
  input  logic                    result_push,
  input  logic [RESULT_WIDTH-1:0] result_data,
  output logic                    result_room,
  output logic                    head_valid,
  output logic [RESULT_WIDTH-1:0] head_data,
  input  logic                    head_pop
);

  logic [RESULT_WIDTH-1:0] entry [2];
  logic       write_index;
  logic       read_index;
  logic [1:0] fill;
  logic       push;
  logic       pop;

  assign push = result_push && result_room;
  assign pop = head_pop && head_valid;

  // storage, no reset
  always_ff @(posedge clk_result) begin
    if (push) begin
      entry[write_index] <= result_data;
    end
  end

  // pointers and fill level
  always_ff @(posedge clk_result or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      fill <= '0;
    end else begin
      if (push) begin
        write_index <= !write_index;
      end
      if (pop) begin
        read_index <= !read_index;
      end
      fill <= fill + 2'(push) - 2'(pop);
    end
  end

  assign result_room = (fill != 2'd2);
  assign head_valid = (fill != 2'd0);
  assign head_data = entry[read_index];

endmodule
