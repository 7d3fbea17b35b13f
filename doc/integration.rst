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
from west to east. A supply pad's instance index counts the supply pads of its
side in this order.

Signal inputs use ``sg13g2_IOPadIn``. The ten outputs of the east side use
``sg13g2_IOPadOut30mA`` because each drives 10 pF, and the other outputs use
``sg13g2_IOPadOut16mA``.

West side
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Order
     - Pad
     - Instance
     - Cell
   * - 1
     - VDD
     - ``u_supply_west_0``
     - sg13g2_IOPadVdd
   * - 2
     - ``ev_ready``
     - ``u_pad_ev_ready``
     - sg13g2_IOPadOut16mA
   * - 3
     - ``ev_data[0]``
     - ``u_pad_ev_data_0``
     - sg13g2_IOPadIn
   * - 4
     - ``ev_data[1]``
     - ``u_pad_ev_data_1``
     - sg13g2_IOPadIn
   * - 5
     - ``ev_data[2]``
     - ``u_pad_ev_data_2``
     - sg13g2_IOPadIn
   * - 6
     - ``ev_data[3]``
     - ``u_pad_ev_data_3``
     - sg13g2_IOPadIn
   * - 7
     - ``ev_clk``
     - ``u_pad_ev_clk``
     - sg13g2_IOPadIn
   * - 8
     - ``ev_frame``
     - ``u_pad_ev_frame``
     - sg13g2_IOPadIn
   * - 9
     - ``ev_data[4]``
     - ``u_pad_ev_data_4``
     - sg13g2_IOPadIn
   * - 10
     - ``ev_data[5]``
     - ``u_pad_ev_data_5``
     - sg13g2_IOPadIn
   * - 11
     - ``ev_data[6]``
     - ``u_pad_ev_data_6``
     - sg13g2_IOPadIn
   * - 12
     - ``ev_data[7]``
     - ``u_pad_ev_data_7``
     - sg13g2_IOPadIn
   * - 13
     - IOVDD
     - ``u_supply_west_1``
     - sg13g2_IOPadIOVdd
   * - 14
     - VSS
     - ``u_supply_west_2``
     - sg13g2_IOPadVss

North side
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Order
     - Pad
     - Instance
     - Cell
   * - 1
     - VDD
     - ``u_supply_north_0``
     - sg13g2_IOPadVdd
   * - 2
     - VSS
     - ``u_supply_north_1``
     - sg13g2_IOPadVss
   * - 3
     - IOVDD
     - ``u_supply_north_2``
     - sg13g2_IOPadIOVdd
   * - 4
     - IOVSS
     - ``u_supply_north_3``
     - sg13g2_IOPadIOVss
   * - 5
     - ``stat_irq``
     - ``u_pad_stat_irq``
     - sg13g2_IOPadOut16mA
   * - 6
     - ``spi_cs_n``
     - ``u_pad_spi_cs_n``
     - sg13g2_IOPadIn
   * - 7
     - ``spi_sck``
     - ``u_pad_spi_sck``
     - sg13g2_IOPadIn
   * - 8
     - ``spi_mosi``
     - ``u_pad_spi_mosi``
     - sg13g2_IOPadIn
   * - 9
     - ``spi_miso``
     - ``u_pad_spi_miso``
     - sg13g2_IOPadOut16mA
   * - 10
     - ``stat_busy``
     - ``u_pad_stat_busy``
     - sg13g2_IOPadOut16mA
   * - 11
     - IOVSS
     - ``u_supply_north_4``
     - sg13g2_IOPadIOVss
   * - 12
     - IOVDD
     - ``u_supply_north_5``
     - sg13g2_IOPadIOVdd
   * - 13
     - VSS
     - ``u_supply_north_6``
     - sg13g2_IOPadVss
   * - 14
     - VDD
     - ``u_supply_north_7``
     - sg13g2_IOPadVdd

