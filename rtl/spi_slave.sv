// SPI slave on spi_sck, mode 0, most significant bit first.
// A bit counter on the frame reset, which is asserted while spi_cs_n is high,
// decodes register writes (24 edges), reads (32 edges) and table writes (152
// edges). Addresses and data are held in registers on rst_n alone, so they
// stay stable after spi_cs_n rises until the clk side takes them, and every
// completed command flips its request toggle. Read data from the clk side is
// loaded at edge 16 and shifted out on spi_miso at the rising edges after it.
module spi_slave
  import truss_pkg::*;
(
  input  logic                   clk_spi,
  input  logic                   rst_n,
  input  logic                   rst_spi_n,
  input  logic                   spi_mosi,
  output logic                   spi_miso,
  output logic [6:0]             register_address,
  output logic [15:0]            register_data,
  output logic                   write_toggle,
  output logic                   read_toggle,
  input  logic [15:0]            read_data,
  input  logic                   read_done_toggle,
  output logic [15:0]            table_point,
  output logic [POINT_WIDTH-1:0] table_words,
  output logic                   table_toggle
);

  localparam int HOLD_WIDTH = 16 + POINT_WIDTH;

  logic [7:0]            edge_count;
  logic [6:0]            command;
  logic                  frame_write;
  logic [15:0]           read_shift;
  logic [HOLD_WIDTH-1:0] data_shift;
  logic                  read_done_synced;
  logic                  table_frame;
  logic                  address_edge;
  logic                  data_edge;

  // frame decode
  assign address_edge = (edge_count == 8'd7);
  assign table_frame = (register_address == REG_TABLE);
  assign data_edge = frame_write && (edge_count >= 8'd8)
                     && ((edge_count < 8'd24) || (table_frame && (edge_count < 8'd152)));

  // frame logic, reset while spi_cs_n is high
  always_ff @(posedge clk_spi or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      edge_count <= '0;
      command <= '0;
      frame_write <= 1'b0;
      read_shift <= '0;
    end else begin
      if (edge_count != 8'hFF) begin
        edge_count <= edge_count + 8'd1;
      end

      if (edge_count < 8'd7) begin
        command <= {command[5:0], spi_mosi};
      end

      if (address_edge) begin
        frame_write <= command[6];
      end

      // Read data is loaded only when the clk side has answered this
      // request. It has eight spi_sck periods for that, so zeros are sent
      // only if spi_sck runs beyond its limit.
      if (!frame_write && (edge_count == 8'd15)) begin
        read_shift <= (read_done_synced == read_toggle) ? read_data : '0;
      end else begin
        read_shift <= {read_shift[14:0], 1'b0};
      end
    end
  end

  assign spi_miso = read_shift[15];

  // held command and toggles, on rst_n alone
  always_ff @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      register_address <= '0;
      data_shift <= '0;
      write_toggle <= 1'b0;
      read_toggle <= 1'b0;
      table_toggle <= 1'b0;
    end else begin
      if (address_edge) begin
        register_address <= {command[5:0], spi_mosi};
      end

      if (address_edge && !command[6]) begin
        read_toggle <= !read_toggle;
      end

      if (data_edge) begin
        data_shift <= {data_shift[HOLD_WIDTH-2:0], spi_mosi};
      end

      if (frame_write && !table_frame && (edge_count == 8'd23)) begin
        write_toggle <= !write_toggle;
      end

      if (frame_write && table_frame && (edge_count == 8'd151)) begin
        table_toggle <= !table_toggle;
      end
    end
  end

  truss_sync u_read_done_sync (
    .clk  (clk_spi),
    .rst_n(rst_n),
    .d    (read_done_toggle),
    .q    (read_done_synced)
  );

  // held fields
  assign register_data = data_shift[15:0];
  assign table_point = data_shift[HOLD_WIDTH-1:POINT_WIDTH];
  assign table_words = {data_shift[SRAM_DATA_WIDTH-1:0], data_shift[POINT_WIDTH-1:SRAM_DATA_WIDTH]};

endmodule
