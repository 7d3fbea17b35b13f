// Scan shift through the score_tile netlist's chain, from scan_in to scan_out
`timescale 1ns/1ps

module scan_shift_tile_tb;

  localparam real CLK_PERIOD_NS = 40.0;
  localparam int PATTERN_BITS = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_in = 1'b0;
  wire  scan_out;

  score_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bank_id    ('0),
    .rd_en      (1'b0),
    .rd_addr    ('0),
    .rd_first   (1'b0),
    .rd_last    (1'b0),
    .rd_slot    (1'b0),
    .wr_en      (1'b0),
    .wr_addr    ('0),
    .wr_data    ('0),
    .cnt_data   ('0),
    .best_valid (),
    .best_slot  (),
    .best_score (),
    .best_x     (),
    .best_y     (),
    .best_z     (),
    .scan_in    (scan_in),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  int length;
  logic pattern [];
  logic polarity;
  int errors = 0;

  initial begin
    if (!$value$plusargs("chain_length0=%d", length) || length <= 0) begin
      $error("scan_shift_tile_tb: no +chain_length0");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    pattern = new[length + PATTERN_BITS];
    foreach (pattern[i]) pattern[i] = $urandom_range(1, 0);

    // reset, then shift
    repeat (2) @(posedge clk);
    #(CLK_PERIOD_NS / 4.0) rst_n = 1'b1;
    for (int cycle = 0; cycle < length + PATTERN_BITS; cycle++) begin
      @(negedge clk) scan_in = pattern[cycle];
      #(CLK_PERIOD_NS / 2.0 - 1.0);
      if (cycle == length) polarity = scan_out ^ pattern[0];
      if (cycle >= length && ($isunknown(scan_out) || scan_out !== (pattern[cycle - length] ^ polarity))) begin
        errors++;
        if (errors <= 5)
          $display("scan_shift_tile_tb: cycle %0d scan_out %b, bit %0d went in as %b",
                   cycle, scan_out, cycle - length, pattern[cycle - length]);
      end
    end

    if (errors != 0 || $isunknown(polarity)) begin
      $error("scan_shift_tile_tb: %0d of %0d bits wrong after %0d flops", errors, PATTERN_BITS, length);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("scan_shift_tile_tb: %0d bits through %0d flops%s", PATTERN_BITS, length,
               polarity ? ", inverted" : "");
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
