Truss-POS verification
======================

Truss-POS is verified against its interface specification in three layers. A
bit-exact reference model in Python defines every result and writes the test
cases. A self-checking testbench, written from the specification alone, runs
the chip top against those cases on the RTL and on the
netlists. The sign-off command then checks both levels, and a few short
scripts of our own measure what it does not.

Reference model and cases
-------------------------

``model/truss_model.py`` is the reference. It holds the bank function, the
three search levels with their clamps and orders, the tie rule, the score,
energy and result packing, and the frame rules of the event port with the
drop count. Its ``search`` command positions every event of a case against a
table folder, optionally after table writes, and ``compare`` checks one result
file against another.

``model/table_gen.py`` computes the light-response table of a continuous
crystal over the 8x8 photosensor array and quantizes it at the scale of the
interface specification. ``model/make_cases.py`` writes every folder under
``tests/cases/``, and each generated file names its generator in its first
line. ``tests/test_model.py`` checks the model against hand-worked examples
(bank hash, level points, ties) and checks that the committed cases equal a
fresh run of the generator. All of these exist.

A case folder holds ``events.hex`` (one event a line, ``{timestamp, W}`` as
in the interface specification), ``expected.hex`` (one 64-bit result a line),
a README naming its table and what each event tests, and ``truth.txt`` with the
true point where there is one. A table is a folder of ``bank<b>_word<w>.hex``
files, line ``a`` holding SRAM address ``a``, which the testbench's SRAM model
preloads.

.. list-table::
   :header-rows: 1

   * - Case
     - Table
     - Contents
   * - ``workload``
     - crystal
     - 200 events with Poisson sums from random true positions and depths
   * - ``edges``
     - ties
     - corner and edge points at every depth, the lone event and ties at each
       level
   * - ``lone``
     - crystal
     - one event at (14, 29), whose level-1 best is on the last row that level
       1 reads
   * - ``rewrite``
     - crystal
     - events whose searches read a point that is rewritten during them, with
       results for the old and the new table
   * - ``idle_load``
     - crystal
     - four points, one per bank, written over SPI into an idle chip, each of
       which then wins a search
   * - ``frames``
     - crystal
     - a byte stream with short, long, merged and refused frames, the accepted
       events' results and the drop count

Testbench
---------

The testbench top is ``truss_pos_tb`` in ``tb/``. It drives the chip's pads as
the interface specification describes its senders and receivers, preloads the
tables through the SRAM model, and runs once for each ``+test`` plusarg. Every
run compares each result with the case's ``expected.hex`` in order, and checks
throughout:

* the ``res_clk`` phase (a rise 1.5 ``clk`` periods after every change of
  ``res_data`` and ``res_valid``, and no change within half a period before a
  rise),
* result framing (eight valid bytes, at least one low byte between results,
  ``res_data`` zero while ``res_valid`` is low),
* every output low while ``rst_n`` is low, and ``spi_miso`` low while
  ``spi_cs_n`` is high,
* the sender's compliance with ``ev_ready``,
* a watchdog on every run.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review rows
   * - ``+test=workload``
     - Sustained events from a sender that sends as soon as it may. Prints
       ``FIGURE event_interval_cycles`` and gives the activity for the power
       figure.
     - R8
   * - ``+test=idle``
     - An idle stretch with the tables loaded and no events, then the lone
       event at (14, 29). Gives the activity for the idle power figure.
     - R1, S2
   * - ``+test=edges``
     - Edge, corner and tie events with random gaps.
     -
   * - ``+test=stall``
     - ``res_stall`` raised at every byte of a result and between results, with
       no loss or duplicate, at most the rest of the current result and one
       more after the rise, and the minimum pulse width.
     - R1, L4
   * - ``+test=fifo``
     - A burst into a full FIFO with a compliant sender that starts a frame
       two ``ev_clk`` cycles after it last saw ``ev_ready``, with no loss.
       Back-to-back, short and long frames and frames started while
       ``ev_ready`` was low, against the expected ``DROPS``,
       ``IRQ_STATUS.drop`` and ``stat_irq``.
     - R4
   * - ``+test=spi``
     - A register write in the first frame after ``rst_n`` and after a soft
       reset, read-back of ``ID``, reserved addresses and ``IRQ_STATUS``
       (write one to clear), a table load into an idle chip followed by a
       search of those points, and ``spi_cs_n`` raised in mid-frame.
     - R3, S1
   * - ``+test=rewrite``
     - A point rewritten over SPI during a search, with each result equal to
       the old or the new table's.
     - R5
   * - ``+test=reset_pin``
     - ``rst_n`` alone in mid-traffic with events, SPI frames and results in
       flight. The table is kept, and each port is used at its first chance
       after the reset ends.
     - R3
   * - ``+test=soft_reset``
     - ``CTRL.soft_reset`` in mid-traffic with ``ev_clk`` running and stopped,
       after an odd and an even number of SPI writes, and after an odd and an
       even number of dropped frames. A frame in progress when the reset ends
       is ignored, ``res_clk`` keeps running, and each port is used at its
       first chance after the reset ends.
     - R2, S2, S4

