// Four-state reset check: no control output of the chip is unknown once rst_n has acted
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD_NS = 9.523;
  localparam real EV_CLK_PERIOD_NS = 20.0;
  localparam real RESET_LOW_NS = 400.0;
  localparam real SETTLE_NS = 100.0;
  localparam real RUN_AFTER_RELEASE_NS = 3000.0;

  logic       ev_clk = 1'b0;
  logic       ev_frame = 1'b0;
  logic [7:0] ev_data = 8'h00;
  wire        ev_ready;
  wire        res_clk;
  wire        res_valid;
  wire  [7:0] res_data;
  logic       res_stall = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        stat_irq;
  wire        stat_busy;
  logic       clk = 1'b0;
  logic       rst_n = 1'bx;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;

  truss_pos dut (
    .ev_clk    (ev_clk),
    .ev_frame  (ev_frame),
    .ev_data   (ev_data),
    .ev_ready  (ev_ready),
    .res_clk   (res_clk),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_stall (res_stall),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .stat_irq  (stat_irq),
    .stat_busy (stat_busy),
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(EV_CLK_PERIOD_NS / 2.0) ev_clk = ~ev_clk;

  // outputs under check
  logic checking = 1'b0;
  int unknown_samples = 0;
  int samples = 0;

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(ev_ready)) names = {names, " ev_ready"};
    if ($isunknown(res_clk)) names = {names, " res_clk"};
    if ($isunknown(res_valid)) names = {names, " res_valid"};
    if ($isunknown(res_data)) names = {names, $sformatf(" res_data=%b", res_data)};
    if ($isunknown(spi_miso)) names = {names, " spi_miso"};
    if ($isunknown(stat_irq)) names = {names, " stat_irq"};
    if ($isunknown(stat_busy)) names = {names, " stat_busy"};
    return names;
  endfunction

  // Sampled on both edges of clk, so that res_clk's falling-edge divider is seen too
  always @(clk) begin
    if (checking) begin
      string names;
      samples = samples + 1;
      names = unknown_outputs();
      if (names != "") begin
        unknown_samples = unknown_samples + 1;
        if (unknown_samples <= 10) begin
          $display("four_state_tb: at %0.3f ns unknown:%s", $realtime, names);
        end
      end
    end
  end

  // rst_n from unknown to low, then released
  // The fall comes before the first clock edge, because the top's lane timing
  // assertions hold from the first edge on.
  initial begin
    #1.0;
    rst_n = 1'b0;
    #(SETTLE_NS);
    checking = 1'b1;
    #(RESET_LOW_NS - SETTLE_NS);
    rst_n = 1'b1;
    #(RUN_AFTER_RELEASE_NS);
    checking = 1'b0;

    if (samples == 0) begin
      $error("four_state_tb: no sample taken");
      $display("FOUR-STATE FAIL");
    end else if (unknown_samples != 0) begin
      $error("four_state_tb: %0d of %0d samples had an unknown control output", unknown_samples, samples);
      $display("FOUR-STATE FAIL");
    end else begin
      $display("four_state_tb: %0d samples, every control output known", samples);
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
