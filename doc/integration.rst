Truss-POS integration notes
===========================

Truss-POS is a maximum-likelihood event positioner in IHP SG13G2, in a 56-pad
QFN package with 14 pads on each side. It has 32 signal pads and 24 supply
pads on a square die with a seal ring and metal fill. The plan derives the die
size and the pad pitch, and the interface specification gives the function and
timing of every signal port. This page gives what a package and a board need.

Pads
----

The event input is on the west side, the results on the east, SPI and status
on the north, and clock, reset and test on the south. Pads on the west and east
sides are counted from south to north, and pads on the north and south sides
from west to east. The bond pad centres are given from the die's lower-left
corner, as the routed layout places them. The pad list of the hand-off views
holds the same table.

Signal inputs use ``sg13g2_IOPadIn``. The ten outputs of the result link on
the east side use ``sg13g2_IOPadOut30mA``, and the other four outputs
(``ev_ready``, ``spi_miso``, ``stat_irq`` and ``stat_busy``) use
``sg13g2_IOPadOut16mA``.

West side
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Order
     - Pad
     - Instance
     - Cell
     - Bond pad centre (um)
   * - 1
     - VDD
     - ``u_supply_west_0``
     - sg13g2_IOPadVdd
     - 105, 440
   * - 2
     - IOVDD
     - ``u_supply_west_2``
     - sg13g2_IOPadIOVdd
     - 105, 600
   * - 3
     - ``ev_data[0]``
     - ``u_pad_ev_data_0.u_cell``
     - sg13g2_IOPadIn
     - 105, 760
   * - 4
     - ``ev_data[1]``
     - ``u_pad_ev_data_1.u_cell``
     - sg13g2_IOPadIn
     - 105, 920
   * - 5
     - ``ev_data[2]``
     - ``u_pad_ev_data_2.u_cell``
     - sg13g2_IOPadIn
     - 105, 1080
   * - 6
     - ``ev_data[3]``
     - ``u_pad_ev_data_3.u_cell``
     - sg13g2_IOPadIn
     - 105, 1240
   * - 7
     - ``ev_clk``
     - ``u_pad_ev_clk.u_cell``
     - sg13g2_IOPadIn
     - 105, 1400
   * - 8
     - ``ev_frame``
     - ``u_pad_ev_frame.u_cell``
     - sg13g2_IOPadIn
     - 105, 1560
   * - 9
     - ``ev_data[4]``
     - ``u_pad_ev_data_4.u_cell``
     - sg13g2_IOPadIn
     - 105, 1720
   * - 10
     - ``ev_data[5]``
     - ``u_pad_ev_data_5.u_cell``
     - sg13g2_IOPadIn
     - 105, 1880
   * - 11
     - ``ev_data[6]``
     - ``u_pad_ev_data_6.u_cell``
     - sg13g2_IOPadIn
     - 105, 2040
   * - 12
     - ``ev_data[7]``
     - ``u_pad_ev_data_7.u_cell``
     - sg13g2_IOPadIn
     - 105, 2200
   * - 13
     - ``ev_ready``
     - ``u_pad_ev_ready.g_16ma.u_cell``
     - sg13g2_IOPadOut16mA
     - 105, 2360
   * - 14
     - VSS
     - ``u_supply_west_1``
     - sg13g2_IOPadVss
     - 105, 2520

