// SPI slave, register file and table write path
module spi_registers
  import truss_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_clk_n,
  input  logic                       clk_spi,
  input  logic                       rst_n,
  input  logic                       rst_spi_n,
  input  logic                       test_enable,
  input  logic                       spi_mosi,
  output logic                       spi_miso,
  input  logic                       drop_toggle,
  input  logic                       status_busy,
  input  logic                       status_fifo_not_empty,
  input  logic [1:0]                 status_slots,
  input  logic                       status_result_pending,
  output logic                       soft_reset_request,
  output logic                       stat_irq,
  output logic                       stat_busy,
  output logic [BANKS-1:0]           wr_en,
  output logic [SRAM_ADDR_WIDTH-1:0] wr_addr,
  output logic [POINT_WIDTH-1:0]     wr_data,
  output logic [BANKS-1:0]           tile_clock_request
);

  logic [6:0]             register_address;
  logic [15:0]            register_data;
  logic                   write_toggle;
  logic                   read_toggle;
  logic [15:0]            read_data;
  logic                   read_done_toggle;
  logic [15:0]            table_point;
  logic [POINT_WIDTH-1:0] table_words;
  logic                   table_toggle;

  spi_slave u_spi_slave (
    .clk_spi         (clk_spi),
    .rst_n           (rst_n),
    .rst_spi_n       (rst_spi_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .register_address(register_address),
    .register_data   (register_data),
    .write_toggle    (write_toggle),
    .read_toggle     (read_toggle),
    .read_data       (read_data),
    .read_done_toggle(read_done_toggle),
    .table_point     (table_point),
    .table_words     (table_words),
    .table_toggle    (table_toggle)
  );

  register_file u_register_file (
    .clk                  (clk),
    .rst_clk_n            (rst_clk_n),
    .register_address     (register_address),
    .register_data        (register_data),
    .write_toggle         (write_toggle),
    .read_toggle          (read_toggle),
    .read_data            (read_data),
    .read_done_toggle     (read_done_toggle),
    .drop_toggle          (drop_toggle),
    .status_busy          (status_busy),
    .status_fifo_not_empty(status_fifo_not_empty),
    .status_slots         (status_slots),
    .status_result_pending(status_result_pending),
    .soft_reset_request   (soft_reset_request),
    .stat_irq             (stat_irq),
    .stat_busy            (stat_busy)
  );

  table_writer u_table_writer (
    .clk               (clk),
    .rst_clk_n         (rst_clk_n),
    .test_enable       (test_enable),
    .table_toggle      (table_toggle),
    .table_point       (table_point),
    .table_words       (table_words),
    .wr_en             (wr_en),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .tile_clock_request(tile_clock_request)
  );

endmodule
