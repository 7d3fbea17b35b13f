// Result link: 64-bit results out as eight bytes beside a forwarded clk / 2.
// res_clk toggles on the falling edge of clk, and a phase flop on the rising
// edge enables the data flops only at the edge half a period after res_clk
// rises, so each byte is stable 1.5 cycles before the next rising res_clk.
// A result starts at a phase edge when the FIFO head is valid, the
// synchronized res_stall is low and the previous byte was idle.
module result_serializer
  import truss_pkg::*;
(
  input  logic                    clk,
  input  logic                    clk_result,
  input  logic                    rst_clk_n,
  input  logic                    rst_dp_n,
  input  logic                    test_mode,
  input  logic                    head_valid,
  input  logic [RESULT_WIDTH-1:0] head_data,
  output logic                    head_pop,
  input  logic                    res_stall,
  output logic                    res_clk,
  output logic                    res_valid,
  output logic [7:0]              res_data
);

  logic       divider_rst_n;
  logic       phase;
  logic       stall_synced;
  logic       sending;
  logic [2:0] byte_index;
  logic [7:0] head_byte;
  logic       start;

  // res_clk divider, held low in test mode
  assign divider_rst_n = rst_clk_n && !test_mode;

  always_ff @(negedge clk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      res_clk <= 1'b0;
    end else begin
      res_clk <= !res_clk;
    end
  end

  // Phase is high through the clk cycle in which res_clk rises, so the data
  // flops load half a period after that rise. The path from the
  // falling-edge divider is half a cycle long.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !res_clk;
    end
  end

  truss_sync u_stall_sync (
    .clk  (clk),
    .rst_n(rst_clk_n),
    .d    (res_stall),
    .q    (stall_synced)
  );

  // byte select, most significant byte first
  always_comb begin
    head_byte = '0;
    for (int i = 0; i < 8; i++) begin
      if (byte_index == 3'(i)) begin
        head_byte = head_data[RESULT_WIDTH-1-8*i -: 8];
      end
    end
  end

  assign head_pop = phase && sending && (byte_index == 3'd7);
  assign start = head_valid && !stall_synced && !res_valid;

  // byte sequence
  always_ff @(posedge clk_result or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      sending <= 1'b0;
      byte_index <= '0;
    end else if (phase) begin
      if (sending) begin
        byte_index <= byte_index + 3'd1;
        if (byte_index == 3'd7) begin
          sending <= 1'b0;
        end
      end else if (start) begin
        byte_index <= 3'd1;
        sending <= 1'b1;
      end
    end
  end

  // Output bytes. Every change of res_valid and res_data is at a phase edge,
  // which the link's multicycle constraint relies on. They are kept off the
  // datapath reset, so a soft reset clears them at the next phase edge and the
  // receiver never sees a change inside its sampling window.
  always_ff @(posedge clk_result or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else if (phase) begin
      if (sending || start) begin
        res_valid <= 1'b1;
        res_data <= head_byte;
      end else begin
        res_valid <= 1'b0;
        res_data <= '0;
      end
    end
  end

endmodule
