// Table bank of one tile: two SRAMs read as one 128-bit point.
// A read is sampled by both SRAMs at the edge where rd_en is high, and the
// point is captured by the read register at the next edge. A table write is
// held at the tile edge and written to both SRAMs at the first edge without a
// read, so a read always has priority and never waits.
module tile_bank
  import truss_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       rd_en,
  input  logic [SRAM_ADDR_WIDTH-1:0] rd_addr,

  input  logic                       wr_en,
  input  logic [SRAM_ADDR_WIDTH-1:0] wr_addr,
  input  logic [POINT_WIDTH-1:0]     wr_data,

  output logic [POINT_WIDTH-1:0]     point
);

  logic                       write_pending;
  logic [SRAM_ADDR_WIDTH-1:0] write_address;
  logic [POINT_WIDTH-1:0]     write_data;

  logic                       sram_enable;
  logic                       sram_write;
  logic [SRAM_ADDR_WIDTH-1:0] sram_address;
  logic [SRAM_DATA_WIDTH-1:0] read_word0;
  logic [SRAM_DATA_WIDTH-1:0] read_word1;

  // pending write
  // A new write may be registered at the same edge that the pending one goes
  // to the SRAMs, because the SRAMs sample the old address and data there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= wr_en | (write_pending & rd_en);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_data <= '0;
    end else if (wr_en) begin
      write_address <= wr_addr;
      write_data <= wr_data;
    end
  end

  // read and write mux
  // The SRAMs are disabled in reset, because a pending write that starts set
  // behind a reset net already low (a random start in simulation) is cleared
  // only at the first edge, where the SRAMs would take it into the table.
  assign sram_enable = rst_n & (rd_en | write_pending);
  assign sram_write = write_pending & ~rd_en;
  assign sram_address = rd_en ? rd_addr : write_address;

  truss_sram u_sram_word0 (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .read_enable  (rd_en),
    .address      (sram_address),
    .write_data   (write_data[SRAM_DATA_WIDTH-1:0]),
    .read_data    (read_word0)
  );

  truss_sram u_sram_word1 (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .read_enable  (rd_en),
    .address      (sram_address),
    .write_data   (write_data[POINT_WIDTH-1:SRAM_DATA_WIDTH]),
    .read_data    (read_word1)
  );

  // read register
  // It loads at every edge with nothing in front of its inputs, because the
  // clock-to-output time of the SRAMs leaves too little of the cycle for a
  // load enable. The SRAM outputs hold their value between reads, also across
  // a write, which is made with the read enable low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point <= '0;
    end else begin
      point <= {read_word1, read_word0};
    end
  end

endmodule
