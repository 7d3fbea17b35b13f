// Clock selection and reset generation for every domain.
// The event and SPI clocks are replaced by clk in test mode, and every reset
// output then follows rst_n alone. A CTRL.soft_reset pulse is stretched to
// SOFT_RESET_CYCLES and resets the datapath on clk and, through its own
// synchronizer, the event FIFO write side on ev_clk.
module clock_reset
  import truss_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ev_clk,
  input  logic spi_sck,
  input  logic spi_cs_n,
  input  logic test_mode,
  input  logic soft_reset_request,
  output logic clk_ev,
  output logic clk_spi,
  output logic rst_clk_n,
  output logic rst_dp_n,
  output logic rst_ev_n,
  output logic rst_ev_chip_n,
  output logic rst_spi_n
);

  logic [4:0] soft_reset_count;
  logic       soft_reset_active;
  logic       soft_reset_pin_n;

  // test-mode clock muxes
  truss_clock_mux u_ev_clock_mux (
    .clk0   (ev_clk),
    .clk1   (clk),
    .select (test_mode),
    .clk_out(clk_ev)
  );

  truss_clock_mux u_spi_clock_mux (
    .clk0   (spi_sck),
    .clk1   (clk),
    .select (test_mode),
    .clk_out(clk_spi)
  );

  // chip reset
  truss_reset_sync u_clk_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_clk_n)
  );

  truss_reset_sync u_ev_chip_reset_sync (
    .clk      (clk_ev),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_ev_chip_n)
  );

  // soft reset stretch
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      soft_reset_count <= '0;
      soft_reset_active <= 1'b0;
    end else begin
      if (soft_reset_request) begin
        soft_reset_count <= 5'(SOFT_RESET_CYCLES);
      end else if (soft_reset_count != '0) begin
        soft_reset_count <= soft_reset_count - 5'd1;
      end
      soft_reset_active <= soft_reset_request || (soft_reset_count > 5'd1);
    end
  end

  // The soft reset is taken from a flop, never from the counter bits, so the
  // asynchronous reset pins below cannot see a decode glitch.
  assign soft_reset_pin_n = rst_n && !(soft_reset_active && !test_mode);

  // datapath and event write-side resets
  truss_reset_sync u_datapath_reset_sync (
    .clk      (clk),
    .rst_n    (soft_reset_pin_n),
    .test_mode(test_mode),
    .rst_n_out(rst_dp_n)
  );

  // Asserted asynchronously, so the write pointer clears even with ev_clk
  // stopped. Release waits for two ev_clk edges.
  truss_reset_sync u_ev_reset_sync (
    .clk      (clk_ev),
    .rst_n    (soft_reset_pin_n),
    .test_mode(test_mode),
    .rst_n_out(rst_ev_n)
  );

  // SPI frame reset
  // spi_sck only runs inside a frame, so spi_cs_n releases this reset
  // directly instead of through a synchronizer that would eat the first bits.
  assign rst_spi_n = test_mode ? rst_n : (rst_n && !spi_cs_n);

endmodule
