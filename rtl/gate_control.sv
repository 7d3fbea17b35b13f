// Root clock gates of the tiles and of the spine's gated branches.
// Every enable here is a request for the cycle after next: the gate wrapper
// registers it, and that register opens the gate for the following edge. A
// copy of the lanes' and the buffer's gate registers tells the sequencer and
// the buffer which edges pass, so they act only on edges that reach their
// registers. The gates are open throughout test mode.
module gate_control
  import truss_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             lanes_active,
  input  logic [BANKS-1:0] tile_clock_request,
  input  logic             buffer_active,
  input  logic             result_waiting,
  input  logic             result_pending,

  output logic [BANKS-1:0] tile_clk,
  output logic             search_clk,
  output logic             buffer_clk,
  output logic             result_clk,

  output logic             lanes_clock_on,
  output logic             buffer_clock_on
);

  logic             buffer_enable;
  logic             result_enable;
  logic             lanes_gate_open;
  logic             buffer_gate_open;

  // tile branches
  for (genvar b = 0; b < BANKS; b++) begin : g_tile
    truss_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable_next (lanes_active | tile_clock_request[b]),
      .test_enable (test_mode),
      .gated_clk   (tile_clk[b])
    );
  end

  // spine branches
  // The walker and the comparator tree work only while the lanes do.
  truss_clock_gate u_gate_search (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable_next (lanes_active),
    .test_enable (test_mode),
    .gated_clk   (search_clk)
  );

  assign buffer_enable = buffer_active | lanes_active;

  truss_clock_gate u_gate_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable_next (buffer_enable),
    .test_enable (test_mode),
    .gated_clk   (buffer_clk)
  );

  assign result_enable = result_waiting | result_pending;

  truss_clock_gate u_gate_result (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable_next (result_enable),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  // gate register copies
  // They reset high like the gate registers, which hold the gates open in
  // reset and for the first edge after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_gate_open <= 1'b1;
      buffer_gate_open <= 1'b1;
    end else begin
      lanes_gate_open <= lanes_active;
      buffer_gate_open <= buffer_enable;
    end
  end

  assign lanes_clock_on = lanes_gate_open | test_mode;
  assign buffer_clock_on = buffer_gate_open | test_mode;

endmodule
