// Truss-POS shared sizes
package truss_pkg;

  // channels per lane per cycle; a point takes CHANNELS_PER_POINT / LANE_CHANNELS cycles
  localparam int LANE_CHANNELS = 8;
  localparam int CHANNELS_PER_POINT = 16;
  localparam int BEATS_PER_POINT = CHANNELS_PER_POINT / LANE_CHANNELS;

  localparam int COUNT_WIDTH = 10;
  localparam int LOG_MEAN_WIDTH = 7;
  localparam int SUM_TERM_WIDTH = 16;
  localparam int SCORE_WIDTH = 24;
  localparam int TIMESTAMP_WIDTH = 16;
  localparam int ENERGY_WIDTH = 12;
  localparam int COORD_WIDTH = 5;
  localparam int DEPTH_WIDTH = 2;

  localparam int BANKS = 4;
  localparam int SRAM_ADDR_WIDTH = 10;
  localparam int SRAM_DATA_WIDTH = 64;
  localparam int POINT_WIDTH = 2 * SRAM_DATA_WIDTH;

  localparam int COUNT_BUS_WIDTH = LANE_CHANNELS * COUNT_WIDTH;
  localparam int EVENT_COUNTS_WIDTH = CHANNELS_PER_POINT * COUNT_WIDTH;
  localparam int EVENT_FIFO_DEPTH = 4;
  localparam int FRAME_BYTES = 22;
  localparam int RESULT_WIDTH = 64;

  // register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_DROPS = 7'h03;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h04;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h05;
  localparam logic [6:0] REG_TABLE = 7'h7F;
  localparam logic [15:0] DESIGN_ID = 16'h7105;

  localparam int SOFT_RESET_CYCLES = 16;

endpackage