North side
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Order
     - Pad
     - Instance
     - Cell
     - Bond pad centre (um)
   * - 1
     - VDD
     - ``u_supply_north_0``
     - sg13g2_IOPadVdd
     - 440, 2865
   * - 2
     - VSS
     - ``u_supply_north_2``
     - sg13g2_IOPadVss
     - 600, 2865
   * - 3
     - IOVDD
     - ``u_supply_north_4``
     - sg13g2_IOPadIOVdd
     - 760, 2865
   * - 4
     - IOVSS
     - ``u_supply_north_6``
     - sg13g2_IOPadIOVss
     - 920, 2865
   * - 5
     - ``spi_sck``
     - ``u_pad_spi_sck.u_cell``
     - sg13g2_IOPadIn
     - 1080, 2865
   * - 6
     - ``spi_cs_n``
     - ``u_pad_spi_cs_n.u_cell``
     - sg13g2_IOPadIn
     - 1240, 2865
   * - 7
     - ``spi_mosi``
     - ``u_pad_spi_mosi.u_cell``
     - sg13g2_IOPadIn
     - 1400, 2865
   * - 8
     - ``spi_miso``
     - ``u_pad_spi_miso.g_16ma.u_cell``
     - sg13g2_IOPadOut16mA
     - 1560, 2865
   * - 9
     - ``stat_irq``
     - ``u_pad_stat_irq.g_16ma.u_cell``
     - sg13g2_IOPadOut16mA
     - 1720, 2865
   * - 10
     - ``stat_busy``
     - ``u_pad_stat_busy.g_16ma.u_cell``
     - sg13g2_IOPadOut16mA
     - 1880, 2865
   * - 11
     - IOVSS
     - ``u_supply_north_7``
     - sg13g2_IOPadIOVss
     - 2040, 2865
   * - 12
     - IOVDD
     - ``u_supply_north_5``
     - sg13g2_IOPadIOVdd
     - 2200, 2865
   * - 13
     - VSS
     - ``u_supply_north_3``
     - sg13g2_IOPadVss
     - 2360, 2865
   * - 14
     - VDD
     - ``u_supply_north_1``
     - sg13g2_IOPadVdd
     - 2520, 2865

East side
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Order
     - Pad
     - Instance
     - Cell
     - Bond pad centre (um)
   * - 1
     - VSS
     - ``u_supply_east_0``
     - sg13g2_IOPadVss
     - 2865, 440
   * - 2
     - ``res_data[0]``
     - ``u_pad_res_data_0.g_30ma.u_cell``
     - sg13g2_IOPadOut30mA
     - 2865, 600
   * - 3
     - ``res_data[1]``
     - ``u_pad_res_data_1.g_30ma.u_cell``
     - sg13g2_IOPadOut30mA
     - 2865, 760
   * - 4
     - ``res_data[2]``
     - ``u_pad_res_data_2.g_30ma.u_cell``
     - sg13g2_IOPadOut30mA
     - 2865, 920
   * - 5
     - ``res_data[3]``
     - ``u_pad_res_data_3.g_30ma.u_cell``
     - sg13g2_IOPadOut30mA
     - 2865, 1080
   * - 6
     - IOVDD
     - ``u_supply_east_1``
     - sg13g2_IOPadIOVdd
     - 2865, 1240
   * - 7
     - ``res_clk``
     - ``u_pad_res_clk.g_30ma.u_cell``
     - sg13g2_IOPadOut30mA
     - 2865, 1400
   * - 8
     - ``res_valid``
     - ``u_pad_res_valid.g_30ma.u_cell``
     - sg13g2_IOPadOut30mA
     - 2865, 1560
   * - 9
     - IOVSS
     - ``u_supply_east_2``
     - sg13g2_IOPadIOVss
     - 2865, 1720
   * - 10
     - ``res_data[4]``
     - ``u_pad_res_data_4.g_30ma.u_cell``
     - sg13g2_IOPadOut30mA
     - 2865, 1880
   * - 11
     - ``res_data[5]``
     - ``u_pad_res_data_5.g_30ma.u_cell``
     - sg13g2_IOPadOut30mA
     - 2865, 2040
   * - 12
     - ``res_data[6]``
     - ``u_pad_res_data_6.g_30ma.u_cell``
     - sg13g2_IOPadOut30mA
     - 2865, 2200
   * - 13
     - ``res_data[7]``
     - ``u_pad_res_data_7.g_30ma.u_cell``
     - sg13g2_IOPadOut30mA
     - 2865, 2360
   * - 14
     - ``res_stall``
     - ``u_pad_res_stall.u_cell``
     - sg13g2_IOPadIn
     - 2865, 2520