The runs must take under 40 s together. The sustained figure must be at most 64
cycles, the goal ``bench_event_interval_cycles`` in the top's limits. R8 also
needs an assertion in the bench that measures the turnaround from a level's
last read to the next level's first read at the chosen C. The testbench's SRAM
model exists, and the bench top, its runs and that assertion are being
written.

Own scripts
-----------

The sign-off command covers most checks. A few short scripts of our own cover
the rest, each run by ``make signoff``. Each is seen to fail once on a bad
input, and a script that cannot run (a missing tool or file, a crash, a time
limit) fails. None of them exists yet.

.. list-table::
   :header-rows: 1

   * - Script
     - What it checks
     - Status
   * - scan shift
     - Shifts a pattern through each of the four chains in ``shift`` mode on
       the stitched netlist and compares what comes out at ``res_data[3:0]``
       with what went in at ``ev_data[3:0]``, after the expected chain length.
     - planned
   * - four-state reset
     - A short four-state simulation of the final netlist from an unknown
       state, in which no control output (``ev_ready``, ``res_clk``,
       ``res_valid``, ``spi_miso``, ``stat_irq``, ``stat_busy``) is unknown
       after ``rst_n`` has been low.
     - planned
   * - flat timing
     - Times both levels together from each level's final netlist and
       parasitics, in both modes at the slow and fast corners, because the top's
       own sign-off times the tiles only by their Liberty views.
     - planned
   * - utilization
     - The plan's formula (standard-cell area of every level plus the eight
       SRAMs, over the core area) against 54% at RTL freeze.
     - planned
   * - skew and insertion delay
     - The clock's arrival at the tiles' pins, at the SRAM clock pins against
       the tile's mean, and on gated against free branches.
     - planned
   * - idle power ratio
     - Idle standard-cell power over the sustained figure, from the power
       check's two runs, against 15%.
     - planned
   * - DC electromigration
     - Current density in the power grid against the technology LEF's limits.
     - planned
   * - floorplan and scan targets
     - In CI, holds the placed design and the flow's settings to the plan:
       utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers.
     - planned

Sign-off
--------

The installed ``signoff`` command is the sign-off. Each level has its own
configuration in ``signoff/``, which includes that level's locked limits. It
runs the testbench on the RTL and on the synthesized and final netlists,
measures coverage and mutants, proves equivalence, checks every clock-domain
crossing against its listed scheme, times setup and hold in both modes at the
slow and fast corners with extracted parasitics and 5% OCV, checks port
budgets, skew at port registers, slew, capacitance and fanout, and checks
placement, routing, antennas, the power grid, static IR drop, DRC and LVS. The
project writes no copy, wrapper or test of these checks. The tile is run first,
and the top's run needs the tile's pass on the same GDS and RTL.

CI runs on every landing and aims at 20 minutes. It runs the lock, design and
bench checks, mutants from the first landing whose bench passes, and coverage
from RTL freeze on. It runs the flow through global placement of the tile,
which fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply, and the equivalence check then
proves that netlist equal to the RTL. It also runs the early sign-off on every
level and the floorplan and scan target script.

``make signoff`` rebuilds every level from a clean checkout to GDS, the ECO
included, and runs the sign-off command and the own scripts. The design is
signed off when one such run passes at every level together with those
scripts. Until then, each miss stands in ``signoff/pending`` with its figure.
