Truss-POS plan
==============

Truss-POS finds where a gamma photon struck the continuous crystal of a gamma
camera. One chip sits in each detector module after the front-end digitizer and
takes the place of the FPGA positioner of the previous camera. For every event
it receives the 16 row and column sums of the 8x8 photosensor array, searches a
table of mean light responses for the grid point with the highest Poisson
log-likelihood, and sends that point's position and depth with its score, the
event's energy and its timestamp.

The chip is built in IHP SG13G2 at 105 MHz. It has 56 pads, eight
RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs and about 32,000 standard cells. What
is seen at the ports and registers is specified in the interface
specification, which this plan does not repeat. Here we explain how the design
meets it, and derive the floorplan, the clocking and the budgets. A second
part, the 120 MHz grade of the ECO revision, is derived at the end of Timing
budgets.

Algorithm
---------

For an event with sums ``n_i`` and a table point with means ``mu_i``, the
log-likelihood is ``sum(n_i * ln mu_i) - sum(mu_i)`` up to a term that is equal
for all points of one event (L. S. Jorge, "Processamento de sinais em FPGA para
a determinação da posição de interação do fóton gama em detectores
cintiladores monolíticos de sistemas PET", doctoral thesis, IRD/CNEN, Rio de
Janeiro, 2017, section 3.5, equation 3.23). The table stores ``ln mu_i`` as
7-bit log-means and the sum of the means as a 16-bit sum term, both at the
fixed-point scale given in the interface specification, so the chip's score is
a sum of 16 small products minus one subtraction.

Scoring all 4,096 points of the table would take 2,048 cycles per event even in
four lanes, so the chip searches coarse to fine as in section 3.4.1 of the same
thesis. Level 1 scores 64 points on a pitch of four at mid depth. Level 2
scores 16 points at half that pitch around the level-1 winner. Level 3 scores
the 3x3 neighbourhood of the level-2 winner at all four depths. Each level's
addresses come from the previous level's winner, which is why the turnaround
between levels is the critical latency of the design.

Levels and units
----------------

The design has two levels. The hardened partition ``score_tile`` holds one
table bank and the scoring lane that reads it, and it is placed four times
(``u_tile0`` to ``u_tile3``). The chip top ``truss_pos`` holds the pad ring,
the four tiles and the common logic in a central spine.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Contents
     - Planned cells
   * - ``score_tile``
     - bank
     - two SRAM wrappers (word 0 below, word 1 above), read and write address
       mux, the 128-bit read register at the DOUT pins, the held table write
     -
   * - ``score_tile``
     - lane
     - C multipliers (10-bit count by 7-bit log-mean), adder tree, accumulator
       preloaded with minus the sum term, running best per event slot
     -
   * - ``score_tile``
     - one tile in total
     -
     - 6,000
   * - ``truss_pos``
     - event receiver
     - DDR capture on ``ev_clk``, byte assembly, frame checks, event FIFO write
       side
     -
   * - ``truss_pos``
     - event buffer
     - two event slots and the count broadcast to the tiles
     -
   * - ``truss_pos``
     - sequencer
     - slot scheduling, per-bank read addresses for the three levels, clock
       gate enables
     -
   * - ``truss_pos``
     - comparator tree
     - 4-to-2 compare of the lane bests, final compare with coordinate add and
       clamp
     -
   * - ``truss_pos``
     - result path
     - result FIFO, serializer on ``clk`` with a phase enable, ``res_clk``
       divider, stall handling
     -
   * - ``truss_pos``
     - SPI and registers
     - SPI slave on ``spi_sck``, register file, table writer
     -
   * - ``truss_pos``
     - clock, reset and test
     - root clock gates, reset synchronizers, test-mode clock muxes and reset
       bypass, scan pin muxing
     -
   * - ``truss_pos``
     - own cells in total
     -
     - 8,000

The number of channels that a lane takes per cycle, C, sizes the design. It is
planned at 8 and may be set from 4 to 8 after the first synthesis. A point then
takes 16/C cycles of its lane. The planned total of 4 x 6,000 + 8,000 = 32,000
cells is an estimate, and the measured counts are in runs/.

Tables and banking
------------------

Each of the 4,096 points holds two 64-bit words, word 0 with the row channels
and the low byte of the sum term, word 1 with the column channels and the high
byte. The four banks each hold 1,024 points in two SRAMs, word 0 in the tile's
lower SRAM and word 1 in its upper SRAM, at the same address. One bank access
therefore reads a whole point of 128 bits.

Point ``(x, y, z)`` lives in bank ``{x[1]^x[2], y[1]^y[2]} ^ z`` at SRAM
address ``{y, x}``. For every ``(x, y)`` each bank stores exactly one depth,
because the XOR with ``z`` maps the four depths onto the four banks.

The hash is chosen so that every level gives every bank the same number of
points, wherever its window lies:

* In level 1, ``x = 4c + 2``, so ``x[1]`` is 1 and ``x[2]`` alternates with
  ``c``. The same holds for ``y``, so the 8 x 8 coarse points fall 16 into each
  bank.
* In level 2, the offsets -3, -1, +1 and +3 give four consecutive values of
  ``x[4:1]``. Their two low bits take all four values, so ``x[1]^x[2]`` is 0
  twice and 1 twice, and the same holds for ``y``. Each bank gets 2 x 2 = 4
  points.
* In level 3, the four depths of each ``(x, y)`` go to four different banks
  at the same address. Each bank gets one depth of each of the 9 positions.

The window centre is clamped (to 3 to 28 in level 2 and 1 to 30 in level 3)
rather than cut at the crystal's edge, so a window always has its full number
of points and the evenness holds at the edges and corners too. For example, a
level-1 winner at (30, 30) gives the level-2 centre (28, 28). The banks of its
16 points at ``z = 2`` are:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 25
     - 27
     - 29
     - 31
   * - 25
     - 2
     - 0
     - 0
     - 2
   * - 27
     - 3
     - 1
     - 1
     - 3
   * - 29
     - 3
     - 1
     - 1
     - 3
   * - 31
     - 2
     - 0
     - 0
     - 2

Every bank appears exactly four times. A level-2 winner at (31, 0) gives the
level-3 centre (30, 1), and each bank then reads one depth of each point from
x = 29 to 31 and y = 0 to 2.

.. list-table::
   :header-rows: 1

   * - Level
     - Points
     - Per bank
     - Lane cycles at C = 8
   * - 1, coarse
     - 64
     - 16
     - 32
   * - 2, half pitch
     - 16
     - 4
     - 8
   * - 3, full pitch
     - 36
     - 9
     - 18

Because every bank has the same points per level, the four lanes run in
lockstep on the same event, level and half, and one count broadcast serves all
of them. The read data never leaves its tile. The SRAMs block Metal1 to Metal4
over their whole area, so keeping the 512 bits of read data inside the tiles
avoids routing them across the core.

Table writes are whole points. The SPI slave receives both words of a point,
the table writer holds them, and both SRAMs of the bank are written at the
same edge, so a search never sees a point whose words come from different
writes. Reads have priority and a write waits for an edge at which its bank is
not reading. A bank never reads on two consecutive edges at C = 8, so the write
waits at most one cycle.

An idle tile has its clock stopped. The table writer therefore raises its clock
request for the bank at least two cycles before it drives ``wr_en`` and keeps
it raised for at least three cycles after, which covers the gate's retiming
register and the write edge one or two cycles after ``wr_en``.

Search pipeline
---------------

A bank reads one point every 16/C cycles and the lane consumes it over the
same number of cycles. The counts reach the tiles on one broadcast bus of C
sums of 10 bits (80 bits at C = 8), registered at each tile input.

The turnaround of an event, from the edge at which the SRAMs sample a level's
last address to the edge at which they sample the next level's first address,
must be at most 10 cycles. The table counts edges after the SRAMs sample the
last address and follows the last part of the level's last point. At C = 8 the
first half runs one edge ahead through the same stages.

.. list-table::
   :header-rows: 1

   * - Edge
     - C = 8
     - C = 4
   * - 1
     - read register at the DOUT pins
     - read register at the DOUT pins
   * - 2
     - products, channels 0 to 7
     - products, channels 0 to 3
   * - 3
     - products, channels 8 to 15
     - products, channels 4 to 7
   * - 4
     - adder tree, first stage
     - products, channels 8 to 11
   * - 5
     - adder tree, second stage
     - products, channels 12 to 15
   * - 6
     - accumulate
     - carry-save tree and accumulate with one 24-bit adder
   * - 7
     - running best of the slot
     - running best of the slot
   * - 8
     - tile output register (``best_valid``)
     - tile output register (``best_valid``)
   * - 9
     - 4-to-2 compare in the spine
     - 4-to-2 compare in the spine
   * - 10
     - final compare, add and clamp, sampled by the SRAMs as the next level's
       first address
     - the same

