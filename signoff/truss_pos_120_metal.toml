# Sign-off of the 120 MHz grade's top after the metal-only change: the grade's routed top
# with the delta on its spare cells, rerouted on Metal2 to Metal4
include = ["signoff/truss_pos_120_metal.limits.toml", "signoff/power_eco_$power_run.toml"]
design = "designs/truss_pos_120_metal.json"

[files]
synth = "build/truss_pos_120_metal/synth/truss_pos.v"
def = "build/truss_pos_120_metal/orfs/results/ihp-sg13g2/truss_pos/base/6_final.def"
gds = "build/truss_pos_120_metal/final/truss_pos.gds"

# A metal-only change: the base layers, ports, pins, outline and clock tree of the grade's
# routed top stay, and so does every mask from TopVia1 up.
[frozen]
start = "build/truss_pos_120/orfs/results/ihp-sg13g2/truss_pos/base/6_final.def"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_spine_r05c0_flop", "spare_spine_r05c1_flop", "spare_west_r00c0_flop", "clkbuf_17_0_0__00178_", "clkbuf_18_0_0__00178_", "clkbuf_19_0_0__00178_", "clkbuf_20_0_0__00178_", "clkbuf_21_0_0__00178_", "clkbuf_22_0_0__00178_", "clkbuf_23_0_0__00178_", "clkbuf_24_0_0__00178_", "clkbuf_25_0_0__00178_", "clkbuf_26_0_0__00178_", "clkbuf_27_0_0__00178_", "clkbuf_28_0__f__00178_", "clkbuf_leaf_63__00178_"]
reason = "the revision's own change is made on spare cells in Metal1 to Metal4 and Via1 to Via3 alone, and the receiver mend after it on spare cells in Metal1 to Metal5 and Via1 to Via4 (some of the reset nets that it rewires run on Metal5), so the base's layers and the masks above Metal5 are those that were taped out; the spare flops spare_spine_r05c0_flop and spare_spine_r05c1_flop (the frame reset's second copy and the drop reset's hold flop) move their clock pins from clk leaves to ev_clk leaves, and spare_west_r00c0_flop (the frame reset's falling-edge copy) to a leaf of the inverted ev_clk, because one spare flop of the top sits on ev_clk; the thirteen clock buffers clkbuf_17_0_0__00178_ to clkbuf_leaf_63__00178_, which fed spare_west_r00c0_flop alone, stay in place and connected but drive no sink, so the clock tree no longer reaches them"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The base as it was signed off: the per-layer digests of its tile and chip GDS, committed
# then, against those of the base that make has just rebuilt
[[rebuilt]]
committed = "signoff/base/score_tile_120.layers"
built = "build/digests/score_tile_120.layers"

[[rebuilt]]
committed = "signoff/base/truss_pos_120.layers"
built = "build/digests/truss_pos_120.layers"

