// Result FIFO and serializer
module result_path
  import truss_pkg::*;
(
  input  logic                    clk,
  input  logic                    clk_result,
  input  logic                    rst_clk_n,
  input  logic                    rst_dp_n,
  input  logic                    test_mode,
  input  logic                    result_push,
  input  logic [RESULT_WIDTH-1:0] result_data,
  output logic                    result_room,
  output logic                    result_pending,
  input  logic                    res_stall,
  output logic                    res_clk,
  output logic                    res_valid,
  output logic [7:0]              res_data
);

  logic                    head_valid;
  logic [RESULT_WIDTH-1:0] head_data;
  logic                    head_pop;

  result_fifo u_fifo (
    .clk_result (clk_result),
    .rst_dp_n   (rst_dp_n),
    .result_push(result_push),
    .result_data(result_data),
    .result_room(result_room),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop)
  );

  result_serializer u_serializer (
    .clk       (clk),
    .clk_result(clk_result),
    .rst_clk_n (rst_clk_n),
    .rst_dp_n  (rst_dp_n),
    .test_mode (test_mode),
    .head_valid(head_valid),
    .head_data (head_data),
    .head_pop  (head_pop),
    .res_stall (res_stall),
    .res_clk   (res_clk),
    .res_valid (res_valid),
    .res_data  (res_data)
  );

  // a result waits in the FIFO or its last byte is still on the link
  assign result_pending = head_valid || res_valid;

endmodule