At C = 4 the products take four edges, so the adder tree and the accumulate
merge into one stage to stay at 10 edges. The accumulator is preloaded with
minus the sum term on the first beat, so the subtraction costs no stage.

The last stage must be one cycle by requirement, so no register may be put
between the final compare and the SRAM address pins. To keep it short, the
clamped centres and all four banks' first addresses of the next level are
computed for both survivors already in the 4-to-2 stage and registered with
them, one stage earlier than the architecture first placed this work. The
final compare then only drives a 2-to-1 select between two registered address
sets, which leaves more of the cycle for the wire to the tiles. For the tie rule of the interface
specification, the lane's running best is replaced only by a higher score, and
every compare in the spine prefers the lower bank on equal scores.

Throughput
----------

Per event a lane reads 16 + 4 + 9 = 29 points, so at C = 8 the lanes are busy
58 cycles. A lone event waits for each turnaround. From its first read to its
final compare it takes 30 + 10 + 6 + 10 + 16 + 10 = 82 cycles.

Two event slots are in flight, and the turnaround of one slot is filled with a
level of the other. A slot may start a level only after the older slot has
started it, so results leave in arrival order. At full load the schedule
settles to the pattern below, which repeats every 116 cycles for two events.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Reads
     - Turnaround that they cover
   * - 0 to 31
     - slot A, level 1
     -
   * - 32 to 63
     - slot B, level 1
     - slot A, level 1 to 2
   * - 64 to 71
     - slot A, level 2
     - slot B, level 1 to 2
   * - 72 to 79
     - slot B, level 2
     - slot A, level 2 to 3
   * - 80 to 97
     - slot A, level 3
     - slot B, level 2 to 3
   * - 98 to 115
     - slot B, level 3
     - slot A, last read to final compare, then its next event

The tight gaps are those covered by a level-2 block of 8 cycles. Slot B's last
level-1 read is at cycle 62 and its first level-2 read at 72, exactly 10
cycles later, and slot A's level 2 to 3 gap is the same. With a turnaround of
10 the lanes never wait, so the event interval is 58 cycles. Every 2 cycles of
turnaround beyond 10 add one cycle per event (59 at 12), against the 64
required. At C = 4 the same schedule gives 116 cycles per event.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Logic
   * - ``clk``
     - pad ``clk``
     - 105 MHz in ``func``, 25 MHz in ``shift``
     - everything but the two domains below
   * - ``ev_clk``
     - pad ``ev_clk``
     - 50 MHz, both edges used
     - DDR capture, frame checks, event FIFO write side, drop toggle
   * - ``spi_sck``
     - pad ``spi_sck``
     - 25 MHz at most
     - SPI shift register and command decode
   * - ``res_clk``
     - generated, ``clk`` / 2 by a divider on the falling edge of ``clk``
     - 52.5 MHz
     - none inside, forwarded on the ``res_clk`` port with ``res_data``

``ev_clk`` and ``spi_sck`` are asynchronous to ``clk`` and to each other. Every
crossing has one of the schemes below.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - ``ev_clk``
     - ``clk``
     - event FIFO write pointer
     - Gray code, two-flop synchronizer
   * - ``ev_clk``
     - ``clk``
     - event FIFO words
     - qualified by the synchronized write pointer
   * - ``clk``
     - ``ev_clk``
     - event FIFO read pointer, for ``ev_ready``
     - Gray code, two-flop synchronizer
   * - ``ev_clk``
     - ``clk``
     - dropped-frame toggle
     - toggle synchronizer, both ends on ``rst_n`` alone
   * - ``spi_sck``
     - ``clk``
     - register write and table write requests
     - toggle synchronizer
   * - ``spi_sck``
     - ``clk``
     - address, register data, table point
     - held, qualified by the request toggle
   * - ``clk``
     - ``spi_sck``
     - acknowledge toggle, register read data
     - synchronizer, read data held and qualified
   * - ``res_stall``
     - ``clk``
     - asynchronous input
     - two-flop synchronizer
   * - ``rst_n``
     - ``clk``, ``ev_clk``
     - reset
     - reset synchronizers, asynchronous assert
   * - ``clk``
     - ``ev_clk``
     - soft reset of the event receiver and FIFO write side
     - asynchronous assert on the write side and ``ev_ready``, synchronized
       assert on the frame logic, both released by one ``ev_clk``
       synchronizer
   * - ``spi_cs_n``
     - SPI frame logic
     - frame reset
     - asynchronous, released while ``spi_sck`` is low
   * - ``test_mode``, ``scan_en``
     - all
     - mode pins
     - static

``res_data`` and ``res_valid`` are not a crossing. The serializer flops run on
``clk`` and change only in the phase that a phase flop marks, so the data
changes 1.5 ``clk`` periods before each rise of ``res_clk``. The constraints
time this as a multicycle path against the generated clock, and every
testbench run asserts the phase. The divider and the phase flop are on the
free-running ``clk`` and on ``rst_n`` alone, so no clock gate and no soft reset
can stop ``res_clk`` or shift its phase.

Resets
------

``rst_n`` asserts asynchronously everywhere and releases through a synchronizer
in the ``clk`` and ``ev_clk`` domains. The SPI frame logic cannot use a
synchronizer, because ``spi_sck`` does not run between frames and a
synchronizer would eat the first bits of the first frame. It is held in reset
while ``spi_cs_n`` is high or ``rst_n`` is low, and leaves reset when
``spi_cs_n`` falls. The SPI side of every handshake is on ``rst_n`` alone.

``CTRL.soft_reset`` clears the datapath and nothing that could replay the
write that caused it. It is self-clearing and stretched by a counter.

.. list-table::
   :header-rows: 1

   * - Logic
     - Reset by ``rst_n``
     - Reset by the soft reset
   * - event FIFO read side, event buffer, sequencer, lanes, comparator tree,
       result FIFO and serializer
     - yes
     - yes
   * - event FIFO write side, ``ev_ready`` and the receiver's byte registers
       (``ev_clk``)
     - yes
     - yes, asserted asynchronously and released by an ``ev_clk``
       synchronizer, so both pointers are zero together even with ``ev_clk``
       stopped
   * - event receiver's frame bits and frame state (``ev_clk``)
     - yes
     - yes, asserted at the falling ``ev_clk`` edge after the second or
       third rising edge after the soft reset and released with the write
       side, so a frame that ended before
       the soft reset is counted first (the frozen design of release 1.0.1
       asserts it with the write side)
   * - register file, ``DROPS`` and both ends of its toggle synchronizer,
       ``clk`` side of the SPI handshakes, table writer, clock gate control,
       reset logic, ``res_clk`` divider and phase flop
     - yes
     - no
   * - SPI frame logic
     - yes, and while ``spi_cs_n`` is high
     - no

Every part but the frozen design of release 1.0.1 carries the receiver mend,
which puts the frame logic on a reset of its own and releases every reset on
``ev_clk`` through the write side's synchronizer (``u_ev_reset_sync``) alone.
Its output ``rst_ev_n`` releases the write side and ``ev_ready``. The frame
logic's reset (``u_ev_frame_reset_sync``) is ``rst_ev_n`` ORed with a copy of
it through two rising-edge flops and one falling-edge flop, and the drop
toggle's reset (``u_ev_drop_reset_hold``) is ``rst_ev_n`` ORed with a flop
that holds it high once it has risen. Those flops sit on the event side's
chip reset (``u_ev_chip_reset_sync``), which the soft reset does not reach.
That reset also holds the ``ev_ready`` port low from a random start. It
resolves the end of ``rst_n`` apart from ``u_ev_reset_sync``, but at the
second or third edge, never after ``ev_ready``'s register rises, so it never
moves the window.
The write side, ``ev_ready``, the frame logic and, after ``rst_n``, the drop
toggle therefore leave reset at the same ``ev_clk`` edge, and when the
synchronizer's first stage misses an edge they all leave one edge later.
Sign-off's crossing check requires that first stage to feed its second stage
alone, which is why the other resets are taken from ``rst_ev_n`` and not from
the first stage.

