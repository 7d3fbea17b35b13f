// Clock gate: registered enable into the kit's scan-enabled gating cell
module truss_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable_next,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable;

  // Reset opens the gate, so the flops behind it see clock edges while their
  // own reset is asserted. A derived reset net that is already low from a
  // random start has no edge in simulation, and these edges clear them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= enable_next;
    end
  end

  sg13g2_slgcp_1 u_cell (
    .CLK (clk),
    .GATE(enable),
    .SCE (test_enable),
    .GCLK(gated_clk)
  );

endmodule
