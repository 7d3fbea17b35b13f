// Reset synchronizer: asynchronous assert, release after two clk edges
module truss_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan controls every reset pin straight from rst_n. The bypass is a kit
  // cell so that synthesis cannot fold it into the reset's own gating, and
  // the reset tree then starts at the second stage in functional mode.
  sg13g2_mux2_1 u_bypass (
    .A0(second_stage),
    .A1(rst_n),
    .S (test_mode),
    .X (rst_n_out)
  );

endmodule