A soft reset clears the write side and ``ev_ready`` at once, also with
``ev_clk`` stopped. The frame logic's copy takes the fall of ``rst_ev_n`` at
the next rising edge, possibly resolving late, so the frame logic is reset
just after the falling edge that follows the second or third rising edge after
the soft reset, and the drop toggle's input changes only at ``ev_clk`` edges.
That holds once the copy is high again, which after the end of a reset is from
the falling edge after the first rising edge after the one at which
``ev_ready`` rose. A soft reset that takes effect before that edge finds the
copy low, or its rise still on the way, so the frame logic may be reset as
soon as the soft reset takes effect: a drop whose ``ev_frame`` fell before it
may not be counted, and the drop toggle's input may change between ``ev_clk``
edges. The interface specification states this window as a limit (Event
input, Release windows).
The last copy runs on the falling edge because it must never fall at an edge
at which ``rst_ev_n`` rises, which would let the OR glitch. When ``ev_clk``
stops for the whole soft reset, the frame logic is not reset and keeps its
idle state. In the frozen design the write side and the frame logic share
``u_ev_reset_sync``, and the drop toggle has a synchronizer of its own on
``rst_n``.

A soft reset can never meet a table write inside a tile, although the tile's
reset port is the datapath reset. Both come over the one SPI link, a table
write reaches the SRAMs a few cycles after its frame ends, and the next frame
takes far longer than the stretched soft reset.

Modes and scan
--------------

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are low. In
``shift``, ``test_mode`` is high and ``clk`` runs at 25 MHz. In test mode the
``ev_clk`` and ``spi_sck`` domains take ``clk`` through clock muxes behind a
wrapper, every reset pin sees ``rst_n`` alone (the reset synchronizers, the soft
reset, the FIFO flush and the ``spi_cs_n`` reset are bypassed), every root
clock gate is held open by its test enable, and the ``res_clk`` divider is held
in reset and kept out of the chains. The serializer is on ``clk``, so it shifts
with the rest.

The shift-mode constraints fix ``test_mode`` at 1 and leave ``scan_en`` free.
Both shift and capture paths, including captures between the muxed domains, are
therefore timed at 25 MHz.

There are four scan chains. Chain ``k`` enters at ``ev_data[k]``, runs through
one quarter of the top's flops and then through ``u_tile<k>``, and leaves at
``res_data[k]``, where a mux selects the chain over the serializer while
``test_mode`` is high. Each tile has its own ``scan_in``, ``scan_out``,
``scan_en`` and ``test_mode`` ports, and its part of the chain is stitched
after placement like the top's. ``scan_en`` gets its own buffer tree.

The falling-edge capture flops of the event receiver sit at the head of their
chain or behind a lockup latch, because a falling-edge flop after a
rising-edge one would take the bit that its neighbour has just received. A
lockup latch also sits at each tile's scan input, since the top's and the
tile's clock trees are balanced only at the tile pin. No chain ends on the
first stage of a synchronizer. Chain lengths come from the stitched netlist
and are in runs/.

Floorplan
---------

Core and die are square. We define utilization as the standard-cell area of
every level's synthesized netlist plus the area of the eight SRAMs, over the
core area, and we size the core so that this is 54% at RTL freeze:

.. code-block:: text

   core area = (top cell area + 4 x tile cell area + 8 x SRAM area) / 0.54

One SRAM is 784.48 x 336.46 um, so the eight take 2.11 mm2. The estimate of
32,000 cells at about 15.6 um2 each gives 0.50 mm2. The core then needs
2.61 / 0.54 = 4.84 mm2, which is about 2,200 um on a side. The first synthesis
replaces the cell estimate.

The RTL is frozen. At freeze the synthesized netlists hold 0.1612 mm2 of the
top's own cells and 4 x 0.0778 mm2 of tile cells, 0.4722 mm2 in all, so the core
is (0.4722 + 2.1116) / 0.54 = 4.785 mm2. Rounded up to whole rows and sites it
is 2,188.80 x 2,188.62 um, and the die is 2,970 um square (die_area_um2 =
8,820,900). The spine is then 586.6 um wide and the channel 124.7 um high. The
freeze record in runs/ has the figures, and the floorplan generator takes the
cell area from it.

The die adds the pad ring on each side: a core margin of about 70 um, pads
180 um deep, and 140 um from the pads' outer edge to the die edge for the bond
pads and the seal ring. With the planned core that is 2,200 + 2 x (70 + 180 +
140) = 2,980 um, and with the core at freeze 2,970 um. Each side then has about
2,330 um between its 180 um corner cells for 14 pads of 80 um, about 166 um
apart.

.. code-block:: text

                        north pads
          +------------------------------------------+
          | +-----------+   SPI and    +-----------+ |
          | |  u_tile2  |   registers  |  u_tile3  | |
          | |           |              | mirrored  | |
          | +-----------+ event buffer +-----------+ |
     west | event         sequencer         result   | east
     pads | receiver      comparators   serializer   | pads
          | +-----------+              +-----------+ |
          | |  u_tile0  |              |  u_tile1  | |
          | |           |   clock,     | mirrored  | |
          | +-----------+ reset, test  +-----------+ |
          +------------------------------------------+
                        south pads

Each tile is about 800 x 1,030 um. The lower SRAM is mirrored so that its pins,
which all lie on one long edge, face up, and the upper SRAM is unmirrored so
that its pins face down. The lane band between the two pin edges is about
300 um high, with a halo of about 28 um at each pin edge for the pin escapes,
so the height is 2 x 336.46 + 300 + 2 x 28 = 1,029 um. The width is the SRAM's
784.48 um plus about 8 um on each side. The 128-bit read register lies
along the two pin edges, because the SRAM's clock-to-DOUT takes most of the
cycle at the slow corner (see the timing budgets).

The tiles fill the four corners of the core, with ``u_tile0`` south-west,
``u_tile1`` south-east, ``u_tile2`` north-west and ``u_tile3`` north-east. The
eastern tiles are mirrored so that every tile's signal pins face the spine. The
tile rows take 2 x 1,030 = 2,060 um of the core's height, which leaves a
channel of 140 um between them. The tile columns take 1,600 um of the width,
which leaves 600 um, of which the spine takes about 550 um and the rest is
kept free beside the tiles.

The spine runs the full height of the core between the tile columns. The clock
root, reset and test control sit at its south end under the clock pad, the SPI
slave and registers at its north end under the SPI pads, and the event buffer,
sequencer and comparator tree at its centre, at equal distance from the four
tiles' address pins. The channel carries the event receiver at its west end,
next to the event pads, and the result serializer at its east end, next to the
result pads.

Each side holds 14 pads. The pad sides follow the data flow, and every side
has at least three supply pads. The east side drives ten outputs into 10 pF
each, so it gets an I/O supply pair of its own. The integration notes give
each pad's place and cell.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
   * - west
     - ``ev_clk``, ``ev_frame``, ``ev_data[7:0]``, ``ev_ready``
     - VDD, VSS, IOVDD
   * - east
     - ``res_clk``, ``res_valid``, ``res_data[7:0]``, ``res_stall``
     - VSS, IOVDD, IOVSS
   * - north
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``stat_irq``,
       ``stat_busy``
     - 2 VDD, 2 VSS, 2 IOVDD, 2 IOVSS
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - 3 VDD, 2 VSS, 2 IOVDD, 3 IOVSS

Sign-off's ``utilisation_pct`` counts each tile as a macro at its full area,
which gives about (4 x 0.824 + 0.125) / 4.84 = 71% at the top, the second
term being the top's own 8,000 cells. It measures something else and is never
compared with the 54% above.

Timing budgets
--------------

