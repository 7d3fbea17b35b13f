// Behavioural model of the 1024x64 single-port SRAM macro, with table preload for simulation
`timescale 1ns/1ps

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
    A_CLK,
    A_MEN,
    A_WEN,
    A_REN,
    A_ADDR,
    A_DIN,
    A_DLY,
    A_DOUT,
    A_BM,
    A_BIST_CLK,
    A_BIST_EN,
    A_BIST_MEN,
    A_BIST_WEN,
    A_BIST_REN,
    A_BIST_ADDR,
    A_BIST_DIN,
    A_BIST_BM
);

  input A_CLK;
  input A_MEN;
  input A_WEN;
  input A_REN;
  input [9:0] A_ADDR;
  input [63:0] A_DIN;
  // A_DLY only tunes the macro's internal timing.
  /* verilator lint_off UNUSEDSIGNAL */
  input A_DLY;
  /* verilator lint_on UNUSEDSIGNAL */
  output [63:0] A_DOUT;
  input [63:0] A_BM;
  input A_BIST_CLK;
  input A_BIST_EN;
  input A_BIST_MEN;
  input A_BIST_WEN;
  input A_BIST_REN;
  input [9:0] A_BIST_ADDR;
  input [63:0] A_BIST_DIN;
  input [63:0] A_BIST_BM;

  reg [63:0] memory [0:1023];
  reg [63:0] read_data;

  assign A_DOUT = read_data;

  // port select
  // BIST_EN picks the port for the whole access, clock included; the macro
  // forbids any access in the cycle before and after BIST_EN changes.
  wire access_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire access_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire access_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire access_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [9:0] access_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] access_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] access_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // read, write and write-through
  // An unknown control or address in a four-state simulator corrupts the
  // output and, on a possible write, the whole array word.
  always @(posedge access_clk) begin
    if ($isunknown({A_BIST_EN, access_men})) begin
      read_data <= {64{1'bx}};
    end else if (access_men) begin
      if ($isunknown({access_wen, access_ren, access_addr})) begin
        read_data <= {64{1'bx}};
        if (access_wen !== 1'b0 && !$isunknown(access_addr))
          memory[access_addr] <= {64{1'bx}};
      end else begin
        if (access_wen)
          memory[access_addr] <= (memory[access_addr] & ~access_mask) | (access_din & access_mask);
        if (access_ren && access_wen)
          read_data <= (memory[access_addr] & ~access_mask) | (access_din & access_mask);
        else if (access_ren)
          read_data <= memory[access_addr];
      end
    end
  end

  // table preload
  // +tables=DIR loads DIR/bank<b>_word<w>.hex; the bank comes from the
  // u_tile<b> instance and the word from the word<w> instance in this path.
  function automatic integer digit_after(input string path, input string key, input integer from);
    integer i;
    digit_after = -1;
    for (i = from; i + key.len() < path.len(); i = i + 1) begin
      if (digit_after < 0 && path.substr(i, i + key.len() - 1) == key
          && path[i + key.len()] >= "0" && path[i + key.len()] <= "9")
        digit_after = i + key.len();
    end
  endfunction

  initial begin : preload
    string table_dir;
    string path;
    string file_name;
    integer bank_at;
    integer word_at;
    integer file;

    if ($value$plusargs("tables=%s", table_dir)) begin
      path = $sformatf("%m");
      bank_at = digit_after(path, "u_tile", 0);
      word_at = digit_after(path, "word", bank_at < 0 ? 0 : bank_at);
      if (bank_at < 0 || word_at < 0) begin
        $error("SRAM %s: no u_tile<b> or word<w> in the instance path, table not loaded", path);
      end else begin
        file_name = $sformatf("%s/bank%0d_word%0d.hex", table_dir, path[bank_at] - "0", path[word_at] - "0");
        file = $fopen(file_name, "r");
        if (file == 0) begin
          $error("SRAM %s: cannot open %s", path, file_name);
        end else begin
          $fclose(file);
          $readmemh(file_name, memory);
        end
      end
    end
  end

endmodule
