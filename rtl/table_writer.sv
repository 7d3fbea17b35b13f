// Table write path: one whole point from SPI into both SRAMs of its bank.
// A synchronized toggle starts a fixed sequence. The held point is copied on
// a gated clock, the tile's clock request rises, wr_en follows three cycles
// later for one cycle, and the request stays high for four cycles after it,
// because the tile may write one or two edges after it registers wr_en.
module table_writer
  import truss_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_clk_n,
  input  logic                       test_enable,
  input  logic                       table_toggle,
  input  logic [15:0]                table_point,
  input  logic [POINT_WIDTH-1:0]     table_words,
  output logic [BANKS-1:0]           wr_en,
  output logic [SRAM_ADDR_WIDTH-1:0] wr_addr,
  output logic [POINT_WIDTH-1:0]     wr_data,
  output logic [BANKS-1:0]           tile_clock_request
);

  localparam logic [3:0] STEP_REQUEST = 4'd2;
  localparam logic [3:0] STEP_WRITE = 4'd5;
  localparam logic [3:0] STEP_RELEASE = 4'd10;

  logic       table_synced;
  logic       table_seen;
  logic       load;
  logic       data_clk;
  logic [3:0] step;
  logic [1:0] bank;
  logic [4:0] point_x;
  logic [4:0] point_y;
  logic [1:0] point_z;
  logic [BANKS-1:0] bank_select;

  truss_sync u_table_sync (
    .clk  (clk),
    .rst_n(rst_clk_n),
    .d    (table_toggle),
    .q    (table_synced)
  );

  assign load = (table_synced != table_seen) && (step == '0);

  // held point, copied at the edge after load
  truss_clock_gate u_data_gate (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .enable_next(load),
    .test_enable(test_enable),
    .gated_clk  (data_clk)
  );

  assign point_x = table_point[4:0];
  assign point_y = table_point[9:5];
  assign point_z = table_point[11:10];

  always_ff @(posedge data_clk) begin
    wr_data <= table_words;
    wr_addr <= {point_y, point_x};
    bank <= {point_x[1] ^ point_x[2], point_y[1] ^ point_y[2]} ^ point_z;
  end

  // write sequence
  assign bank_select = BANKS'(1) << bank;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      table_seen <= 1'b0;
      step <= '0;
      wr_en <= '0;
      tile_clock_request <= '0;
    end else begin
      if (load) begin
        table_seen <= table_synced;
        step <= 4'd1;
      end else if (step == STEP_RELEASE) begin
        step <= '0;
      end else if (step != '0) begin
        step <= step + 4'd1;
      end

      wr_en <= (step == STEP_WRITE) ? bank_select : '0;
      tile_clock_request <= ((step >= STEP_REQUEST) && (step < STEP_RELEASE)) ? bank_select : '0;
    end
  end

endmodule