Setup closes at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners, with 0.3 ns of setup uncertainty, 0.05 ns of hold uncertainty and 5%
OCV on cells and nets, in both modes. Of the 9.523 ns period, 9.22 ns is usable
for setup. Figures taken from the SRAM's Liberty model are estimates until the
routed design is timed, and the measured slack is in runs/.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - SRAM clock to read register
     - The slow model gives 7.2 to 7.6 ns of clock-to-DOUT over its slew and
       load range, and about 7.35 ns at typical slew and load. With 5%
       derate that is about 7.7 ns, which leaves about 1.2 ns after the
       flop's setup and wire (estimate). No logic sits between DOUT and
       the read register, the flops are within 50 um of the pins, and
       the SRAM clock stays within 0.5 ns of the tile's mean clock
       arrival, as sign-off's port-register rule asks.
   * - Final compare to SRAM address
     - About 6.6 ns at slow: clock-to-Q 0.5, compare 1.8, 2-to-1 select 0.5,
       spine to tile 1.5, tile mux and wire 0.8, derate 0.3 and address setup
       at most 0.3 ns (negative at typical slews, estimate). These come to
       5.7 ns, and the remaining 0.9 ns is held for buffering the fan-out to
       eight macros. About 2.6 ns of the usable period is left for clock skew
       and repair.
   * - SRAM hold
     - The slow model asks 0.2 to 1.4 ns of hold on A_ADDR, A_DIN and A_BM
       (about 1.0 ns at typical slews, estimate). The write data and write
       address come from flops at the tile edge, so they get delay cells
       before the address mux, where they do not slow the read address. The
       flow keeps 0.1 ns of hold margin at the SRAMs, and the delay cells are
       counted in the tile's cells.
   * - ``rd_addr`` and ``rd_en`` at the tile pin
     - Arrival by 70% of the period (6.67 ns). Every other tile input and
       every tile output is registered at the tile edge.
   * - Event input hold
     - About zero at slow before derate, because the clock passes a pad and
       a tree while the data passes only a pad. The capture flops sit at the
       west end of the channel with matched ``ev_clk`` and data routes, and
       delay cells go on the data if needed.
   * - Event input setup
     - The sender's 5 ns leaves 5 ns of each 10 ns half period at the pin.
   * - ``res_data``, ``res_valid``
     - ``res_clk`` rises 14.3 ns after each data change and the receiver needs
       9.5 ns, so 4.8 ns covers the skew between the data and clock output
       paths. The next change comes 4.8 ns after the rise.
   * - ``spi_mosi``, ``spi_cs_n``
     - The host's 18 ns leaves about 22 ns to the next rising edge of
       ``spi_sck``.
   * - ``spi_miso``
     - Launched on the rising edge of ``spi_sck``, which leaves about 22 ns for
       clock insertion, clock-to-Q and the pad. A launch on the falling
       edge would leave 2 ns, 5% of the period.
   * - ``ev_ready``
     - About 12 ns from ``ev_clk`` at its pin for clock insertion, clock-to-Q
       and the pad.
   * - ``stat_irq``, ``stat_busy``
     - 4.2 ns from ``clk`` at its pin for clock insertion, clock-to-Q and the
       pad. This is the tightest port budget, because the clock enters at the
       south side and these pads are on the north side, so both come from
       flops next to their pads.

120 MHz grade
~~~~~~~~~~~~~

The 120 MHz grade is a second part with the function of the ECO revision, the
frozen RTL with the depth correction folded in (see ECO: depth correction). Both
levels are laid out anew, as ``score_tile_120`` and ``truss_pos_120``, in the
same package, die (2,970 um square), pad ring and pad assignment, with the four
tiles at the same corners and orientations. The released configurations keep
their sources, scripts and databases. Only the core clock is faster.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 8.333 ns (120 MHz)
     - 40 ns (25 MHz)
   * - ``res_clk``
     - ``clk`` / 2, 16.666 ns (60 MHz)
     - not a clock, held low
   * - ``ev_clk``
     - 20 ns (50 MHz), as before
     - not a clock
   * - ``spi_sck``
     - 40 ns (25 MHz at most), as before
     - not a clock

Uncertainty, the 5% OCV and the corners are those above. The port budgets stay
in ns as the interface specification gives them (event input 5 and 2 ns against
``ev_clk``, result output 9.5 ns into 10 pF against ``res_clk``, SPI 45% of its
period), because they belong to the board and the receiver. At most 64 cycles
per event is at least 1.875 M events/s at 120 MHz, and the schedule's 58 cycles
give about 2.07 M events/s. Every port keeps its cycle behaviour, so the
testbenches, cases and model run unchanged at 8.333 ns, and no RTL change is
planned. The grade has its own sign-off configurations and its own runs of the
project's checks, which ``make signoff-120`` runs.

Where the margin is
^^^^^^^^^^^^^^^^^^^

Before laying anything out, we timed the released ECO layouts flat at 8.333 ns
(run timing-only-1). Every endpoint still meets timing. These are the tightest
groups at slow in ``func`` mode, with the others that this section uses.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup slack (ns)
   * - Tile, SRAM A_DOUT to read register (all 512 endpoints under +0.3 ns)
     - +0.022
   * - Spine, event FIFO read pointer to event buffer
     - +0.609
   * - Spine, compare tree to ``rd_correction`` select
     - +0.611
   * - Tile, lane internal
     - +0.862
   * - Final compare through ``rd_addr`` to SRAM A_ADDR (flat)
     - +1.304
   * - Lockup latch to tile ``scan_in`` (half cycle)
     - +1.325
   * - Tile ``best_score`` to spine
     - +1.406
   * - ``res_data``, ``res_valid`` against ``res_clk``
     - +2.274

In ``shift`` mode the worst path is still the ``res_clk`` port at 25 MHz
(+0.195 ns), as in the release.

These figures replace our estimates. The read path's +1.21 ns at 9.523 ns,
less the 1.19 ns by which the period shrinks, agrees with the run, but its
parts do not. The SRAM's clock to A_DOUT is 7.72 to 7.74 ns with derate, not
the 7.66 ns that we had taken, and the read registers already see the edge
about 0.07 ns after their SRAM once CRPR is counted. We had also put the
spine-to-tile half-cycle paths next, from +1.9 ns, but a half-cycle path loses
only half of the 1.19 ns. They keep +1.325 ns, and the tightest paths after
the read path are full-cycle ones in the spine (+0.609 and +0.611 ns) and in
the lane (+0.862 ns).

Read path
^^^^^^^^^

Each SRAM drives 64 read registers straight from A_DOUT, with no cell between.
The worst read path of each SRAM is the same in the four tiles.

.. list-table::
   :header-rows: 1

   * - At slow, ``func`` (ns)
     - Lower SRAM (word 0)
     - Upper SRAM (word 1)
   * - SRAM clock to A_DOUT, with the 5% derate
     - 7.721
     - 7.743
   * - Wire to the read register's D pin
     - 0.002
     - 0.003
   * - Setup of the scan read register (``sg13g2_sdfrbpq_1``)
     - 0.334
     - 0.340
   * - Setup uncertainty
     - 0.300
     - 0.300
   * - Sum
     - 8.357
     - 8.386
   * - Read register clocked after the SRAM, early against late, with CRPR
     - 0.053
     - 0.075
   * - Slack at 8.333 ns
     - +0.029
     - +0.022

As built, the read path needs 8.31 ns, which is about 120.3 MHz, so the
single-cycle table read ends near 120 MHz. A two-cycle read would give the SRAM
a second cycle, but it changes the tile's read timing (count halves at
``t + 1`` and ``t + 2``, result at ``t + 8``), which the tile's locked testbench
checks. It belongs to another part.

We therefore clock the read registers later than their SRAM by construction.
The tree builder takes no per-sink target, and its 0.15 ns skew bound would
level them. After the clock tree, the tree's inverter that drives each SRAM's
clock pin gets a twin on the same input net: the trunk (``sg13g2_inv_8``), at
the centre of the SRAM's 64 read registers. The trunk drives one leaf buffer
(``sg13g2_buf_4``) for every eight registers along the pin edge. The tree
buffers that fed the read registers are removed once they have no load. The
SRAM's clock pin stays where the tree put it, and the clock path that the SRAM
and its registers share ends at the net that feeds both inverters, so the
offset is the leaf buffer plus the trunk's delay over the SRAM's inverter, and
the two cells' sizes set it. The script stops if an A_DOUT bit drives anything
but the D pin of one register, or if a net of the change drives more than
eight pins.

The SRAM's clock slew is capped by the same construction: each SRAM's clock
pin stays the only load of its tree inverter, since the trunk loads the net
above it. On tile-120-2 the SRAMs' clock pins see 0.056 and 0.060 ns at slow
with sign-off's parasitics, at the low end of the SRAM's slew table. No own
check fails on a larger slew; sign-off's electrical check holds it only to the
Liberty's limit.

The first construction hung a trunk buffer on the SRAM's own net behind which a
second buffer drove the registers; routed, it clocked them 0.29 to 0.32 ns late,
above the planned range. One buffer stage on the SRAM's net gave about 0.17 ns,
and needed 16 registers per buffer, over the fanout limit. The twin trunk with
``buf_4`` leaves gave 0.23 to 0.26 ns with the flow's parasitics; the grade's
run record gives the figures at sign-off.

The offset is planned at 0.15 to 0.3 ns, well under sign-off's 0.5 ns
port-register rule. The project's check (``make check-read-offset``) fails
unless every read register is clocked at least 0.1 ns and at most 0.3 ns after
its SRAM at slow with OCV. It reads the registers early and the SRAM late and
adds CRPR back, as the timer does for the read path. The released read paths
above give 0.053 and 0.075 ns by that reading, and one companion
(``make check-read-offset-fails``) runs it on the 105 MHz tile, where it must
fail. The other (``make check-read-offset-late-fails``) runs it on a copy of
the grade's tile whose read registers' leaf buffers are delay gates, which
puts them 0.8 ns late, where it must fail too.