East side
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Order
     - Pad
     - Instance
     - Cell
   * - 1
     - VSS
     - ``u_supply_east_0``
     - sg13g2_IOPadVss
   * - 2
     - ``res_stall``
     - ``u_pad_res_stall``
     - sg13g2_IOPadIn
   * - 3
     - ``res_data[0]``
     - ``u_pad_res_data_0``
     - sg13g2_IOPadOut30mA
   * - 4
     - ``res_data[1]``
     - ``u_pad_res_data_1``
     - sg13g2_IOPadOut30mA
   * - 5
     - ``res_data[2]``
     - ``u_pad_res_data_2``
     - sg13g2_IOPadOut30mA
   * - 6
     - ``res_data[3]``
     - ``u_pad_res_data_3``
     - sg13g2_IOPadOut30mA
   * - 7
     - IOVDD
     - ``u_supply_east_1``
     - sg13g2_IOPadIOVdd
   * - 8
     - ``res_clk``
     - ``u_pad_res_clk``
     - sg13g2_IOPadOut30mA
   * - 9
     - IOVSS
     - ``u_supply_east_2``
     - sg13g2_IOPadIOVss
   * - 10
     - ``res_valid``
     - ``u_pad_res_valid``
     - sg13g2_IOPadOut30mA
   * - 11
     - ``res_data[4]``
     - ``u_pad_res_data_4``
     - sg13g2_IOPadOut30mA
   * - 12
     - ``res_data[5]``
     - ``u_pad_res_data_5``
     - sg13g2_IOPadOut30mA
   * - 13
     - ``res_data[6]``
     - ``u_pad_res_data_6``
     - sg13g2_IOPadOut30mA
   * - 14
     - ``res_data[7]``
     - ``u_pad_res_data_7``
     - sg13g2_IOPadOut30mA

South side
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Order
     - Pad
     - Instance
     - Cell
   * - 1
     - VDD
     - ``u_supply_south_0``
     - sg13g2_IOPadVdd
   * - 2
     - VSS
     - ``u_supply_south_1``
     - sg13g2_IOPadVss
   * - 3
     - IOVSS
     - ``u_supply_south_2``
     - sg13g2_IOPadIOVss
   * - 4
     - IOVDD
     - ``u_supply_south_3``
     - sg13g2_IOPadIOVdd
   * - 5
     - ``test_mode``
     - ``u_pad_test_mode``
     - sg13g2_IOPadIn
   * - 6
     - ``scan_en``
     - ``u_pad_scan_en``
     - sg13g2_IOPadIn
   * - 7
     - VDD
     - ``u_supply_south_4``
     - sg13g2_IOPadVdd
   * - 8
     - ``clk``
     - ``u_pad_clk``
     - sg13g2_IOPadIn
   * - 9
     - IOVSS
     - ``u_supply_south_5``
     - sg13g2_IOPadIOVss
   * - 10
     - ``rst_n``
     - ``u_pad_rst_n``
     - sg13g2_IOPadIn
   * - 11
     - IOVDD
     - ``u_supply_south_6``
     - sg13g2_IOPadIOVdd
   * - 12
     - IOVSS
     - ``u_supply_south_7``
     - sg13g2_IOPadIOVss
   * - 13
     - VSS
     - ``u_supply_south_8``
     - sg13g2_IOPadVss
   * - 14
     - VDD
     - ``u_supply_south_9``
     - sg13g2_IOPadVdd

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
     - 50 MHz, free-running, asynchronous to ``clk``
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
keeps running through it.

``test_mode`` and ``scan_en`` must be tied low on a board. In production test
the four scan chains shift in at ``ev_data[3:0]`` and out at
``res_data[3:0]`` with ``test_mode`` and ``scan_en`` high and ``clk`` at up to
25 MHz.

Hand-off views
--------------

The Makefile is to build the views below for the frozen design and for the
ECO, from a clean checkout. None of them has been built yet, and none is
committed.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Contents
   * - GDS
     - chip, tile
     - the chip's GDS with seal ring and metal fill, and the tile's GDS
   * - netlists
     - chip, tile
     - final Verilog netlists with the scan chains stitched
   * - pad list
     - chip
     - the tables of this page
   * - LEF
     - chip, tile
     - abstracts with pins and blockages
   * - Liberty
     - chip, tile
     - timing views at the slow, typical and fast corners
   * - SPEF
     - chip, tile
     - extracted parasitics at each corner
   * - SDC
     - chip, tile
     - constraints of the ``func`` and ``shift`` modes
   * - timing reports
     - chip, tile
     - setup and hold in both modes at every corner, and flat across both
       levels
   * - power reports
     - chip
     - the sustained workload and the idle run, and their ratio
   * - IR reports
     - chip, tile
     - static drop on each supply net, with DC electromigration
