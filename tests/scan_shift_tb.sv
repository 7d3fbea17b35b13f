// Scan shift through the chip's four chains, from ev_data[3:0] to res_data[3:0]
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real CLK_PERIOD_NS = 40.0;
  localparam int CHAINS = 4;
  localparam int PATTERN_BITS = 256;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [7:0] ev_data = 8'h00;
  wire  [7:0] res_data;

  truss_pos dut (
    .ev_clk    (1'b0),
    .ev_frame  (1'b0),
    .ev_data   (ev_data),
    .ev_ready  (),
    .res_clk   (),
    .res_valid (),
    .res_data  (res_data),
    .res_stall (1'b0),
    .spi_sck   (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (),
    .stat_irq  (),
    .stat_busy (),
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b1),
    .test_mode (1'b1)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  int length [CHAINS];
  int longest = 0;
  logic pattern [CHAINS][];
  logic polarity [CHAINS];
  int errors [CHAINS] = '{default: 0};
  int failed = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $error("scan_shift_tb: no +chain_length%0d", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[longest + PATTERN_BITS];
      for (int index = 0; index < longest + PATTERN_BITS; index++) pattern[chain][index] = $urandom_range(1, 0);
    end

    // reset, then shift all chains together
    repeat (2) @(posedge clk);
    #(CLK_PERIOD_NS / 4.0) rst_n = 1'b1;
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) ev_data[chain] = pattern[chain][cycle];
      #(CLK_PERIOD_NS / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = cycle - length[chain];
        if (first == 0) polarity[chain] = res_data[chain] ^ pattern[chain][0];
        if (first >= 0 && first < PATTERN_BITS
            && ($isunknown(res_data[chain]) || res_data[chain] !== (pattern[chain][first] ^ polarity[chain]))) begin
          errors[chain]++;
          if (errors[chain] <= 3)
            $display("scan_shift_tb: chain %0d cycle %0d res_data %b, bit %0d went in as %b",
                     chain, cycle, res_data[chain], first, pattern[chain][first]);
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        failed++;
        $error("scan_shift_tb: chain %0d: %0d of %0d bits wrong after %0d flops",
               chain, errors[chain], PATTERN_BITS, length[chain]);
      end else begin
        $display("scan_shift_tb: chain %0d: %0d bits through %0d flops%s", chain, PATTERN_BITS,
                 length[chain], polarity[chain] ? ", inverted" : "");
      end
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