The later read registers are paid for by their own paths into the lane, which
keep +1.123 ns (``word0`` into ``negated_sum_term``) and +1.338 ns (``word1``
into ``product``), and by their hold, +2.489 ns at fast. An offset of 0.3 ns
leaves those paths above +0.8 ns. The SRAM's own pins are not affected: the
trunk loads the net above the SRAM's inverter, not the SRAM's clock net.

Tile clock against the spine
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No clock offset between the tiles and the spine is assumed. If the top's tree
moves the tiles' clock against the spine, these slacks of the timing-only run
bound the offset.

.. list-table::
   :header-rows: 1

   * - Tile clock
     - Hold at fast that pays
     - Setup at slow that pays
   * - later
     - ``rd_correction`` into the tile, +0.293 ns, and ``rd_addr`` into
       A_ADDR, +0.324 ns
     - ``best_score`` into the spine, +1.406 ns
   * - earlier
     - ``best_score`` into the spine, +0.356 ns
     - the spine through ``rd_addr`` into A_ADDR, +1.304 ns

Hold binds first, so the tiles' clock may move up to 0.29 ns later or 0.35 ns
earlier before hold delay is needed. A later tile clock raises the tile's
``rd_`` minimum input delay by the offset. Hold delay for the read address
goes on the data inputs of the final 2-to-1 select in the spine, never after
it, to keep it off the turnaround path. Note that the released tile already has
a hold delay cell on the read address, behind the mux that selects the read or
write address (``hold1763``, a ``dlygate4sd2_1`` of 0.363 ns at slow), on the
worst A_ADDR setup path.

Tile budgets
^^^^^^^^^^^^

The tile's port budgets are re-derived at 8.333 ns from the same run, in % of
the period against the mean clock arrival at the tile's registers (2.53 to
2.69 ns at slow, 1.10 to 1.14 ns at fast), as for the frozen tile.

.. list-table::
   :header-rows: 1

   * - Port
     - Arrives, slow
     - Met up to
     - Earliest, slow / fast
     - Frozen budget
     - Grade's budget
   * - ``rd_addr``
     - 71.7%
     - 81.1%
     - 0.582 / 0.231 ns
     - 70%, min 1.5 ns
     - 75%, min 2%
   * - ``rd_en``
     - 41.0%
     - 76.7%
     - 1.789 / 0.654 ns
     - 70%, min 1.5 ns
     - 75%, min 2%
   * - ``rd_first``, ``rd_last``, ``rd_slot``
     - 32.4%, 21.8%, 17.6%
     - 84.8%
     - 0.734 / 0.267 ns
     - 40%
     - 45%, min 0
   * - ``cnt_data``
     - 40.9%
     - 83.9%
     - 0.241 / 0.138 ns
     - 40%
     - 45%, min 0
   * - ``rd_correction``
     - 16.8%
     - 84.6%
     - 0.277 / 0.142 ns
     - 40%
     - 45%, min 0

``rd_addr`` now arrives at 71.7%, past the frozen 70%, so the read command gets
75%, which the tile's own paths meet up to 76.7% (``rd_en``). ``cnt_data``
arrives at 40.9%, so every registered input gets 45%, the other tile inputs
and the scan inputs included. The earliest ``rd_addr`` comes 0.23 ns after the
tile's mean clock at fast, far below the frozen 1.5 ns minimum. The minimum is
now 2% of the period (0.17 ns) in sign-off's budget and 0.15 ns in the tile's
constraints, a little earlier, so the tile's hold repair covers the budget.
One minimum serves both corners, so at slow the tile is repaired for an
arrival 0.43 ns earlier than the spine gives. The outputs keep 60% of the
period outside the tile, as in the frozen tile, and the spine takes
``best_score`` with +1.406 ns of setup at slow and +0.356 ns of hold at fast.

Result link
^^^^^^^^^^^

``res_data`` and ``res_valid`` change 1.5 ``clk`` periods (12.5 ns) before each
rise of ``res_clk`` and 0.5 periods (4.167 ns) after it. The receiver's budget
at the pins is 9.5 ns before the ``res_clk`` rise and 0 ns after it. Counted at the pins from the ``clk``
edge that launches them, the data and ``res_clk`` may therefore drift apart by
no more than the following, where the timer's OCV shows as the spread between
each path's early and late arrival and CRPR gives back the part that the two
paths share.

.. code-block:: text

   setup, slow:          late data - early res_clk  <=  12.5 - 9.5 - 0.3 + CRPR  =  2.70 ns + CRPR
   hold, fast and slow:  late res_clk - early data  <=  4.167 - 0.05 + CRPR     =  4.12 ns + CRPR

The released layout at 8.333 ns sits well inside both bounds.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - slow
     - fast
   * - ``res_clk`` rise at its pin, early / late
     - 8.502 / 9.505
     - 4.006 / 4.475
   * - Data at the pins, late / early
     - 9.077 / 6.977
     - 3.809 / 2.734
   * - CRPR, setup / hold
     - 0.149 / 0.093
     - 0.065 / 0.043
   * - Late data after early ``res_clk``, against 2.70 + CRPR
     - 0.575 of 2.849
     - -0.197 of 2.765
   * - Setup slack
     - +2.274
     - +2.962
   * - Early data before late ``res_clk``, against 4.12 + CRPR
     - 2.528 of 4.210
     - 1.741 of 4.160
   * - Hold slack
     - +1.681
     - +2.418

Hold is checked at both corners, and here it is tighter at slow. ``res_clk``
comes from the ``clk`` pad's falling edge through the divider and the 30 mA
pad, a path of 8.5 to 9.5 ns at slow, so its early and late arrivals differ by
1.0 ns there. The worst setup path starts at the ``clk`` reset synchronizer and
runs through the outputs' reset gating, not at the serializer.

The ``res_clk`` driver moves ``res_clk`` against the data and leaves the bounds
as they are. A larger driver makes ``res_clk`` earlier at its pin, which takes
from the setup margin and gives the same to hold. A smaller one does the
opposite. For example, a driver that brought ``res_clk`` 0.5 ns earlier would
leave about +1.77 ns of setup and +2.18 ns of hold at slow. The driver is
therefore sized from both margins, not from its slew alone. The grade's top
drives the pad with ``sg13g2_nor2_2`` (flow/truss_pos_120/post_cts.tcl): on an
earlier layout of the grade's top the released ``nor2_1`` left 2.40 ns of
setup and 1.53 ns of hold at slow and ``nor2_2`` about 2.0 ns of each, the
most that the smaller margin could have among the nor2 sizes. The figures of
the signed-off layout are in the table below.

The grade's layout figures
^^^^^^^^^^^^^^^^^^^^^^^^^^