South side
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Order
     - Pad
     - Instance
     - Cell
     - Bond pad centre (um)
   * - 1
     - VDD
     - ``u_supply_south_0``
     - sg13g2_IOPadVdd
     - 440, 105
   * - 2
     - IOVSS
     - ``u_supply_south_7``
     - sg13g2_IOPadIOVss
     - 600, 105
   * - 3
     - VSS
     - ``u_supply_south_3``
     - sg13g2_IOPadVss
     - 760, 105
   * - 4
     - IOVDD
     - ``u_supply_south_5``
     - sg13g2_IOPadIOVdd
     - 920, 105
   * - 5
     - IOVSS
     - ``u_supply_south_8``
     - sg13g2_IOPadIOVss
     - 1080, 105
   * - 6
     - ``scan_en``
     - ``u_pad_scan_en.u_cell``
     - sg13g2_IOPadIn
     - 1240, 105
   * - 7
     - ``clk``
     - ``u_pad_clk.u_cell``
     - sg13g2_IOPadIn
     - 1400, 105
   * - 8
     - ``rst_n``
     - ``u_pad_rst_n.u_cell``
     - sg13g2_IOPadIn
     - 1560, 105
   * - 9
     - ``test_mode``
     - ``u_pad_test_mode.u_cell``
     - sg13g2_IOPadIn
     - 1720, 105
   * - 10
     - VDD
     - ``u_supply_south_1``
     - sg13g2_IOPadVdd
     - 1880, 105
   * - 11
     - IOVSS
     - ``u_supply_south_9``
     - sg13g2_IOPadIOVss
     - 2040, 105
   * - 12
     - IOVDD
     - ``u_supply_south_6``
     - sg13g2_IOPadIOVdd
     - 2200, 105
   * - 13
     - VSS
     - ``u_supply_south_4``
     - sg13g2_IOPadVss
     - 2360, 105
   * - 14
     - VDD
     - ``u_supply_south_2``
     - sg13g2_IOPadVdd
     - 2520, 105

Output pads and the 10 pF load
------------------------------

Every output drives the 10 pF of the board that the interface specification
gives. The kit rates its output pads for far less. In its slow Liberty
(``sg13g2_io_slow_1p08V_3p0V_125C``) the ``pad`` pin of each output pad has
these limits and table ranges:

.. list-table::
   :header-rows: 1

   * - Cell
     - max_capacitance
     - Delay table loads
     - Delay table input slews
     - max_transition
   * - ``sg13g2_IOPadOut16mA``
     - 2.09528 pF
     - 1 to 15 pF
     - 0.02 to 2.5 ns
     - 1.2 ns (library default)
   * - ``sg13g2_IOPadOut30mA``
     - 2.62768 pF
     - 2 to 30 pF
     - 0.02 to 2.5 ns
     - 1.2 ns (library default)

10 pF lies inside both delay tables, so delay and transition are read from the
tables and not extrapolated. Sign-off lists the ``pad`` pin of every output pad
under ``[[timing.macro_pin]]`` in signoff/truss_pos.toml with this reason. It
then holds the load to the table's range (15 pF and 30 pF) instead of
``max_capacitance``, and no longer judges the pin's transition, which at 10 pF
is two to three times the 1.2 ns limit.

The table gives each output at the slow corner (1.08 V core, 3.0 V I/O,
125 C) in the ``func`` mode, with 10 pF at the pad pin, from the routed top and
sign-off's extracted parasitics. Delay and transition are those of the pad's
``c2p`` to ``pad`` arc as the tables give them at the routed input slew,
without the 5% derate. Transitions are 10% to 90%. The slack is that of the
worst path to the port against its budget in the interface specification,
with derating.

.. list-table::
   :header-rows: 1

   * - Port
     - Pad
     - Delay rise / fall (ns)
     - Transition rise / fall (ns)
     - Slack (ns)
   * - ``ev_ready``
     - 16 mA
     - 4.35 / 4.06
     - 3.75 / 3.55
     - 4.01
   * - ``spi_miso``
     - 16 mA
     - 4.55 / 4.09
     - 3.75 / 3.55
     - 14.72
   * - ``stat_irq``
     - 16 mA
     - 4.33 / 4.05
     - 3.75 / 3.55
     - 2.69
   * - ``stat_busy``
     - 16 mA
     - 4.37 / 4.06
     - 3.75 / 3.55
     - 2.63
   * - ``res_clk``
     - 30 mA
     - 4.55 / 3.93
     - 2.44 / 2.54
     - forwarded clock, no data path
   * - ``res_valid``
     - 30 mA
     - 4.53 / 3.94
     - 2.44 / 2.54
     - 4.32
   * - ``res_data[7:0]``
     - 30 mA
     - 4.25 to 4.44 / 3.92 to 3.95
     - 2.44 / 2.54 to 2.55
     - 4.50 to 4.83

