// Register file on clk, kept on the chip reset only.
// Register writes, reads and dropped frames arrive as toggles from the SPI
// and event clocks. After its synchronizer each toggle is compared with the
// value last seen, and the held address and data on the far side are used,
// which stay stable for many clk cycles after the toggle flips.
module register_file
  import truss_pkg::*;
(
  input  logic        clk,
  input  logic        rst_clk_n,
  input  logic [6:0]  register_address,
  input  logic [15:0] register_data,
  input  logic        write_toggle,
  input  logic        read_toggle,
  output logic [15:0] read_data,
  output logic        read_done_toggle,
  input  logic        drop_toggle,
  input  logic        status_busy,
  input  logic        status_fifo_not_empty,
  input  logic [1:0]  status_slots,
  input  logic        status_result_pending,
  output logic        soft_reset_request,
  output logic        stat_irq,
  output logic        stat_busy
);

  logic        write_synced;
  logic        write_seen;
  logic        read_synced;
  logic        read_seen;
  logic        drop_synced;
  logic        drop_seen;
  logic        write_event;
  logic        read_event;
  logic        drop_event;
  logic        irq_clear;
  logic [15:0] drops;
  logic        irq_drop;
  logic        irq_enable;
  logic [15:0] register_value;

  // toggle synchronizers
  truss_sync u_write_sync (
    .clk  (clk),
    .rst_n(rst_clk_n),
    .d    (write_toggle),
    .q    (write_synced)
  );

  truss_sync u_read_sync (
    .clk  (clk),
    .rst_n(rst_clk_n),
    .d    (read_toggle),
    .q    (read_synced)
  );

  truss_sync u_drop_sync (
    .clk  (clk),
    .rst_n(rst_clk_n),
    .d    (drop_toggle),
    .q    (drop_synced)
  );

  assign write_event = (write_synced != write_seen);
  assign read_event = (read_synced != read_seen);
  assign drop_event = (drop_synced != drop_seen);
  assign irq_clear = write_event && (register_address == REG_IRQ_STATUS) && register_data[0];

  // register writes and drop count
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      write_seen <= 1'b0;
      drop_seen <= 1'b0;
      soft_reset_request <= 1'b0;
      drops <= '0;
      irq_drop <= 1'b0;
      irq_enable <= 1'b0;
      stat_irq <= 1'b0;
      stat_busy <= 1'b0;
    end else begin
      write_seen <= write_synced;
      drop_seen <= drop_synced;
      soft_reset_request <= write_event && (register_address == REG_CTRL) && register_data[0];

      if (write_event && (register_address == REG_IRQ_ENABLE)) begin
        irq_enable <= register_data[0];
      end

      if (drop_event) begin
        drops <= drops + 16'd1;
      end

      // a drop in the same cycle as the clearing write keeps the bit set
      irq_drop <= (irq_drop && !irq_clear) || drop_event;

      stat_irq <= irq_drop && irq_enable;
      stat_busy <= status_busy;
    end
  end

  // register reads
  always_comb begin
    case (register_address)
      REG_ID:         register_value = DESIGN_ID;
      REG_STATUS:     register_value = {11'd0, status_result_pending, status_slots, status_fifo_not_empty, stat_busy};
      REG_DROPS:      register_value = drops;
      REG_IRQ_STATUS: register_value = {15'd0, irq_drop};
      REG_IRQ_ENABLE: register_value = {15'd0, irq_enable};
      default:        register_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      read_seen <= 1'b0;
      read_done_toggle <= 1'b0;
      read_data <= '0;
    end else if (read_event) begin
      read_seen <= read_synced;
      read_done_toggle <= read_synced;
      read_data <= register_value;
    end
  end

endmodule