The figures measured on the grade's own layout are kept here, from its base
with spares (runs tile-120-3 and top-120-2, runs/score_tile_120/layout-3.rst
and runs/truss_pos_120/layout-2.rst) with sign-off's parasitics, except the row
that names release 1.1's layout (top-120-1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound or plan
     - Grade's layout
   * - Read registers after their SRAM, at slow with OCV and CRPR
     - 0.1 to 0.3 ns (check), planned 0.15 to 0.3 ns
     - 0.253 to 0.289 ns
   * - Read path setup slack at slow
     - above 0
     - +0.287 ns (tile alone and flat)
   * - Read registers into the lane, setup slack at slow
     - above 0
     - +1.578 ns (flat, top-120-1)
   * - Tiles' clock against the spine
     - 0.29 ns later to 0.35 ns earlier
     - 0.08 ns earlier (mean of the tiles' rising-edge registers against the
       spine's flops, at slow)
   * - ``res_data``, ``res_valid`` setup slack, slow / fast
     - above 0
     - +2.433 / +2.972 ns
   * - ``res_data``, ``res_valid`` hold slack, slow / fast
     - above 0
     - +2.211 / +2.632 ns

Power
-----

Idle standard-cell power (clock running, tables loaded, no events) must be at
most 15% of the figure under the sustained workload. To get there, every tile
and every large branch of the spine is fed by a root clock gate at the spine's
south end. A gate near the root also stops the clock tree below it.

Enables follow work in flight, never single read cycles. A gate that followed
the reads would close while the lane still holds the level's last points, and
the rows read last would never reach the level's best. Each enable is computed
one cycle early and retimed by a register next to its gate, since an enable
from the spine's centre cannot reach a gate at the root within the same cycle.

.. list-table::
   :header-rows: 1

   * - Branch
     - Open while
   * - ``u_tile<k>``
     - from the cycle before a slot's first read until the last read plus 10
       edges, or while the table writer requests bank ``k``
   * - event buffer
     - an event is waiting in the FIFO for a free slot, or the tiles' rule
       holds
   * - sequencer datapath and comparator tree (one gate)
     - the tiles' rule without the table writer's requests
   * - result path
     - the result FIFO holds a result, a byte is being sent, or the stall is
       set

The walker and the comparator tree work only while the lanes read or drain,
so they share one gate on the tiles' enable. The event buffer's gate follows
the same enable, and also opens while an event waits in the FIFO for a free
slot. A slot that holds an event keeps no gate open by itself.

The wake-up logic stays on the free-running clock: the FIFO's not-empty flag
after its synchronizer, slot occupancy, the enable logic and the sequencer's
control state, about 150 flops. A new event therefore always opens the gates,
even when every gated branch is stopped. The register file, the ``clk`` side of
the SPI handshakes, the table writer, the reset logic and the ``res_clk``
divider are on the free-running clock too. SRAM enables are low when no access
is made.

Both figures come from the power check on the final netlist, one with the
sustained-workload run and one with the idle run.

Power grid and layers
---------------------

Static IR drop may be at most 3% per rail, and the drops of the two levels
add. We give 2.0% to the top and 1.0% to the inside of a tile.

.. list-table::
   :header-rows: 1

   * - Layer
     - Top
     - Tile
   * - Metal1
     - cell rails, signals
     - cell rails, signals
   * - Metal2 to Metal4
     - signals
     - signals, SRAM pins, blocked over the SRAMs
   * - Metal5
     - signals, grid
     - signals, straps across the SRAMs' Metal4 supply pins
   * - TopMetal1
     - signals, core ring and mesh
     - VDD and VSS pins over the whole tile
   * - TopMetal2
     - core ring and mesh, joins to the tiles, power only
     - not used

The top's ring and mesh are fed from the 12 core supply pads and join each
tile's TopMetal1 pins from TopMetal2. DC electromigration is checked against
the technology LEF's limits. Seal ring and metal fill are added to the top's
GDS.

ECO: depth correction
---------------------

Calibration asks for a 16-bit correction per depth layer, ``DEPTH_CORR0`` to
``DEPTH_CORR3`` in the interface specification, which each bank subtracts from
the sum term right after its read register. We take it as an ECO on the frozen
design. The frozen RTL, bench and flow scripts stay as they are, so make still
rebuilds the frozen databases. The RTL and bench change is a patch in ``eco/``
that make applies to a copy under ``build/eco/src``, the copy is synthesized at
both levels, and ECO scripts add the new logic to each level's frozen routed
database, tile first. Die, pads, tile placement and SRAM placement do not move.

The lane already preloads its accumulator with minus the sum term on the first
beat. In the ECO revision it preloads the correction minus the sum term. The sum
term is not needed before the accumulate stage (edge 6 of the turnaround table),
so the subtract sits beside the products and the turnaround stays at 10 edges.

The preload's width follows from the table format. The sum term ``S`` is stored
as a 16-bit unsigned number, 0 to 65,535, and the correction is 16-bit two's
complement, -32,768 to +32,767. The preload ``correction - S`` therefore runs
from -32,768 - 65,535 = -98,303 to +32,767 - 0 = +32,767. 17 bits signed reach
only -65,536, so the preload is 18 bits wide. The products add at most
16 x 1,023 x 127 = 2,078,736, so the score lies between -98,303 and 2,111,503
and keeps its 24 bits.

Selecting the correction
~~~~~~~~~~~~~~~~~~~~~~~~

The spine knows the depth of every point that it sends. Levels 1 and 2 read
depth 2 only, and in level 3 bank ``b`` reads depth ``b ^ {x[1]^x[2], y[1]^y[2]}``
of each point. So the spine selects the correction and sends it with the read on
a new 16-bit tile input, ``rd_correction``, and the tile needs no notion of
depth.

Each event uses one set of corrections. When a slot issues its first level-1
read it copies the four registers into a set of its own, two sets of 64 flops on
the sequencer's gated branch. A write that lands in mid-event then changes only
the events that start after it. A set that changed under a running search would
be wrong, not merely late, because two level-1 points read either side of the
write can swap places (E3 in the design review). The interface specification
bounds the first read of an event by what is seen at the ports, so the testbench
can tell which set each event uses.

For most reads the correction is known a cycle ahead, but not for the first read
of level 3. Its address follows the final compare of level 2 in the cycle in
which the SRAMs sample it, and bank ``b``'s first point ``(cx - 1, cy - 1)`` lies
at a depth that depends on which survivor wins. For example, a level-1 winner at
(10, 14) leaves bank 0's first level-3 point at depth 1 or 3. The spine
therefore prepares the correction of that read for both survivors in the 4-to-2
stage, as it does the addresses, and registers the selected one on the edge at
which the SRAMs sample the address. A copy of the final compare drives this
2-to-1 select, so the critical select net gains no load.

Timing at the tile boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rd_correction`` leaves a spine register and gets the budget of the other
registered tile inputs, arrival at the tile pin by 40% of the period (3.81 ns).
The tile captures it on the edge of its read register, one edge after the SRAMs
sample the read, so the correction and the data it corrects belong to the same
read. Passing the final compare through to the pin instead would arrive at about
4.3 ns and load the critical select (E1).

The tile's signal pins lie on its east edge along the lane band, and the
eastern tiles are mirrored, so every tile's pins face the spine. The floorplan
script left a window free there between the read group (519.175 to 537.255 um
from the tile's south edge) and the result group (564.375 to 614.1 um), which is
27.12 um long. At the pin pitch of two Metal3 tracks (2 x 0.42 = 0.84 um) the 16
``rd_correction`` pins take 16 x 0.84 = 13.44 um, so they fit with half of the
window to spare, next to the read group. At the top the 64 new nets run from the
spine to the four windows.

The ECO layout
~~~~~~~~~~~~~~

An ECO script on each level's frozen routed database does the following, the
tile first:

* adds the tile's new pins in the free window,
* copies the fan-in cones of the changed registers from the new netlist and
  removes the gates left without load,
* makes every new flop a scan flop and stitches the new flops into their
  level's chains in placement order, by breaking one scan-in net of each chain
  (E2),
* connects the new flops' clock pins to nearby leaf buffers of the built tree,
  adding a leaf buffer where none has room, never to the root (E6),
* places only the new cells, with every start cell locked at its size, repairs
  timing and hold with new buffers on new nets, and removes fillers only where
  new cells go (E5),
* routes incrementally, repairs antennas, fills again and writes the GDS and
  views.

The changed tile has 16 more pins, so at the top the four tile instances are
recreated with its master under the same names, origins and orientations and
reconnected by pin name (E4). Each level has its own sign-off configuration,
``score_tile_eco`` and ``truss_pos_eco``, which includes the same locked limits
as the frozen level and adds a ``[frozen]`` table that starts from the frozen
database. The scan shift simulation, the clock report and the idle power target
are run again on the changed design.

Spare cells and the metal revision
----------------------------------

A fix found after tape-out is cheapest in metal. The base layers (wells,
diffusion, poly, contacts, every placed cell and the front-end fill) stay as
taped out, and only a few metal and via masks change. The released parts have
no spare cells, so they cannot take a logic fix in metal. From release 1.2 the
120 MHz grade carries spare cells in the base of both levels, and a first fix,
the metal revision, is made on them (see Metal revision in the interface
specification). Release 1.1's grade, without spares, is built from its release
commit. The released 105 MHz design is not touched.

Spare clusters
~~~~~~~~~~~~~~

A cluster holds what a small fix needs without a new cell. Every cluster has
the same 20 cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Use
   * - ``inv1``, ``inv2``
     - ``sg13g2_inv_1``, ``sg13g2_inv_2``
     - inversions, a small buffer pair
   * - ``buf2``, ``buf4``
     - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - buffers, the ``buf_4`` for a long new net
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - gating and forcing a bit
   * - ``nand4``, ``nor4``
     - ``sg13g2_nand4_1``, ``sg13g2_nor4_1``
     - wide detects (all ones, an address)
   * - ``a21oi``, ``o21ai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - a gate and an override in one cell
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - a compare or an inverted bit
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - a select or a hold
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - hold repair on a changed net
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - a new state bit, with scan and asynchronous reset
   * - ``diode``
     - ``sg13g2_antennanp``
     - a diode for a new long wire, which cannot get one later
   * - ``tiehi``, ``tielo0`` to ``tielo3``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - the inputs held inactive

Every spare input is held by a tie cell of its own cluster: the gates' and the
flop's data, scan input and scan enable low, the flop's reset high (inactive).
The kit's fanout limit of 8 holds for tie cells too, so the 31 low inputs need
four ``tielo`` cells. Outputs stay open. A cluster takes 245 um2. The gates are
``dont_touch``, so no repair resizes or removes them. The flop is left free,
because the tree builder refuses a ``dont_touch`` sink.

The clusters sit on a grid over each level's standard-cell area, at a pitch of
about 200 um, so that every logic cell has a cluster within 150 um, a few tens
of ps of wire at slow. Each region gets the whole number of columns and rows
nearest to its size over 200 um, at least one, and a cluster at the centre of
each grid cell. The hook after global placement places them, legalizes them with
the rest and then fixes them.

.. list-table::
   :header-rows: 1

   * - Level
     - Region (um)
     - Grid
     - Farthest point from a centre
   * - top
     - spine between the tile columns, 562.6 x 2,188.6
     - 3 x 11
     - 137 um
   * - top
     - channel's west and east arms, 813.1 x 114.7 each
     - 4 x 1 each
     - 117 um
   * - tile
     - lane band between the SRAMs' pin-edge halos, 801.1 x 302.4
     - 4 x 2
     - 125 um

That gives 41 clusters and 820 cells at the top (about 5% of its 16,000 cells
without fill) and 8 clusters and 160 cells in each tile (about 2%). The
project's floorplan check measures the largest distance from a logic cell to a
cluster centre on each level's placed design and fails above 150 um.

Spare flops are clocked by their domain's tree like any other sink, with data,
scan input, scan enable and reset tied inactive, so the timer sees no unclocked
register, and a fix that needs a flop needs no new clock wire. In a tile the
only clock is the tile's ``clk``, which is gated at the top. At the top most are
on the free-running ``clk``, which runs whatever the gates do. The frame checks
on ``ev_clk`` and the command decode on ``spi_sck`` are where a field fix is
likeliest, and a flop on ``clk`` there would need a new synchronizer, so the
cluster nearest the event receiver's cells has its flop on ``ev_clk`` and the
cluster nearest the SPI slave's cells has its flop on ``spi_sck``. The spare
flops are in no scan chain. The scan check lists them as spares and fails on a
used spare flop outside a chain, so a fix that uses one must stitch it into its
chain in the same metal change.

The spares are part of the base. The grade's whole sign-off, scan, four-state,
power, IR, EM and equivalence runs are repeated on the base with spares, and its
figures replace release 1.1's.

The base as signed off
~~~~~~~~~~~~~~~~~~~~~~

No database or GDS is committed, so the metal revision is built on make's
rebuild of the base. To tie that rebuild to the base that passed sign-off, a
digest of every layer of the tile's GDS and of the chip GDS is committed once
the base is signed off (``signoff/base/score_tile_120.layers`` and
``signoff/base/truss_pos_120.layers``, written by ``make
record-base-digests-120`` at that point only). Each line gives a layer's GDS
number and datatype, its name in the kit's layer table, its number of shapes
and a 128-bit digest of those shapes as they lie in the top cell. The hierarchy
is flattened, so an instance that moves or flips changes every layer that it
carries, while file dates, cell names and the order of shapes do not count.

``make digests-120`` writes the same files from the base that make has just
built, and the metal configuration's rebuilt item requires them to equal the
committed ones. A tool or script change that moves one shape of either level
therefore stops the metal revision before a mask is drawn from it. ``make
mask-list-120`` compares the metal revision's chip GDS with the committed base
and lists the layers that differ, which names the masks that the change
touched (a layer's drawing and fill datatypes are one mask).

The metal revision
~~~~~~~~~~~~~~~~~~

The metal revision changes two registers of the grade's top, as the interface
specification gives them (Metal revision): ``DROPS`` saturates at 0xFFFF and
``ID`` reads 0x7107. The receiver mend (see Resets) follows that change on the
same top. As with the depth correction, the grade's RTL and scripts
stay as they are. ``eco/metal_rtl.patch`` is applied by make on top of the
grade's patched copy (``build/metal/src``). It adds ``drops != 16'hFFFF`` to
the count's enable and sets ``DESIGN_ID`` in the copy of the package, so the
released parts keep theirs. The copy is synthesized at 8.333 ns with the grade
top's constraints, tile views and settings as ``truss_pos_120_metal``, and that
netlist is the reference of the revision's equivalence check.

Resynthesis renames most gates of the register file, and a comparison of two
netlists flags the whole incrementer and read mux, far more than the spares
hold. So the change is written by hand as a delta on the grade's own
synthesized netlist (``eco/metal_delta.json``), nine gates. Its names are those
of the netlist that make synthesizes against the grade tile's routed views, and
the same names stand in the grade's routed top. Before any layout,
``make truss_pos_120_metal-delta-equiv`` proves the grade's netlist with the
delta equal to the metal RTL.

The drop event enters the counter as ``_06932_``, the xnor2 ``_13914_`` of the
synchronized drop toggle and ``drop_seen``, low for one cycle per dropped
frame. It drives the xnor2 ``_13915_`` that toggles ``drops[0]``, the nor2b
``_13916_`` that starts the carry chain, and the nand2 ``_14121_`` in front of
``irq_drop``. The event enters the carry chain at its first stage, so the
netlist has no carry out of the count alone, and a detect taken from the chain
would loop back through the gated event. We therefore detect all ones on the
16 flops directly and gate the event for the counter's two loads only, while
``irq_drop`` keeps the ungated event. For ``ID``, bit 1 of the value to be read
is the nand3 ``_13827_`` of three terms, and ``_13814_`` is the decode of
address 0x00 that already sets bits 0 and 2. A nand4 of the three terms and
the inverted decode forces the bit ahead of the read register's hold mux
(``_13828_``). Forcing it at the register's D pin would have bypassed the hold
delay gate that the grade's layout put there.

.. list-table::
   :header-rows: 1

   * - Gate
     - Kind
     - Inputs
     - Output
   * - ``metal_drops_ones0`` to ``metal_drops_ones3``
     - nand4
     - Q of ``drops[4k]`` to ``drops[4k+3]``
     - low when those four bits are ones
   * - ``metal_drops_full``
     - nor4
     - the four nand4 outputs
     - high at 0xFFFF
   * - ``metal_drop_event``
     - nor2
     - ``_13914_/Y``, ``metal_drops_full``
     - a dropped frame below 0xFFFF
   * - ``metal_drop_event_n``
     - inv1
     - ``metal_drop_event``
     - the gated event, to ``_13915_/B`` and ``_13916_/A``
   * - ``metal_id_select_n``
     - inv1
     - ``_13814_/Y``
     - low at the ID address
   * - ``metal_read_value1``
     - nand4
     - ``_13824_/Y``, ``_13825_/Y``, ``_13826_/Y``, ``metal_id_select_n``
     - bit 1 of the value, to ``_13828_/A1``

Each moved pin names the driver that it leaves, and both the netlist tool and
the layout script stop if the pin is not on that driver's net.

The metal layout
~~~~~~~~~~~~~~~~

A scripted stage on the grade's routed top (``flow/truss_pos_120_metal``)
applies the delta:

* each gate takes the free spare of its kind nearest to the pins that it joins,
  among the clusters within 450 um (Manhattan) of the register file's centre,
  and the script stops if none is left,
* the spare's inputs leave their tie nets for the delta's nets, and the moved
  pins join the new nets; no cell is added, removed, moved or resized, fillers
  and ties included,
* nets that lose a pin (the old nets of the moved pins and the used spares' tie
  nets) and the new nets are routed anew on Metal2 to Metal4 alone, and the
  script stops if such a net had wire above Metal4,
* nets that only gain a pin keep their wire, and the router adds the branch
  below Metal5; a net with wire above Metal4 must keep every shape there,
* every other net's wire is compared shape by shape before and after routing,
  and the stage stops on any change, on a changed cell or on an antenna
  violation (antennas are cured with metal alone),
* the grade's own last steps, seal ring and fill scripts then write the
  database, netlist, parasitics and chip GDS. Each fill step is a function of
  the drawn layers around it, so the fill changes only where wires changed.

The revision's own change can touch Metal1 to Metal4 and Via1 to Via3, seven
masks. Timing is repaired with spares alone. The routing stage
extracts the layout and times every path through the new nets at both
corners. A load pin of a new net whose hold slack is under the grade flow's
margin of 0.1 ns gets the nearest free spare delay gate, within reach of the
register file, in front of it, and the routing is taken back and made again in
one pass with the repairs, so that no held wire moves for a second pass; where
a pass still moves one, the delay gate nearest to it gives way to the next. A
setup miss, or a hold miss with no spare delay gate in reach, stops the stage,
since a fix that needs a new or resized cell is not a metal fix. A spare buffer
for a long new net is written into the delta by hand. This change needed no
repair (run metal-1): through the change it keeps +4.546 ns of setup and
+0.237 ns of hold.

The receiver mend is a second delta on spare cells, applied after that
change. It rewires nets on Metal1 to Metal5 and Via1 to Via4, since some of
the reset nets that it rewires run on Metal5, and nothing from TopVia1 up
changes. The same delta is applied on the grade's and the low-power
revision's routed tops, and the 105 MHz ECO takes the mend through its script
on the frozen routed databases.

The metal configuration ``truss_pos_120_metal`` includes the grade top's locked
limits. Its ``[frozen]`` table starts from the grade's routed top and keeps the
base layers, ports, pins, outline and clock tree, with TopVia1, TopMetal1,
TopVia2 and TopMetal2 held, and its goals allow no cell added, removed, moved
or resized. Its except list names the spare flop ``spare_spine_r05c0_flop``,
whose clock pin the receiver mend moves from a ``clk`` leaf to an ``ev_clk``
leaf. Its rebuilt item compares the rebuilt base's digests with the committed
ones, and its fault ``base_cell_moved`` shows that item failing on a base
with one cell moved. The tiles are the grade's, so the
revision has no tile configuration.

Low-power revision
------------------

The low-power revision is the 120 MHz grade with the same function, clocks,
die, pad ring, pad assignment, tile places and spare clusters, and less
standard-cell power in the sustained workload. Its levels are
``score_tile_120_lp`` (placed four times as ``u_tile0`` to ``u_tile3``) and
``truss_pos_120_lp``. It starts from the metal revision's copy of the RTL, so
``DROPS`` saturates and ``ID`` reads 0x7107, and the metal revision's bench
checks it unchanged. The grade's and the released configurations keep their
sources, scripts and results.

Goals
~~~~~

Both goals come from the grade's workload runs of release 1.2 and take 15% off
the standard-cell share, since SRAM power is set by the search (every point of
a level is read once) and pad power by the result link's 10 pF.

.. list-table::
   :header-rows: 1

   * - Level
     - Grade, release-1.2 run
     - Goal (``power_mw``)
   * - ``score_tile_120_lp``
     - 13.547 mW: SRAMs 4.999, cells 8.549
     - 4.999 + 0.85 x 8.549 = 12.265, held at 12.26 mW
   * - ``truss_pos_120_lp``
     - 82.78 mW: four tiles 54.19, pads 15.71, top cells 12.89 (cells of both
       levels 47.08)
     - 82.78 - 0.15 x 47.08 = 75.72 mW

The figures are the power check's workload run at 8.333 ns with extracted
parasitics, the same locked bench and the same SRAM and pad models, so they
compare like with like. Activity comes from a run without cell delays, so
nothing that only cuts glitches is credited. The idle ratio stays at most 15%
of the new workload figure.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` (``scripts/power_breakdown.py``) tallies a sign-off
power run by class and by register group. A group's load rate is the rate of
changes of its flops' outputs per clock edge that reaches them, which is a
lower bound of the rate of loads. The grade's runs (release 1.2) give:

.. list-table::
   :header-rows: 1

   * - Class
     - Tile (mW)
     - Top's own cells (mW)
   * - flops
     - 5.106
     - 6.595
   * - clock buffers and gates
     - 1.542
     - 3.937
   * - delay cells
     - 0.025
     - 0.034
   * - spares
     - 0.040
     - 0.204
   * - other logic
     - 1.835
     - 2.116
   * - standard cells
     - 8.549
     - 12.886

A flop costs about 6 uW at 120 MHz whatever its data does, so the clock pins
set the figure. The groups that load rarely or hold their value are these:

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Flops
     - mW
     - Mean load rate
   * - tile
     - ``u_bank.write_data``, ``write_address``
     - 138
     - 0.722
     - 0 (table writes only)
   * - tile
     - ``u_bank.point`` (read register)
     - 128
     - 0.704
     - 0.19 (a read every other cycle)
   * - tile
     - ``u_lane.tag``
     - 98
     - 0.532
     - 0.17
   * - tile
     - running and event bests (``slot_best_*``, ``best_*``)
     - 105
     - 0.445
     - 0.02
   * - tile
     - ``negated_sum_term``, ``read_correction``
     - 70
     - 0.384
     - 0.19 and 0
   * - top
     - ``u_event_buffer.slot_counts``
     - 320
     - 1.345
     - 0.003 (once per event)
   * - top
     - ``u_search_correction.slot_correction``, ``rd_correction``
     - 192
     - 0.958
     - 0
   * - top
     - ``u_compare_tree`` scores and coordinates
     - 224
     - 0.953
     - 0.01
   * - top
     - ``u_register_file.depth_correction``
     - 64
     - 0.330
     - 0
   * - top
     - ``u_result_path.u_fifo.entry``
     - 128
     - 0.168
     - 0.01

The tile's product, count, adder-tree and accumulator registers (298 flops,
2.3 mW) load every cycle while the lanes search, which is 96.5% of the
workload, and the top's ``cnt_data`` broadcast (80 flops) likewise. Their clock
pins cannot be spared.

Measures
~~~~~~~~

In the order of their saving:

* Register clock gates inferred by synthesis (``NAME_CLOCK_GATING``), with
  sg13g2_slgcp_1, at least four bits to an enable and at most eight flops to a
  gate (synthesis keeps to the cell's fanout limit). The tile gets 55 gates for
  404 bits, the top 153 for 1,166. Every gate sits beside its flops and has
  its hint, so both levels' equivalence checks read the gates as enables. The
  layout moves every inferred gate's test enable from synthesis's tie cell to
  ``scan_en``, so every flop shifts. Expected: the tile's write path and bests
  (about 1.1 mW less their gates), the top's groups above (about 3 mW).
* RTL enables where a register reloads a value that nothing reads
  (``eco/lp_rtl.patch`` on the metal copy). A read tag's fields load only with
  a valid read, and the depth correction and the three preload stages only
  behind their read's tag. Each port keeps its cycle behaviour, which the
  locked bench and both levels' equivalence checks confirm. Expected about
  0.3 mW, measured 0.31 mW before the gates' own cost.
* The read register behind gates that the RTL places (P2). A row of 32 gates
  of four bits each, on the registered read enable, is the offset element: each
  SRAM's clock driver gets a branch twin above it and four trunks of four gates
  each along the pin edge. Eight bits to a gate would have halved the gates,
  but sg13g2_slgcp_1 then drove its flops with 171 ps of slew at typ against
  the limit of 150 (run tile-lp-1). The gates save 0.24 mW of the register's
  clock pins and cost most of it back; without them (run tile-lp-4) the tile
  drew 0.06 mW more.
* Clock leaves sized for power. The tree builder drives most leaves with buf_8
  or inv_8, whose internal power was half of the tile's tree, so a leaf whose
  loads lie within 150 um (tile) or 100 um (top) takes the size 4 cell. The
  slew limit and the port budgets still hold after the repair that follows.
* Sizing recovery after global routing was tried on paths with more than
  0.15 ns of slack. The router took its own changes back (no cell resized) and
  added 13 hold buffers, and the flow's own recovery step stops on STA-0103
  with two corners loaded, so the revision has none.

SRAM hold delay cells and spare flops stay as in the grade's base.

Hazards and checks
~~~~~~~~~~~~~~~~~~

An inferred gate's enable is timed at the gate's clock pin, which leads its
flops by the gate and its buffers. ``make check-clock-gates`` lists every gate
with its flops, their groups and its enable's setup slack at slow with OCV and
uncertainty, and fails on an inferred gate below the grade flow's margin
(0 ns) or a gate with more than eight flops. The top's synthesis reads
``constraints/truss_pos.synth.sdc`` after the functional constraints: it
times ``test_mode`` and removes ``rst_n``'s one-period bound, because
synthesis infers no gate behind a clear that it takes as untimed, and every
clear at the top comes from ``rst_n`` through its pad and the reset bypass.
Layout and sign-off read the functional constraints unchanged.

The read register's offset is checked after each layout (``check-read-offset``,
planned 0.15 to 0.3 ns), and the floorplan check's read-pin rule confirms that
every ``A_DOUT`` pin drives one D pin and nothing else. Flat timing across both
levels, the scan chains and the four-state check after reset run on the
revision as on the grade. An inferred gate's latch has a known enable from
reset, because every enable is a function of registers with a reset.