The four 16 mA outputs meet their budgets with at least 2.6 ns to spare. Even
counted to the point where the edge has reached 90% of its swing, half a
transition after its midpoint, each keeps at least 0.76 ns. The hand-off's pad
timing report gives the same figures for the current layout.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Nominal
     - Timed range
     - Pads
     - Feeds
   * - ``VDD``, ``VSS``
     - 1.2 V
     - 1.08 to 1.32 V
     - 6 each
     - core logic and SRAMs
   * - ``IOVDD``, ``IOVSS``
     - 3.3 V
     - 3.0 to 3.6 V
     - 6 each
     - pad drivers and receivers

The plan gives the reasons for the supply pads of each side. The core ring
and mesh are fed from all 12 core supply pads, so every one of them must be
bonded. The signal pads work at the I/O supply's levels.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Direction
     - Source
     - Notes
   * - ``clk``
     - in
     - a board oscillator, 105 MHz
     - 25 MHz in scan shift, must run while the chip is used
   * - ``ev_clk``
     - in
     - the front-end digitizer, forwarded with ``ev_data`` and ``ev_frame``
     - 50 MHz, asynchronous to ``clk``, may stop between frames (see Event input in the interface specification)
   * - ``spi_sck``
     - in
     - the SPI host
     - 25 MHz at most, low between frames, asynchronous to both others
   * - ``res_clk``
     - out
     - ``clk`` divided by two on the chip
     - forwarded with ``res_data`` and ``res_valid`` to the result receiver,
       runs whenever ``rst_n`` is high

The receiver samples ``res_data`` and ``res_valid`` at the rising edge of
``res_clk`` and must keep to the output budget of the interface
specification. ``res_stall`` from the receiver is asynchronous.

Reset and start-up
------------------

The chip starts as follows:

#. The supplies come up with ``rst_n`` low, ``spi_cs_n`` high, and ``test_mode``
   and ``scan_en`` low. Every reset asserts asynchronously, so no clock edge is
   needed while ``rst_n`` is low.
#. ``clk`` and ``ev_clk`` run, and ``rst_n`` rises while ``spi_cs_n`` is still
   high. The chip leaves reset within the cycles that the interface
   specification states.
#. The host loads the response table over SPI, one table write frame per
   point. No reset clears the SRAMs, and they hold no table after power-up.
   At 25 MHz the 4,096 frames take about 25 ms at least.
#. The host sets ``IRQ_ENABLE`` if it uses ``stat_irq``.
#. The digitizer sends frames while ``ev_ready`` is high.

``spi_cs_n`` must be high whenever ``rst_n`` rises, because the SPI frame
logic leaves reset only when ``spi_cs_n`` falls. Raising ``spi_cs_n`` ends any
frame and discards a partial command. A soft reset through ``CTRL`` clears the
datapath and keeps the table, the registers and the SPI link, and ``res_clk``
keeps running through it. In every part but the frozen design, a frame that
was dropped just before the soft reset is still counted in ``DROPS``.

``test_mode`` and ``scan_en`` must be tied low on a board. In production test
the four scan chains shift in at ``ev_data[3:0]`` and out at
``res_data[3:0]`` with ``test_mode`` and ``scan_en`` high and ``clk`` at up to
25 MHz.

Hand-off views
--------------

``make handoff`` builds the views of the frozen design in build/handoff/frozen/,
those of the ECO in build/handoff/eco/, the 120 MHz grade's in
build/handoff/g120/ and its metal revision's in build/handoff/metal/. ``make
handoff-frozen``, ``handoff-eco``, ``handoff-g120`` and ``handoff-metal`` build
one set. Most views are copies of what the flows and
sign-off wrote. Only the chip's LEF, the tile's constraints per mode, the pad
list and the pad timing are written for the hand-off. None of them is
committed, and checksums.sha256 in each folder lists every view.