# A base with one cell moved by one site must fail that comparison.
[[fault]]
name = "base_cell_moved"
build = "make digests-120-moved && cp build/digests/moved/truss_pos_120.layers build/digests/truss_pos_120.layers"
fails = "rebuilt"
needs = ["build/truss_pos_120/final/truss_pos.gds"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"]

[[macro]]
name = "score_tile"
lef = "build/score_tile_120/views/score_tile.lef"
gds = "build/score_tile_120/orfs/results/ihp-sg13g2/score_tile/base/6_final.gds"
lib = { slow = "build/score_tile_120/views/score_tile_slow.lib", typical = "build/score_tile_120/views/score_tile_typ.lib", fast = "build/score_tile_120/views/score_tile_fast.lib" }
report = "build/signoff/score_tile_120/report.json"

# The pad ring's cells and bond pads, for the layout's export
[[macro]]
name = "sg13g2_IOPadIn"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/models/sg13g2_io_pads.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadOut16mA"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/models/sg13g2_io_pads.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadOut30mA"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/models/sg13g2_io_pads.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/models/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_IOPadVss"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/models/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_IOPadIOVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/models/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_IOPadIOVss"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/models/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler200"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler1000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler2000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler4000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler10000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "flow/truss_pos/views/bondpad_70x70.lib", typical = "flow/truss_pos/views/bondpad_70x70.lib", fast = "flow/truss_pos/views/bondpad_70x70.lib" }
model = ["tb/models/bondpad_70x70.v"]

# Each output pad drives the board's 10 pF, which lies inside its Liberty tables
# but above the pad's own max_capacitance.
[[timing.macro_pin]]
name = ["u_pad_ev_ready.*/pad", "u_pad_res_*/pad", "u_pad_spi_miso.*/pad", "u_pad_stat_*/pad"]
reason = "each output pad drives the board's 10 pF, inside its Liberty tables but above its own max_capacitance"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, one in front of each tile's scan input and one at each change of clock domain in a chain"

[[inserted]]
hold = { scan_en = 0, "u_tile0/scan_in" = 0, "u_tile1/scan_in" = 0, "u_tile2/scan_in" = 0, "u_tile3/scan_in" = 0 }
ports = []
stage = "layout"
reason = "scan flops, chains and lockup latches are added after placement"

# Clock-domain crossings and asynchronous inputs, each with its scheme
[[crossing]]
scheme = "synchroniser"
from = ["res_stall"]
to = ["u_result_path.u_serializer.u_stall_sync.first_stage"]
reason = "the receiver's stall is asynchronous and enters through a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_receiver.drop_toggle", "u_event_receiver.u_fifo.read_pointer_gray", "u_event_receiver.u_fifo.write_pointer_gray", "u_spi_registers.u_register_file.read_done_toggle", "u_spi_registers.u_spi_slave.read_toggle", "u_spi_registers.u_spi_slave.table_toggle", "u_spi_registers.u_spi_slave.write_toggle"]
reason = "Gray-coded FIFO pointers and handshake toggles, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi_registers.u_spi_slave.*"]
modes = ["func"]
reason = "the SPI side is reset by rst_n directly and by spi_cs_n, without a synchronizer, because spi_sck runs only inside a frame and spi_cs_n is high whenever rst_n changes, so no release meets a clock edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset asserts asynchronously and is released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.soft_reset_active"]
modes = ["func"]
reason = "the soft reset asserts the datapath and event write-side resets asynchronously and is released through their synchronizers; on ev_clk the frame logic's reset and drop_toggle's are rst_ev_n held high by flops on the event side's chip reset, so they leave reset at the edge at which rst_ev_n does, and drop_toggle's never asserts on a soft reset; once the frame logic's flops hold their copy of rst_ev_n high again after a release, from the falling ev_clk edge after the first rising edge after the one at which ev_ready rose, its reset asserts only after an ev_clk edge and drop_toggle takes no input that the soft reset changes between edges; a soft reset that takes effect before that edge may reset the frame logic at once and change drop_toggle's input between edges, so a drop whose ev_frame fell before it may not be counted, a window that the interface specification states as a limit (Event input, Release windows)"

[[crossing]]
scheme = "qualified"
from = ["u_spi_registers.u_register_file.read_data"]
to = ["u_spi_registers.u_spi_slave.read_shift"]
reason = "register read data is held on clk and loaded into the SPI shift register only after the synchronized response toggle shows it"

[[crossing]]
scheme = "qualified"
from = ["u_spi_registers.u_spi_slave.data_shift", "u_spi_registers.u_spi_slave.register_address"]
reason = "the SPI side holds the written address and data until the clk side has taken them on its synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_event_receiver.u_fifo.g_entry[*].storage"]
reason = "a FIFO entry is written before its Gray write pointer moves, and is read only after the synchronized pointer shows it"

[[mode]]
name = "func"
sdc = ["constraints/grade_120.sdc", "constraints/truss_pos.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/truss_pos.shift.sdc"]

# Port budgets that the specification gives beyond the locked ones: ev_ready and
# the 10 pF load of every output in func, and the tester's budgets in shift.
[[timing.port]]
name = ["ev_ready"]
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 10000.0

[[timing.port]]
name = ["spi_miso", "stat_irq", "stat_busy"]
modes = ["func"]
load_ff = 10000.0

[[timing.port]]
name = ["ev_frame", "ev_data*", "res_stall", "spi_mosi", "spi_cs_n", "rst_n", "scan_en"]
modes = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = ["ev_ready", "res_clk", "res_valid", "res_data*", "spi_miso", "stat_irq", "stat_busy"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000.0

# I/O pad views at the core voltage of each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The power run: "workload" for the sign-off, "idle" for the idle power ratio (-D power_run=idle)
[vars]
power_run = "workload"
