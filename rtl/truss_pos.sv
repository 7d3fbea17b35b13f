// Truss-POS chip top: pad ring, the four scoring tiles and the spine.
// Each tile holds one table bank and its lane, and the spine schedules the
// search, broadcasts the counts, compares the lane bests and gates the clock
// branches. The event link, result link, SPI registers and the clock and reset
// logic sit around it.
module truss_pos
  import truss_pkg::*;
(
  input  wire       ev_clk,
  input  wire       ev_frame,
  input  wire [7:0] ev_data,
  output wire       ev_ready,
  output wire       res_clk,
  output wire       res_valid,
  output wire [7:0] res_data,
  input  wire       res_stall,
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       stat_irq,
  output wire       stat_busy,
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       test_mode
);

  // pad core side
  logic       ev_clk_core;
  logic       ev_frame_core;
  logic [7:0] ev_data_core;
  logic       ev_ready_core;
  logic       res_clk_core;
  logic       res_valid_core;
  logic [7:0] res_data_core;
  logic       res_stall_core;
  logic       spi_sck_core;
  logic       spi_cs_n_core;
  logic       spi_mosi_core;
  logic       spi_miso_core;
  logic       stat_irq_core;
  logic       stat_busy_core;
  logic       clk_core;
  logic       rst_n_core;
  logic       scan_en_core;
  logic       test_mode_core;

  // port outputs ahead of their reset gating
  logic       ev_ready_logic;
  logic       res_clk_logic;
  logic       res_valid_logic;
  logic       stat_irq_logic;
  logic       stat_busy_logic;

  // clocks and resets
  logic clk_ev;
  logic clk_spi;
  logic rst_clk_n;
  logic rst_dp_n;
  logic rst_ev_n;
  logic rst_ev_chip_n;
  logic rst_spi_n;
  logic soft_reset_request;

  logic [BANKS-1:0] tile_clk;
  logic             search_clk;
  logic             buffer_clk;
  logic             result_clk;
  logic             lanes_clock_on;
  logic             buffer_clock_on;

  // event FIFO read side
  logic                          fifo_valid;
  logic [EVENT_COUNTS_WIDTH-1:0] fifo_counts;
  logic [TIMESTAMP_WIDTH-1:0]    fifo_timestamp;
  logic                          fifo_take;
  logic                          drop_toggle;

  // event slots
  logic                                 load;
  logic                                 load_slot;
  logic                                 buffer_active;
  logic [1:0]                           slot_empty;
  logic [COUNT_BUS_WIDTH-1:0]           cnt_data;
  logic [1:0][TIMESTAMP_WIDTH-1:0]      slot_timestamp;
  logic [1:0][ENERGY_WIDTH-1:0]         slot_energy;

  // search control
  logic       rd_en;
  logic       rd_first;
  logic       rd_last;
  logic       rd_slot;
  logic       compare_start;
  logic       start;
  logic [1:0] start_level;
  logic       start_slot;
  logic       start_from_final;
  logic       survivor_load;
  logic [1:0] survivor_level;
  logic       survivor_slot;
  logic       final_valid;
  logic       final_slot;
  logic       lanes_active;
  logic       result_waiting;

  logic [BANKS-1:0][SRAM_ADDR_WIDTH-1:0] rd_addr;

  // lane bests and comparator tree
  logic [BANKS-1:0]                      best_valid;
  logic [BANKS-1:0]                      best_slot;
  logic [BANKS-1:0][SCORE_WIDTH-1:0]     best_score;
  logic [BANKS-1:0][COORD_WIDTH-1:0]     best_x;
  logic [BANKS-1:0][COORD_WIDTH-1:0]     best_y;
  logic [BANKS-1:0][DEPTH_WIDTH-1:0]     best_z;

  logic                                  final_lower_wins;
  logic [1:0][1:0][COORD_WIDTH-1:0]      survivor_first_x;
  logic [1:0][1:0][COORD_WIDTH-1:0]      survivor_first_y;
  logic [1:0][COORD_WIDTH-1:0]           final_first_x;
  logic [1:0][COORD_WIDTH-1:0]           final_first_y;
  logic [1:0][1:0][COORD_WIDTH-1:0]      winner_first_x;
  logic [1:0][1:0][COORD_WIDTH-1:0]      winner_first_y;
  logic [1:0][SCORE_WIDTH-1:0]           winner_score;
  logic [1:0][COORD_WIDTH-1:0]           winner_x;
  logic [1:0][COORD_WIDTH-1:0]           winner_y;
  logic [1:0][DEPTH_WIDTH-1:0]           winner_z;

  // results
  logic                    result_push;
  logic                    result_slot;
  logic [RESULT_WIDTH-1:0] result_data;
  logic                    result_room;
  logic                    result_pending;
  logic [7:0]              res_data_serial;

  // table writes and status
  logic [BANKS-1:0]           wr_en;
  logic [SRAM_ADDR_WIDTH-1:0] wr_addr;
  logic [POINT_WIDTH-1:0]     wr_data;
  logic [BANKS-1:0]           tile_clock_request;
  logic                       status_busy;
  logic [1:0]                 status_slots;

  logic [BANKS-1:0] scan_out;

  truss_pad_in u_pad_ev_clk (
    .pad  (ev_clk),
    .core (ev_clk_core)
  );

  truss_pad_in u_pad_ev_frame (
    .pad  (ev_frame),
    .core (ev_frame_core)
  );

  truss_pad_in u_pad_res_stall (
    .pad  (res_stall),
    .core (res_stall_core)
  );

  truss_pad_in u_pad_spi_sck (
    .pad  (spi_sck),
    .core (spi_sck_core)
  );

  truss_pad_in u_pad_spi_cs_n (
    .pad  (spi_cs_n),
    .core (spi_cs_n_core)
  );

  truss_pad_in u_pad_spi_mosi (
    .pad  (spi_mosi),
    .core (spi_mosi_core)
  );

  truss_pad_in u_pad_clk (
    .pad  (clk),
    .core (clk_core)
  );

  truss_pad_in u_pad_rst_n (
    .pad  (rst_n),
    .core (rst_n_core)
  );

  truss_pad_in u_pad_scan_en (
    .pad  (scan_en),
    .core (scan_en_core)
  );

  truss_pad_in u_pad_test_mode (
    .pad  (test_mode),
    .core (test_mode_core)
  );

  truss_pad_in u_pad_ev_data_0 (
    .pad  (ev_data[0]),
    .core (ev_data_core[0])
  );

  truss_pad_in u_pad_ev_data_1 (
    .pad  (ev_data[1]),
    .core (ev_data_core[1])
  );

  truss_pad_in u_pad_ev_data_2 (
    .pad  (ev_data[2]),
    .core (ev_data_core[2])
  );

  truss_pad_in u_pad_ev_data_3 (
    .pad  (ev_data[3]),
    .core (ev_data_core[3])
  );

  truss_pad_in u_pad_ev_data_4 (
    .pad  (ev_data[4]),
    .core (ev_data_core[4])
  );

  truss_pad_in u_pad_ev_data_5 (
    .pad  (ev_data[5]),
    .core (ev_data_core[5])
  );

  truss_pad_in u_pad_ev_data_6 (
    .pad  (ev_data[6]),
    .core (ev_data_core[6])
  );

  truss_pad_in u_pad_ev_data_7 (
    .pad  (ev_data[7]),
    .core (ev_data_core[7])
  );

  truss_pad_out #(
    .HIGH_DRIVE (1'b0)
  ) u_pad_ev_ready (
    .core (ev_ready_core),
    .pad  (ev_ready)
  );

  truss_pad_out #(
    .HIGH_DRIVE (1'b0)
  ) u_pad_spi_miso (
    .core (spi_miso_core),
    .pad  (spi_miso)
  );

  truss_pad_out #(
    .HIGH_DRIVE (1'b0)
  ) u_pad_stat_irq (
    .core (stat_irq_core),
    .pad  (stat_irq)
  );

  truss_pad_out #(
    .HIGH_DRIVE (1'b0)
  ) u_pad_stat_busy (
    .core (stat_busy_core),
    .pad  (stat_busy)
  );

  truss_pad_out #(
    .HIGH_DRIVE (1'b1)
  ) u_pad_res_clk (
    .core (res_clk_core),
    .pad  (res_clk)
  );

  truss_pad_out #(
    .HIGH_DRIVE (1'b1)
  ) u_pad_res_valid (
    .core (res_valid_core),
    .pad  (res_valid)
  );

  truss_pad_out #(
    .HIGH_DRIVE (1'b1)
  ) u_pad_res_data_0 (
    .core (res_data_core[0]),
    .pad  (res_data[0])
  );

  truss_pad_out #(
    .HIGH_DRIVE (1'b1)
  ) u_pad_res_data_1 (
    .core (res_data_core[1]),
    .pad  (res_data[1])
  );

  truss_pad_out #(
    .HIGH_DRIVE (1'b1)
  ) u_pad_res_data_2 (
    .core (res_data_core[2]),
    .pad  (res_data[2])
  );

  truss_pad_out #(
    .HIGH_DRIVE (1'b1)
  ) u_pad_res_data_3 (
    .core (res_data_core[3]),
    .pad  (res_data[3])
  );

  truss_pad_out #(
    .HIGH_DRIVE (1'b1)
  ) u_pad_res_data_4 (
    .core (res_data_core[4]),
    .pad  (res_data[4])
  );

  truss_pad_out #(
    .HIGH_DRIVE (1'b1)
  ) u_pad_res_data_5 (
    .core (res_data_core[5]),
    .pad  (res_data[5])
  );

  truss_pad_out #(
    .HIGH_DRIVE (1'b1)
  ) u_pad_res_data_6 (
    .core (res_data_core[6]),
    .pad  (res_data[6])
  );

  truss_pad_out #(
    .HIGH_DRIVE (1'b1)
  ) u_pad_res_data_7 (
    .core (res_data_core[7]),
    .pad  (res_data[7])
  );

  // west supplies
  (* keep *) sg13g2_IOPadVdd u_supply_west_0 ();
  (* keep *) sg13g2_IOPadVss u_supply_west_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_supply_west_2 ();

  // east supplies
  (* keep *) sg13g2_IOPadVss u_supply_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_supply_east_1 ();
  (* keep *) sg13g2_IOPadIOVss u_supply_east_2 ();

  // north supplies
  (* keep *) sg13g2_IOPadVdd u_supply_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_supply_north_1 ();
  (* keep *) sg13g2_IOPadVss u_supply_north_2 ();
  (* keep *) sg13g2_IOPadVss u_supply_north_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_supply_north_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_supply_north_5 ();
  (* keep *) sg13g2_IOPadIOVss u_supply_north_6 ();
  (* keep *) sg13g2_IOPadIOVss u_supply_north_7 ();

  // south supplies
  (* keep *) sg13g2_IOPadVdd u_supply_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_supply_south_1 ();
  (* keep *) sg13g2_IOPadVdd u_supply_south_2 ();
  (* keep *) sg13g2_IOPadVss u_supply_south_3 ();
  (* keep *) sg13g2_IOPadVss u_supply_south_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_supply_south_5 ();
  (* keep *) sg13g2_IOPadIOVdd u_supply_south_6 ();
  (* keep *) sg13g2_IOPadIOVss u_supply_south_7 ();
  (* keep *) sg13g2_IOPadIOVss u_supply_south_8 ();
  (* keep *) sg13g2_IOPadIOVss u_supply_south_9 ();

  // clocks and resets
  clock_reset u_clock_reset (
    .clk                (clk_core),
    .rst_n              (rst_n_core),
    .ev_clk             (ev_clk_core),
    .spi_sck            (spi_sck_core),
    .spi_cs_n           (spi_cs_n_core),
    .test_mode          (test_mode_core),
    .soft_reset_request (soft_reset_request),
    .clk_ev             (clk_ev),
    .clk_spi            (clk_spi),
    .rst_clk_n          (rst_clk_n),
    .rst_dp_n           (rst_dp_n),
    .rst_ev_n           (rst_ev_n),
    .rst_ev_chip_n      (rst_ev_chip_n),
    .rst_spi_n          (rst_spi_n)
  );

  gate_control u_gate_control (
    .clk                (clk_core),
    .rst_n              (rst_clk_n),
    .test_mode          (test_mode_core),
    .lanes_active       (lanes_active),
    .tile_clock_request (tile_clock_request),
    .buffer_active      (buffer_active),
    .result_waiting     (result_waiting),
    .result_pending     (result_pending),
    .tile_clk           (tile_clk),
    .search_clk         (search_clk),
    .buffer_clk         (buffer_clk),
    .result_clk         (result_clk),
    .lanes_clock_on     (lanes_clock_on),
    .buffer_clock_on    (buffer_clock_on)
  );

  // event link
  event_receiver u_event_receiver (
    .clk_ev         (clk_ev),
    .rst_ev_n       (rst_ev_n),
    .rst_ev_chip_n  (rst_ev_chip_n),
    .clk            (clk_core),
    .rst_dp_n       (rst_dp_n),
    .test_enable    (test_mode_core),
    .ev_frame       (ev_frame_core),
    .ev_data        (ev_data_core),
    .ev_ready       (ev_ready_logic),
    .fifo_valid     (fifo_valid),
    .fifo_counts    (fifo_counts),
    .fifo_timestamp (fifo_timestamp),
    .fifo_take      (fifo_take),
    .drop_toggle    (drop_toggle)
  );

  // event slots
  event_buffer u_event_buffer (
    .clk             (clk_core),
    .buffer_clk      (buffer_clk),
    .rst_n           (rst_dp_n),
    .fifo_valid      (fifo_valid),
    .fifo_counts     (fifo_counts),
    .fifo_timestamp  (fifo_timestamp),
    .fifo_take       (fifo_take),
    .buffer_clock_on (buffer_clock_on),
    .slot_empty      (slot_empty),
    .load            (load),
    .load_slot       (load_slot),
    .buffer_active   (buffer_active),
    .read_issue      (rd_en),
    .read_slot       (rd_slot),
    .cnt_data        (cnt_data),
    .slot_timestamp  (slot_timestamp),
    .slot_energy     (slot_energy)
  );

  // search
  search_sequencer u_search_sequencer (
    .clk              (clk_core),
    .rst_n            (rst_dp_n),
    .lanes_clock_on   (lanes_clock_on),
    .load             (load),
    .load_slot        (load_slot),
    .result_room      (result_room),
    .rd_en            (rd_en),
    .rd_first         (rd_first),
    .rd_last          (rd_last),
    .rd_slot          (rd_slot),
    .compare_start    (compare_start),
    .start            (start),
    .start_level      (start_level),
    .start_slot       (start_slot),
    .start_from_final (start_from_final),
    .survivor_load    (survivor_load),
    .survivor_level   (survivor_level),
    .survivor_slot    (survivor_slot),
    .final_valid      (final_valid),
    .final_slot       (final_slot),
    .result_push      (result_push),
    .result_slot      (result_slot),
    .slot_empty       (slot_empty),
    .lanes_active     (lanes_active),
    .result_waiting   (result_waiting)
  );

  search_walker u_search_walker (
    .clk              (search_clk),
    .rst_n            (rst_dp_n),
    .start            (start),
    .start_level      (start_level),
    .start_slot       (start_slot),
    .start_from_final (start_from_final),
    .rd_en            (rd_en),
    .rd_first         (rd_first),
    .rd_last          (rd_last),
    .compare_start    (compare_start),
    .final_lower_wins (final_lower_wins),
    .survivor_first_x (survivor_first_x),
    .survivor_first_y (survivor_first_y),
    .final_first_x    (final_first_x),
    .final_first_y    (final_first_y),
    .winner_first_x   (winner_first_x),
    .winner_first_y   (winner_first_y),
    .rd_addr          (rd_addr)
  );

  compare_tree u_compare_tree (
    .clk              (search_clk),
    .rst_n            (rst_dp_n),
    .best_score       (best_score),
    .best_x           (best_x),
    .best_y           (best_y),
    .best_z           (best_z),
    .survivor_load    (survivor_load),
    .survivor_level   (survivor_level),
    .final_valid      (final_valid),
    .final_slot       (final_slot),
    .final_lower_wins (final_lower_wins),
    .survivor_first_x (survivor_first_x),
    .survivor_first_y (survivor_first_y),
    .final_first_x    (final_first_x),
    .final_first_y    (final_first_y),
    .winner_first_x   (winner_first_x),
    .winner_first_y   (winner_first_y),
    .winner_score     (winner_score),
    .winner_x         (winner_x),
    .winner_y         (winner_y),
    .winner_z         (winner_z)
  );

  // tiles
  score_tile u_tile0 (
    .clk        (tile_clk[0]),
    .rst_n      (rst_dp_n),
    .bank_id    (2'd0),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr[0]),
    .rd_first   (rd_first),
    .rd_last    (rd_last),
    .rd_slot    (rd_slot),
    .wr_en      (wr_en[0]),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .cnt_data   (cnt_data),
    .best_valid (best_valid[0]),
    .best_slot  (best_slot[0]),
    .best_score (best_score[0]),
    .best_x     (best_x[0]),
    .best_y     (best_y[0]),
    .best_z     (best_z[0]),
    .scan_in    (ev_data_core[0]),
    .scan_en    (scan_en_core),
    .test_mode  (test_mode_core),
    .scan_out   (scan_out[0])
  );
  score_tile u_tile1 (
    .clk        (tile_clk[1]),
    .rst_n      (rst_dp_n),
    .bank_id    (2'd1),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr[1]),
    .rd_first   (rd_first),
    .rd_last    (rd_last),
    .rd_slot    (rd_slot),
    .wr_en      (wr_en[1]),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .cnt_data   (cnt_data),
    .best_valid (best_valid[1]),
    .best_slot  (best_slot[1]),
    .best_score (best_score[1]),
    .best_x     (best_x[1]),
    .best_y     (best_y[1]),
    .best_z     (best_z[1]),
    .scan_in    (ev_data_core[1]),
    .scan_en    (scan_en_core),
    .test_mode  (test_mode_core),
    .scan_out   (scan_out[1])
  );
  score_tile u_tile2 (
    .clk        (tile_clk[2]),
    .rst_n      (rst_dp_n),
    .bank_id    (2'd2),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr[2]),
    .rd_first   (rd_first),
    .rd_last    (rd_last),
    .rd_slot    (rd_slot),
    .wr_en      (wr_en[2]),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .cnt_data   (cnt_data),
    .best_valid (best_valid[2]),
    .best_slot  (best_slot[2]),
    .best_score (best_score[2]),
    .best_x     (best_x[2]),
    .best_y     (best_y[2]),
    .best_z     (best_z[2]),
    .scan_in    (ev_data_core[2]),
    .scan_en    (scan_en_core),
    .test_mode  (test_mode_core),
    .scan_out   (scan_out[2])
  );
  score_tile u_tile3 (
    .clk        (tile_clk[3]),
    .rst_n      (rst_dp_n),
    .bank_id    (2'd3),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr[3]),
    .rd_first   (rd_first),
    .rd_last    (rd_last),
    .rd_slot    (rd_slot),
    .wr_en      (wr_en[3]),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .cnt_data   (cnt_data),
    .best_valid (best_valid[3]),
    .best_slot  (best_slot[3]),
    .best_score (best_score[3]),
    .best_x     (best_x[3]),
    .best_y     (best_y[3]),
    .best_z     (best_z[3]),
    .scan_in    (ev_data_core[3]),
    .scan_en    (scan_en_core),
    .test_mode  (test_mode_core),
    .scan_out   (scan_out[3])
  );

`ifndef SYNTHESIS
  // lane timing check
  // The comparator tree takes the lane bests at a fixed edge after the last
  // read, so every tile must report exactly then and for the draining slot.
  assert property (@(posedge clk_core) disable iff (!rst_n_core || rst_dp_n !== 1'b1)
                   best_valid == {BANKS{survivor_load}})
    else $error("lane bests %b off the comparator's edge", best_valid);

  assert property (@(posedge clk_core) disable iff (!rst_n_core || rst_dp_n !== 1'b1)
                   survivor_load |-> best_slot == {BANKS{survivor_slot}})
    else $error("lane bests of slot %b", best_slot);
`endif

  // result link
  assign result_data = {winner_x[result_slot], winner_y[result_slot], winner_z[result_slot], slot_energy[result_slot], winner_score[result_slot], slot_timestamp[result_slot]};

  result_path u_result_path (
    .clk            (clk_core),
    .clk_result     (result_clk),
    .rst_clk_n      (rst_clk_n),
    .rst_dp_n       (rst_dp_n),
    .test_mode      (test_mode_core),
    .result_push    (result_push),
    .result_data    (result_data),
    .result_room    (result_room),
    .result_pending (result_pending),
    .res_stall      (res_stall_core),
    .res_clk        (res_clk_logic),
    .res_valid      (res_valid_logic),
    .res_data       (res_data_serial)
  );

  // port outputs in reset
  // From a random start a derived reset net can be low without ever falling,
  // so a simulation keeps the flops behind these ports until a clock edge. The
  // synchronizer outputs, which rst_n clears directly, hold the ports low.
  assign ev_ready_core = ev_ready_logic & rst_ev_chip_n;
  assign res_clk_core = res_clk_logic & rst_clk_n;
  assign res_valid_core = res_valid_logic & rst_clk_n;
  assign stat_irq_core = stat_irq_logic & rst_clk_n;
  assign stat_busy_core = stat_busy_logic & rst_clk_n;

  // scan outputs on res_data[3:0]
  for (genvar k = 0; k < 8; k++) begin : g_res_data
    if (k < BANKS) begin : g_scan
      assign res_data_core[k] = test_mode_core ? scan_out[k] : (res_data_serial[k] & rst_clk_n);
    end else begin : g_data
      assign res_data_core[k] = res_data_serial[k] & rst_clk_n;
    end
  end

  // SPI, registers and table writes
  assign status_slots = ~slot_empty;
  // A result leaves its slot one edge before the result FIFO holds it, so the
  // push itself keeps busy high in between.
  assign status_busy = fifo_valid | (|status_slots) | result_push | result_pending;

  spi_registers u_spi_registers (
    .clk                   (clk_core),
    .rst_clk_n             (rst_clk_n),
    .clk_spi               (clk_spi),
    .rst_n                 (rst_n_core),
    .rst_spi_n             (rst_spi_n),
    .test_enable           (test_mode_core),
    .spi_mosi              (spi_mosi_core),
    .spi_miso              (spi_miso_core),
    .drop_toggle           (drop_toggle),
    .status_busy           (status_busy),
    .status_fifo_not_empty (fifo_valid),
    .status_slots          (status_slots),
    .status_result_pending (result_pending),
    .soft_reset_request    (soft_reset_request),
    .stat_irq              (stat_irq_logic),
    .stat_busy             (stat_busy_logic),
    .wr_en                 (wr_en),
    .wr_addr               (wr_addr),
    .wr_data               (wr_data),
    .tile_clock_request    (tile_clock_request)
  );

endmodule