The reports and the parasitics come from the sign-off runs of ``make signoff``,
so from a clean checkout ``make signoff`` comes first. They are taken only from
runs that read the handed-off files. flow/handoff/excerpts.py
compares each file's checksum with the one that the run recorded, and the
hand-off stops when a layout changed after its sign-off. ``make
handoff-fails`` shows this check failing on a damaged report, and the pad
list's check failing on a pad ring with two pads swapped.

.. list-table::
   :header-rows: 1

   * - View
     - Files in build/handoff/frozen/ and eco/
     - Contents
     - Made by
   * - GDS
     - gds/truss_pos.gds, gds/score_tile.gds
     - the chip with seal ring and fill, and the routed tile
     - ``make`` (``truss_pos-gds``, ``score_tile-gds``), copied
   * - LEF
     - lef/truss_pos.lef
     - the chip's abstract from its final database, with the signal pins on
       the bond pads and the supply pins as the grid's straps
     - flow/handoff/chip_lef.tcl (``write_abstract_lef``)
   * - LEF
     - lef/score_tile.lef
     - the tile's abstract
     - ``make score_tile-gds`` (``score_tile-abstract``), copied
   * - Liberty
     - lib/score_tile_slow.lib, _typ, _fast
     - the tile's timing views, each written in a session of its own
     - ``make score_tile-gds``, copied
   * - Netlists
     - netlist/truss_pos.v, netlist/score_tile.v
     - the final netlists with the scan chains stitched
     - the flows' final stage, copied
   * - SPEF
     - spef/LEVEL_slow_1p08V_125C.spef, _typ_1p20V_25C, _fast_1p32V_m40C
     - sign-off's extraction of each corner; the kit's rules are nominal, and
       sign-off scales their capacitance by 1.12 at slow and 0.88 at fast
     - ``make signoff``, copied
   * - SDC
     - sdc/truss_pos.func.sdc, sdc/truss_pos.shift.sdc
     - the chip's constraints of each mode
     - constraints/, copied
   * - SDC
     - sdc/score_tile.func.sdc, sdc/score_tile.shift.sdc
     - the tile's constraints of each mode as the timer reads them
     - flow/handoff/mode_sdc.tcl
   * - pad list
     - pads/pad_list.csv
     - pad, side, order, cell, signal and bond pad centre of all 56 pads
     - flow/handoff/pad_list.py
   * - pad timing
     - pads/pad_timing.txt
     - the output pads' limits and the figures of the table above
     - flow/handoff/pad_timing.tcl and pad_report.py
   * - timing
     - reports/truss_pos_timing.txt, reports/score_tile_timing.txt
     - slack by mode and corner, the clock and electrical checks, and the
       worst setup and hold path of each mode
     - flow/handoff/excerpts.py
   * - power
     - reports/LEVEL_power.txt, reports/power_ratio.txt
     - the workload and idle runs, and the idle ratio of the standard cells
     - flow/handoff/excerpts.py, scripts/power_ratio.py
   * - IR
     - reports/truss_pos_ir.txt, reports/score_tile_ir.txt
     - static drop on each supply net and the grid check
     - flow/handoff/excerpts.py

A few things are worth knowing when the views are used. The netlists leave
out the physical-only cells, and the SPEF still names the antenna diodes among
them, so a timer reading both warns about each diode and drops its pin
capacitance. The pad list places every pad by its bond pad and must match the
slot lists of flow/truss_pos/pad_ring.tcl. The tile's SDC counts its port
budgets from the clock's edge, while sign-off counts them from the tile
registers' mean clock arrival. The hand-off holds no Liberty view of the chip,
because no design instantiates it and the board works from the port budgets of
the interface specification. The DC electromigration figures come from ``make
check-em`` and flat timing across both levels from ``make check-flat-timing``.

The ECO's views are taken from the ECO layouts and their sign-off runs. The
make variables below name them, and default to where the ECO's make rules put
them. ``make signoff`` makes its idle runs too (target ``signoff-idle-eco``), and
``make handoff`` after it builds both sets of views from a clean checkout
(seen in run clean-signoff-1: 28 views each).

.. list-table::
   :header-rows: 1

   * - Variable
     - Names
   * - ``ECO_TOP_GDS``, ``ECO_TOP_DEF``, ``ECO_TOP_ODB``, ``ECO_TOP_NETLIST``
     - the ECO chip's final GDS, DEF, database and netlist
   * - ``ECO_TILE_GDS``, ``ECO_TILE_DEF``, ``ECO_TILE_NETLIST``,
       ``ECO_TILE_VIEWS``
     - the ECO tile's, and the folder of its LEF and Liberty views
   * - ``ECO_TOP_SDC_func``, ``ECO_TOP_SDC_shift``, ``ECO_TILE_SDC``
     - the constraints of each level
   * - ``ECO_SIGNOFF_TOP``, ``ECO_SIGNOFF_TOP_IDLE``, ``ECO_SIGNOFF_TILE``,
       ``ECO_SIGNOFF_TILE_IDLE``
     - the sign-off runs of each level

120 MHz grade
-------------

The 120 MHz grade is a second part with the function of the ECO revision. It
uses the same package, die, pad ring and pad assignment, so the pad tables,
bond pad centres, supplies and start-up above hold for it unchanged. Its
``clk`` comes from a 120 MHz oscillator (25 MHz in scan shift), and ``res_clk``
runs at 60 MHz. ``ev_clk``, ``spi_sck`` and every port budget in ns are as
before. The result receiver must be budgeted on the grade's result link times,
which the interface specification gives in its section 120 MHz grade. The
output pad figures in the table above are those of the released layout, not
the grade's.

Inside the chip the four tiles are laid out anew at the same corners and
orientations. The tile's pins are those of the ECO tile, with the 16
``rd_correction`` pins in the window on the spine edge that the frozen tile
left free, between the read group (519.175 to 537.255 um from the tile's south
edge) and the result group (from 564.375 um). The grade's floorplan places
them, not the ECO script, so their exact places may differ from the ECO
tile's and are taken from the grade's tile LEF.

The grade has its own views, under the same file names as the ECO revision's,
built from its own folders build/score_tile_120/ and build/truss_pos_120_mend/
(the grade's routed top with the receiver mend on its spares) and from its own
sign-off runs.

From release 1.2 the grade's base carries spare cells at both levels (41
clusters at the top, 8 in each tile). They are placed, powered and tied, and
take no part in the function. Release 1.1's grade, without them, is built from
its release commit.

Metal revision
--------------

The metal revision is the grade after a change in Metal1 to Metal4 and Via1 to
Via3 alone, and the receiver mend after it in Metal1 to Metal5 and Via1 to
Via4. Its package, pads, pad assignment, die, base layers, tiles and every
layer from TopVia1 up are the grade's, so the pad tables, bond pads,
supplies, start-up and port budgets of the grade hold for it unchanged. Two
registers differ, as the interface specification gives them in its section
Metal revision. ``DROPS`` saturates at 0xFFFF instead of wrapping, and ``ID``
reads 0x7107 instead of 0x7105, which lets software tell the two apart.

``make handoff-metal`` writes its views, under the same file names as the
grade's, to build/handoff/metal/. The top's GDS, LEF, netlist, parasitics and
reports are the metal revision's own (build/truss_pos_120_metal/), and the
tile's views are the grade's (build/score_tile_120/), since the tiles did not
change. The constraints are the grade's.

Low-power revision
------------------

The low-power revision is the grade laid out again with register clock gates,
for less power in the sustained workload. Its package, pads, pad assignment,
die, tile places and constraints are the grade's, and its ports, registers and
``ID`` (0x7107) are the metal revision's, so the pad tables, supplies,
start-up, port budgets and software of the metal revision hold for it
unchanged. The tile's and the top's netlists, layouts and timing views are its
own, and its top carries the receiver mend on its spares
(build/truss_pos_120_lp_mend/).

``make handoff-lp`` writes its views, under the same file names as the
grade's, to build/handoff/lp/: the chip GDS and LEF, the tile's GDS, LEF and
Liberty at the three corners, both levels' netlists and parasitics, the
constraints of each mode, the pad list, and the timing, power and IR reports.
The tile's Liberty views were written one corner to a session, as the grade's
are.
