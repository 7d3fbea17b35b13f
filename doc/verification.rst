Truss-POS verification
======================

Truss-POS is checked against its interface specification in three layers. A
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
   * - ``busy_write``
     - crystal
     - 16 table writes sent back to back while filler events keep the lanes
       reading, eight of them to bank 0 at columns with x bit 2 clear, and one
       event per written point that must end at that point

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
       the old or the new table's. Then the ``busy_write`` case: table writes
       that collide with search reads and must wait a cycle, each checked by a
       search that ends at the written point.
     - R5
   * - ``+test=reset_pin``
     - ``rst_n`` alone in mid-traffic with events, SPI frames and results in
       flight. The table is kept, and each port is used at its first chance
       after the reset ends. Then two ``rst_n`` pulses on an idle chip that
       check both bounds of each domain's release window (below).
     - R3
   * - ``+test=soft_reset``
     - ``CTRL.soft_reset`` in mid-traffic with ``ev_clk`` running and stopped,
       after an odd and an even number of SPI writes, and after an odd and an
       even number of dropped frames. A frame in progress when the reset ends
       is ignored, ``res_clk`` keeps running, and each port is used at its
       first chance after the reset ends. Then two soft resets on an idle
       chip that check the edge ``S`` at which the reset takes effect and both
       bounds of the release windows (below).
     - R2, S2, S4

   * - ``+test=test_mode``
     - ``res_clk`` held low while ``test_mode`` is high, and normal operation
       after ``rst_n`` follows.
     - R7

The ECO's copy of the testbench (eco/bench.patch, applied under build/eco/src)
keeps these ten runs, the ``spi`` run writing other reserved addresses than the
four that become ``DEPTH_CORR0`` to ``DEPTH_CORR3``, and adds two. Every result
of both is checked exactly against the model with the set of corrections that
the interface specification assigns to its event. The cases are in
tests/cases/eco, written by model/make_eco_cases.py.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review rows
   * - ``+test=correction``
     - Nonzero corrections on each depth; the directed level-3 events whose
       survivors give each bank another depth, with a different correction on
       each; corrections kept through a soft reset and cleared by ``rst_n``,
       with a correction write in the first SPI frame after each; and the
       preload's extremes, -98,303 and +32,767.
     - E1, E3
   * - ``+test=correction_writes``
     - Correction writes over SPI that land at every step of a lone event's
       three levels (a sweep in steps of 7 cycles), and writes between the
       phases of back-to-back events in traffic.
     - E3

The ten runs take about 1 s of simulation together in Verilator. The sustained
figure must be at most 64 cycles, the goal ``bench_event_interval_cycles`` in
the top's limits; the workload run measured 57.8. The 10-cycle turnaround of
R8 is checked by an assertion in the sequencer's RTL (the bench may not look
inside the chip), which fires if a slot's next level starts more than 10 edges
after its last read while the lanes are free, and by the throughput figure.

Reset release windows
~~~~~~~~~~~~~~~~~~~~~

The interface specification (Resets, Release windows) gives each domain's
release as a window. The bench raises ``rst_n``, and places the end of a soft
reset, at least 2 ns from every rising edge of ``clk`` and ``ev_clk``, so each
domain must leave reset exactly at its lower bound. Each bound gets a reset of
its own, because a refused frame holds the link for 11 ``ev_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Domain
     - Last access before the window
     - First access inside it
   * - ``reset_pin``
     - ``clk``
     - ``res_clk`` still low after the falling edge that follows edge 1
     - ``res_clk`` high after the falling edge that follows edge 2
   * - ``reset_pin``
     - ``ev_clk``
     - ``ev_ready`` low 0.5 ns before edge 3, and a frame whose first byte
       comes at edge 3 is dropped and counted in ``DROPS``
     - ``ev_ready`` high after edge 3, and a frame from the falling edge after
       it gives its result
   * - ``reset_pin``
     - ``spi_sck``
     - a write whose frame ends while ``rst_n`` is low is not taken
     - a write whose ``spi_cs_n`` falls 0.5 ns after ``rst_n`` rises is read
       back
   * - ``soft_reset``
     - soft reset start
     - ``ev_ready`` high 0.5 ns before edge ``S``
     - ``ev_ready`` low 0.5 ns after edge ``S``
   * - ``soft_reset``
     - ``clk`` datapath
     - ``res_valid`` and ``stat_busy`` low from ``S + 3`` to ``S + 19``
     - the first result after the soft reset
   * - ``soft_reset``
     - ``ev_clk``
     - as for ``rst_n``, counted from ``S + 16``
     - as for ``rst_n``, counted from ``S + 16``
   * - ``soft_reset``
     - ``spi_sck``
     - not reset
     - a read that starts inside the soft reset returns the value written
       before it

The upper bounds (one edge later, for a reset within a flip-flop's recovery
time of edge 1) cannot occur in a simulation without metastability and are not
tested. Nor is the datapath's release at ``S + 19``, which no port shows. Each
new check was seen to fail on a scratch copy of the RTL that broke it: the
first stage of the ``clk`` reset synchronizer never reset (sign-off's mutant of
that name, which the earlier bench passed) fails ``reset_pin``, a first stage
of both ``ev_clk`` synchronizers never reset fails both runs, and a third
synchronizer stage on ``clk`` or ``ev_clk`` fails the runs that see it. Those
copies are not kept in the repository.

Drops before a soft reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's bench patch (eco/bench.patch), which every bench built on the ECO's
sources carries, ends the ``soft_reset`` run with a sweep of 39 soft resets,
each with one dropped frame whose ``ev_frame`` falls a set time before edge
``S``. The fall is the capture edge of the frame's first low byte. Its offset
runs from 4.08 down to 0.08 ``ev_clk`` cycles before ``S`` in steps of a third
of a cycle. The extra twelfth of a cycle keeps every ``S`` off the ``ev_clk``
edges, where a simulation without delays would order the two edges at will.
The fall comes on rising and falling edges in turn. The 13 steps are run with
5-byte frames, with 30-byte frames and with 22-byte frames started while
``ev_ready`` is low. For the last group ``res_stall`` holds the results back,
and after each soft reset the bench fills the chip again until ``ev_ready``
has stayed low for 80 ``ev_clk`` cycles. The ``CTRL`` write waits before its
edge 24, which the bench sends 3.5 ``clk`` periods before the ``S`` that it
chose among the next 48 ``clk`` edges, and every step is met within 0.9 ns.
The bench checks ``S`` against the fall of ``ev_ready`` wherever ``ev_ready``
is high before it (all but the refused frames), and the fall at the pins.
After each soft reset ``DROPS`` must read the exact count, ``IRQ_STATUS`` must
read 0x0001 and ``stat_irq`` must be high with ``IRQ_ENABLE.drop`` set. A
write of one then clears the bit, and ``stat_irq`` must be low again before
the next point. A miss names its step, as in ``5-byte frame falling 1.44
ev_clk cycles before S not counted: DROPS 000c, expected 000d``.

The sweep takes the run from 71 us to 271 us of simulated time at 105 MHz and
from 68 us to 266 us at 120 MHz, and its wall time from about 0.06 s to 0.2 s
in Verilator (0.36 s on the low-power revision) and from about 0.3 s to 0.5 s
in the simulator. It passed in sign-off's bench check of the ECO top, the
120 MHz grade's top, the metal revision and the low-power revision, and in
``make bench-mend-soft-reset``, which runs it in the simulator on the three
mended copies, the ECO's at both clock periods. ``make bench-mend-fails`` runs
the mended bench on the ECO's unmended RTL at both periods and passes only when
the run fails with ``ev_clk cycles before S not counted``. There 16 of the 39
drops were lost at each period, every one that fell on a rising edge up to
1.73 cycles before ``S`` or on a falling edge up to 1.43 cycles (1.72 and 1.40
at 120 MHz), and Verilator gave the same. Both targets are in CI. The tile
configurations run the chip's bench on the mended copies too, since the tile
is tested through the chip, and sign-off's gate-level check runs the sweep on
each mended top's netlist. The mutant and coverage checks do not take it.

The sweep does not reach a soft reset with ``ev_clk`` stopped, and the
bench's run of that case checks the write side but sends no drop near ``S``.
No run sends a soft reset whose ``S`` comes before the falling ``ev_clk`` edge
after the first rising edge after the one at which ``ev_ready`` rose at the end
of the previous reset. There a drop whose ``ev_frame`` fell before ``S`` may be
lost, a window that the interface specification states as a limit (Event
input, Release windows), and no run shows it.

One first stage late
~~~~~~~~~~~~~~~~~~~~

When the end of a reset meets a flip-flop's setup or recovery time at edge 1,
a synchronizer's first stage may take it one edge later than its neighbours,
which a simulation without delays never shows. The ``release_skew`` run forces
one first stage on ``ev_clk`` to 0 from 1 ns before edge 1 to 1 ns after it.
Three stages are held in turn. ``u_ev_reset_sync`` gives ``rst_ev_n``, the one
release of the event side. ``u_ev_frame_reset_sync`` keeps the frame logic's
copies of ``rst_ev_n``, and ``u_ev_chip_reset_sync`` gives the event side's
chip reset. The first two are held after ``rst_n`` and after a soft reset, with
the reset ended as in the release window checks. The chip reset's synchronizer
follows ``rst_n`` alone, so its first stage stays high through a soft reset,
and holding it low there would model no real miss. It is held after ``rst_n``
only, which makes five cases.

In each case the bench finds the rising edge ``E`` at which ``ev_ready`` rises
and requires it to be edge 3 or 4. Three trials follow, each after a reset of
its own. A 22-byte frame from the falling edge after ``E`` must give its
result, correct and 98 to 104 cycles after its last byte. One at edge ``E``
must be dropped and counted in ``DROPS`` with ``IRQ_STATUS.drop`` set, and one
from the falling edge before ``E`` must be ignored, with ``DROPS`` unchanged,
the drop bit clear and no result. Every failed check prints an error that
names its case.

The hold itself is checked in every trial. The stage must be low just before
edge 1 and still low just after it, and it must rise before the trial ends,
because every event-side reset ended long before then and a stage that is
still low has not been released from the force. When the stage rises
depends on what it samples, so that edge is printed and not checked. A stage
that samples a constant high rises at edge 2, which shows that the hold
delayed it. A stage that rises later sampled a reset that had not yet ended at
edge 1, and then the hold changed nothing. The run prints one line per case,
for example::

   rst_n, first stage of u_ev_reset_sync held over edge 1: ev_ready at edge 4,
   result 99.4 cycles after the last byte, stage high from edges 2, 2, 2

``make bench-release-skew`` runs it in the simulator on the ECO's mended copy
at 105 MHz and 120 MHz and on the metal and low-power revisions' copies, in
about a second each. All fifteen trials pass on each, with the same edges.

.. list-table::
   :header-rows: 1

   * - First stage held
     - Resets
     - ``E``
     - Stage high from
   * - ``u_ev_reset_sync``
     - ``rst_n``, soft reset
     - edge 4
     - edge 2
   * - ``u_ev_frame_reset_sync``
     - ``rst_n``, soft reset
     - edge 3
     - edge 3
   * - ``u_ev_chip_reset_sync``
     - ``rst_n``
     - edge 3
     - edge 2

With the write side's stage held, ``rst_ev_n`` rises one edge late, and the
frame logic and, after ``rst_n``, the drop toggle leave reset with it, so
``E`` moves to edge 4 and every trial still passes. The frame logic's copy
samples ``rst_ev_n``, which is still low at edge 1, so holding it changes
nothing and that case only checks the plain release. With the chip reset's
stage held, the frame logic's copies and ``u_ev_drop_reset_hold.released``
leave reset one edge late. The frame logic's reset and the drop toggle's reset
are the OR of ``rst_ev_n`` with those flops, so both still leave reset with
``rst_ev_n`` and ``E`` stays at edge 3.

The forces name RTL registers, so they are in tb/release_skew_hold.sv, bound
into the bench, and the run and that file come from
eco/release_skew_bench.patch, which is applied in every mended copy and in the
split copy. No design file lists the run, because sign-off also runs the bench
on netlists, and without the file the run fails.

The companion ``make bench-release-skew-fails`` runs the same bench on the
split copy (build/eco_split_mend, where the frame logic has a release
synchronizer of its own) at both periods. It passes only when the run fails
with ``the frame from the falling edge after E gave no result`` and also
reports ``the frame from the falling edge before E was counted``. Six of the
fifteen trials fail there at each period. With the frame logic's stage held,
the frame from the falling edge after ``E`` is lost and the one at ``E`` is
neither counted nor flagged. With the write side's stage held, ``ev_ready``
rises at edge 4 while the frame logic left reset after edge 2, so the frame
that starts before ``E`` is counted and sets the drop bit. The chip reset's
case passes there too (``E`` at edge 3), because in the split copy that
synchronizer drives only the drop toggle's reset and the gate on ``ev_ready``,
and ``ev_ready`` itself rises at edge 3 either way. Both targets are in CI.

The hold's own checks were seen to fail on scratch copies of the bench. A copy
that also held the chip reset's stage after a soft reset failed with ``first
stage of u_ev_chip_reset_sync is 1 before edge 1``, and one that never
released the frame logic's copy failed with ``the first stage never rose after
the hold`` in all six trials of that stage, although every frame in them was
handled correctly. Those copies are not kept in the repository.

The test has these weaknesses:

* It runs on the RTL only. Sign-off's bench check, which also runs the
  netlists, does not take it.
* It models a first stage that takes the end of the reset exactly one edge
  late, at edge 1. A metastable value, a late second stage or a miss at a
  later edge are not modelled.
* The frame logic's copy samples ``rst_ev_n``, so on the mended design its
  case shows nothing beyond the plain release.
* The chip reset's case passes on the mended and the split copy alike, so no
  copy has shown that its trials can fail, and it is not run after a soft
  reset.
* The check that the stage is still low just after edge 1 has not been seen
  to fail.

Root clock gates
~~~~~~~~~~~~~~~~

A gate held open costs only power, so no result of the bench shows it. White-box
assertions in ``tb/gate_rule_check.sv`` check the gates. They are bound into
the RTL modules ``gate_control`` and ``search_sequencer``, look at signals
inside the chip, and print messages that start with ``white-box gate rule:``
and name the branch.

* ``gate_rule_check`` counts the edges of each gated clock. In func mode a
  gate must pass an edge exactly when its enable was high two cycles before
  (the enable is requested a cycle early and retimed at the gate), and it must
  pass every edge in reset, the first edge after it, and every edge in test
  mode. The enables are those of the plan's power table: ``lanes_active`` or
  the table writer's request for a tile, ``lanes_active`` for the walker and
  comparator tree, that or a waiting event for the event buffer, and a waiting
  or pending result for the result path.
* ``gate_window_check`` holds ``lanes_active`` to the tiles' row of that table.
  A read issued in cycle ``r`` is sampled at edge ``r + 1``, the tiles must see
  edges ``r`` to ``r + 11`` (the cycle before the read to the last read plus
  10 edges), and no other edge unless a table write asks for one. So
  ``lanes_active`` must be high in exactly the cycles ``r - 2`` to ``r + 9`` of
  the reads.

Sign-off's design check refuses a bind into the design (item ``bench/inside``),
so the assertions are not in its bench. ``make check-gate-rule`` runs the chip's
bench with them on the RTL in the simulator, every run of the top's design
file, and ``check-gate-rule-eco`` does the same on the ECO's copy with its
twelve runs. In sign-off's gate-level simulation and mutant check they would
be inert, since the netlists and the mutated copy hold no ``gate_control``.
Two companions damage a copy of ``rtl/``: ``check-gate-rule-fails`` inverts the
test enable of tile 3's gate, as sign-off's surviving mutant does, and must
fail with ``u_tile3 clock gate open``, and ``check-gate-window-fails`` holds
``lanes_active`` high and must fail with ``open outside every read window``.
With either damage every run still ends in BENCH PASS, so only the assertions
see it. All four run in CI.

Tile testbench
~~~~~~~~~~~~~~

The chip's sequencer never interleaves the levels of the two slots, so the
chip's bench cannot reach parts of ``score_tile`` that a derivative under
another sequencer would use. The tile has a testbench of its own,
``tb/score_tile_tb.sv``, which drives the tile's ports alone and checks them
against the interface specification (Partition ``score_tile``, Tile operation).
``model/make_tile_cases.py`` writes its cases to ``tests/cases/tile/``, taking the
score, packing, depth and tie order from the reference model and adding the
tile's rules (count halves at ``t + 1`` and ``t + 2``, a result at ``t + 8``, a
write that reaches the SRAMs at the first edge after ``e`` without a read, a
reset that drops reads in flight, running bests and a pending write). Every
point that a case reads is first written through ``wr_en``, and inputs that an
edge does not use carry random values.

The bench changes inputs at the falling edge, so ``rst_n`` falls in mid-cycle.
At every falling edge it expects ``best_valid`` high with the next expected
result exactly eight edges after each ``rd_last`` read, and otherwise
``best_valid`` low and ``best_*`` unchanged, and every output low in reset. A
run ends with every result seen and none due, and a watchdog ends a run that
hangs.

.. list-table::
   :header-rows: 1

   * - Run
     - ``bank_id``
     - Covers
   * - ``levels``
     - 0
     - levels of one slot at a time as the sequencer reads them (64, 16, 9 and
       1 points), reads two, three and five edges apart
   * - ``alternate``
     - 1
     - the two slots read alternately within their levels, with winners that
       differ in ``x`` and ``y``, slot 1 ending before and after slot 0
   * - ``blocks``
     - 2
     - the two slots read in blocks of one to five reads, levels of both slots
       ending two edges apart
   * - ``ties``
     - 3
     - equal scores, a tie with the first read, ties in both slots at once,
       the largest and smallest scores
   * - ``writes``
     - 1
     - a write at edge ``e`` with a read of the same point at ``e - 2`` to
       ``e + 3``, a write held back by a read, writes during interleaved levels
   * - ``reset``
     - 2
     - ``rst_n`` alone with levels of both slots open, a result due one to nine
       edges later, a write pending, ``rd_en`` and ``wr_en`` high in reset, and
       a read and a write at the first edge with ``rst_n`` high
   * - ``mixed``, ``mixed_bank3``
     - 0, 3
     - a long random mix of interleaved levels, writes and resets
   * - ``correction``
     - 1
     - ECO revision only: corrections on every read, their extremes, and
       random values at the edges that do not use them

The ECO revision runs the same bench through ``eco/tile_bench.patch``, which
drives ``rd_correction`` from the case's correction column. The frozen cases
carry zero there and give the frozen results.

Sign-off runs the tile bench as an ``[[extra_bench]]`` of both tile
configurations, beside the chip's bench, which stays the tile's main bench.
An extra bench counts in sign-off's coverage and mutant checks but not in its
bench check or at a release, so ``make bench-tile`` runs it in CI: it checks that
the committed cases equal a fresh run of the generator, runs every run at both
revisions in the simulator, and requires a copy of the RTL with ``best_slot``
held at 0 to fail. It was also seen to fail on hand-made faults in scratch
copies (slot 1's best x cleared by a slot 0 update, ``best_y`` loaded every
cycle, ties won by the later read, a write given priority over a read, a late
``best_valid``), on a corrupted expected file, a missing case and the watchdog.
The bench knows only the eight-edge result timing. Where the count halves go
and when a write becomes visible live in the generator, so a misreading of the
specification there would pass both.

Metal revision
~~~~~~~~~~~~~~

The metal revision's copy of the sources (``make metal-src``, under
build/metal/src) is the grade's copy with ``eco/metal_rtl.patch`` and
``eco/metal_bench.patch`` applied. In the chip's bench the bench patch changes
only the five reads of ``ID`` in the ``spi`` and ``reset_pin`` runs, which
expect 0x7107. The twelve runs are otherwise the grade's, and all twelve passed
on the metal copy in the simulator.

Sign-off's bench already holds twelve runs and may not reach into the chip, and
counting from reset to the limit takes 65,535 dropped frames (1.3 ms, about
159,000 ``clk`` cycles), far too long for a bench that gates and mutants
repeat. So the patch adds a second bench top, ``truss_pos_saturation_tb``
(``tb/truss_pos_saturation_tb.sv``), which reuses the chip bench's package,
event sender, SPI host and result receiver, runs at 8.333 ns and ends with
BENCH PASS or BENCH FAIL like the chip's bench. It sets ``DROPS`` near the
limit through the simulator, as the SRAM model preloads the tables: at an idle
moment it forces the register file's ``drops`` register for one ``clk`` cycle
and releases it, and it reads the value back over SPI before relying on it.
Drops are one-byte frames, each followed by one low byte, which is the shortest
spacing that the specification allows, one drop in every ``ev_clk`` period.
The bench counts the drops at the pins and checks that a burst's drops come
exactly 20 ns apart.

A read of ``DROPS`` that meets drops must return at least the count when
``spi_cs_n`` falls and at most the count at edge 17, where the host samples
``data[15]``, both held at 0xFFFF. A read at an idle moment, 10 ``clk`` cycles
after the last drop, must return the count exactly.

.. list-table::
   :header-rows: 1

   * - Run
     - Target
     - What it checks
   * - ``+test=saturation``
     - ``check-metal-saturation``
     - ``ID`` reads 0x7107, and ``DROPS`` and ``IRQ_STATUS`` read zero after
       ``rst_n``. ``DROPS`` is set to 0xFFF0 and read back, and a burst of 20
       drops takes it to the limit during a read. ``DROPS`` then reads 0xFFFF
       and ``IRQ_STATUS.drop`` and ``stat_irq`` are set. The bit is cleared
       by a write of one while the count is held, and five more drops, met by
       a read, set it again and leave 0xFFFF. A sweep of 133 steps follows,
       each with ``DROPS`` set to 0xFFF0 and a burst of 20 whose 15th drop,
       the one to the limit, comes between 20 ns before ``spi_cs_n`` falls
       and 20 ns before edge 17 of a read, 5 ns later at each step, then a
       burst of 5 in a second read, which must give 0xFFFF. The first reads
       of the sweep must include 0xFFFF and 0xFFFE, the count just before
       the drop to the limit. Last, ``rst_n`` clears the count, which then
       counts three drops from zero.
   * - ``+test=full``
     - ``check-metal-saturation-full``
     - From ``rst_n`` with nothing set: 65,534 drops in one burst, after which
       ``DROPS`` reads 0xFFFE and ``IRQ_STATUS.drop`` is set, then the
       65,535th (0xFFFF) and six more (0xFFFF).

Both runs go through the simulator with the kit's cell models, as the chip's
bench does for the gate assertions, and a run passes only when the simulator
ends within its time limit and the last line of its log is BENCH PASS. The
companion ``check-metal-saturation-fails`` runs ``+test=saturation`` on the
grade's RTL copy (build/eco/src), where ``DROPS`` wraps, and passes only when
the run fails with ``DROPS reads 0004 after the burst`` (0xFFF0 plus 20). The
short run and its companion take about a second each and the full run two
seconds. The full run stays out of CI and runs among the metal revision's own
checks.

On the metal copy, the short run passed with seeds 1 to 4 (3,353 drops in
422 us; at seed 1, 56 first reads of the sweep gave 0xFFFF and 77 less, four
of them 0xFFFE), its companion failed as it should, and the full run passed
(65,541 drops in 1.33 ms). The short run was also seen to fail on scratch
copies of the RTL whose count stopped at 0xFFFE or whose drops at the limit no
longer set ``IRQ_STATUS.drop``, and the full run on the grade's RTL (``DROPS
reads 0005 after 65541 drops``). Those copies are not kept.

Not checked by these runs:

* They run only in our own check, on RTL. Sign-off's bench, gate-level
  simulation, coverage and mutant checks do not see them, so a mutant of the
  saturation is caught only if the chip's bench sees it, which counts at most
  a few drops. The netlist with the metal delta rests on the equivalence
  proofs.
* The deposit names the RTL register (``u_spi_registers.u_register_file.drops``),
  so the short run cannot run on a netlist, and a renamed register stops its
  compile.
* Which ``clk`` cycle of the read takes the count is not checked, only the
  range above.
* A soft reset while the count is held is not tested. The chip's
  ``soft_reset`` run checks that ``DROPS`` survives soft resets at counts of
  one to three.
* The saturation bench has not been run in Verilator.

Low-power revision
~~~~~~~~~~~~~~~~~~

The low-power revision's copy (``make lp-src``, under build/lp/src) is the
metal copy with ``eco/lp_rtl.patch``, which changes the tile's RTL alone: the
read tags' fields, the depth correction and the preload stages load only
behind a valid read, and the read register is clocked through a row of gates
that the RTL places (``truss_clock_gate_row``). The testbench is the metal
revision's, unchanged: the chip's twelve runs and the tile's nine passed in
sign-off's bench check of both levels, and the saturation run passes on the
copy (``check-lp-saturation``, its companion being the metal revision's).

The revision's own checks (``make lp-own-checks``, companions in
``make lp-own-checks-fail``) are the grade's on the revision's layouts, with
three more: the clock-gate check at both levels, the read-pin rule of the
floorplan check, and the power breakdown (``make power-breakdown``), which
reports and fails only where its sums miss the power check's figures. On run
tile-lp-5 and top-lp-4 the four chains shifted 1,455, 1,455, 1,455 and 1,454
flops and the tile's chain 842, every control output was known after
``rst_n`` in the four-state check on RTL, utilization was 54.0%, the read
offset 0.225 to 0.261 ns, and every companion tried failed as it should.

Not checked for the revision:

* The power breakdown counts changes, not loads: a group that loads an
  unchanged value reads 0, and changes made by an asynchronous reset count, so
  a rate can pass 1. Rates are per edge that reaches the flop, the tile's
  figures are u_tile0's, and glitch power is not counted.
* The read-pin rule runs at global placement. A buffer that repair puts on a
  read pin later is not seen there; on the released tile one sits on
  ``A_DOUT[21]`` through placement and is gone after routing, so the rule is
  not applied to the released tile. The read-offset check covers the routed
  tile.

Known weaknesses
----------------

The mutant check passes at both levels, and every survivor was given a better
test where one can exist. The reset windows now catch the ``clk`` reset
synchronizer's first stage left without its reset, and the tile's own bench
catches the three survivors of the tile that needed interleaved slots (slot 1's
best x cleared by a slot 0 update, ``best_slot`` stuck at 0, ``best_y`` loaded
every cycle). The survivors below remain, for the reason given. The figures
are those of the release run named in runs/runs.rst.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Level
     - Why no test at the ports catches it
   * - A tile's root clock gate held open in func mode (its test enable
       inverted)
     - top
     - It only adds clock edges, which cost power. The white-box assertions of
       ``make check-gate-rule`` catch the same fault on the RTL (Root clock
       gates above), but sign-off's mutant check cannot take them.
   * - The SPI clock mux's test-mode input stuck at 1
     - top
     - It changes ``spi_miso`` only in test mode, where the specification
       leaves that output open. The scan shift simulation covers the mux.
   * - The constant of the test-mode ``res_data`` mux inverted
     - top
     - It inverts the tile's scan output, which the RTL ties low until the
       chains are stitched, and only in test mode.
   * - A tile's ``write_pending`` never reset
     - top
     - A tile's write is pending for at most two edges, and no reset of the
       chip's bench falls into them. The tile's bench drops a pending write at
       a reset (``reset`` run), but the tile's draw holds no such mutant, so
       that was not shown by a mutant.
   * - A slot's registered next-level address (``winner_first_y``) overwritten
       by the other slot's final compare
     - top
     - The register is read only when its slot starts its next level from the
       waiting state, within a few edges of the lanes going free, while the
       other slot's final compare comes 10 edges after that slot's last read.
       The slot's own final compare therefore rewrites it before every read.
       A scratch copy with a counter saw up to 240 such reads a run and never
       the other slot's compare between. The specification states nothing
       about this internal register.
   * - ``walk_x[2]`` stuck at 1 on the walker's hold path
     - ECO top
     - Proved equivalent at the frozen top. At the ECO top, whose walker the
       ECO changes, the proof and the search for a distinguishing input both
       stopped at their CPU limits, so it counts as a survivor. Whether it is
       observable there was not decided, and no test was added.
   * - The tile's ``write_data`` never reset
     - tile
     - A write needs ``wr_en``, which loads ``write_data`` at the same edge. The
       old value can only reach the SRAMs' data pins while no write is made.
   * - A slot's running best score never reset
     - tile
     - Every level starts with ``rd_first``, which loads the running best
       without a compare. Only a read outside a level, which the
       specification does not allow, would see the reset value.

At a release the sign-off command counts the main bench alone, so the tile's
three interleaving survivors are survivors again there, and its bars are still
met by the chip's bench (runs/runs.rst gives the figures).

The 120 MHz grade has the ECO's RTL, and its runs in release-1.1 left the same
survivors as the ECO: at the top the tile 3 gate's test enable, the SPI clock
mux's test-mode input, the ``res_data`` mux constant, ``walk_x[2]``, a tile's
``write_pending`` and ``winner_first_y`` (27 of 30, and 17 of 20 in control
logic), at the tile the two resets above (28 of 30, 20 of 20). Sign-off's notes
name two of them by another net on the same pin (an event FIFO entry gate's
test enable for the tile gate's SCE pin, the write pointer synchronizer's clock
for the SPI mux's A1 pin). The reasons above hold for them unchanged.

Other weaknesses found while testing, and not closed:

* The bounds on when an event's slot issues its first level-1 read, which the
  ECO bench uses to decide which set of corrections an event must use, were
  measured on the frozen sequencer (9.5 to 13.3 cycles after the frame's last
  byte for a lone event, at most 21.1 in traffic, over all runs and three
  seeds), not derived from its RTL. The interface specification states them
  with margin, and the bench fails itself on a write that falls where they
  do not decide.
* The frozen bench's ``spi`` run wrote ``0xFFFF`` to the reserved addresses
  that the ECO turns into ``DEPTH_CORR0`` to ``DEPTH_CORR3``, so the ECO copy
  of that run writes other reserved addresses instead. The other nine frozen
  runs pass on the ECO RTL unchanged.
* The top's bench holds 12 runs in the ECO revision, which is as many as the
  sign-off command's bench takes, so the reset windows joined the existing
  reset runs, and a further test must do the same.
* The upper bounds of the release windows and the datapath's release after a
  soft reset are not tested (Reset release windows above).
* The white-box gate assertions run only in our own check, not in sign-off's
  bench, gate-level simulation or mutant check.
* The tile's bench takes the count-half and write-visibility timing from its
  generator, not from an independent reading of the specification.
* The top's own equivalence check runs with the checker's rule on clock and
  clear glitches turned off (Own scripts below), so it does not look for them,
  and sign-off's equivalence check does not judge them either.
* The clock report (``check-clocks``) only reports, so it passes on any
  skew. Its spreads are of late arrivals, not sign-off's late-against-early
  figure, and it reads each sink's source edge through the timer's internal
  path calls, which a new timer version could change.
* The 120 MHz grade's SRAM clock slew is held by construction only (each SRAM
  clock pin alone on its tree inverter); no own check fails on a larger slew,
  and sign-off holds it only to the Liberty's limit.
* The read-offset check's upper companion makes the leaf buffers delay gates
  in a copy of the database but keeps the parasitics of the real layout, so
  the gates' own pin loads are not extracted. The offsets it gives (0.75 to
  0.79 ns) only need to be far above 0.3 ns.
* The spare cells are found by name (``spare_<cluster>_<kind>``) in the
  floorplan, scan and clock checks. A spare that a tool or a fix renames drops
  out of all three, and the scan check looks at no other flop outside the
  chains.
* The floorplan checks measure from a logic cell to the centre of a cluster's
  cells, not to the nearest spare of the kind that a fix needs. A cluster's 20
  cells take about 65 um of one row, so a spare at its end can be about 33 um
  farther than the figure.
* In CI the spares are checked at global placement only. Buffers that repair
  and the clock tree add later are logic cells too and are not measured, and
  no target checks the spares on the routed layouts, although the same script
  can read them (124.0 um in the tile and 137.0 um at the top on the grade's
  first routed layouts with spares).
* The clock report lists the spare flops per clock and names any that no
  reported clock reaches, but fails on neither. That the clusters nearest the
  event receiver and the SPI slave have their flops on ``ev_clk`` and
  ``spi_sck`` is read from its listing, not checked.
* The scan check calls a spare flop used when its Q drives anything or its D
  is not on a tie cell's output. A fix that rewires only its scan input, scan
  enable or reset is not seen.
* The equivalence checker proves the grade's netlist with the metal delta equal
  to the metal RTL, but it cannot show a difference that needs the count near
  its end. A delta whose all-ones detect read ``drops[14]`` in place of
  ``drops[15]`` (the count would stop at 0x7FFF), and one without the
  saturating gates at all, both ended with no answer after about 7 minutes,
  not with a difference. So the delta check's companion uses a damage that
  shows at once, and the saturation itself rests on the simulator runs of the
  metal bench on RTL.
* The layer digests say which layers changed, not where. They are sums of
  per-shape hashes, which guard against accidental change, not against a
  change made on purpose to cancel in the sum.
* The clock-gate check counts flops alone against the limit of eight. A scan
  lockup latch on a gated clock is listed among the other sinks but not
  counted, so a gate with eight flops and a lockup latch drives nine clock
  pins and passes (three inferred gates at the top). The enable slack of an
  instantiated gate is listed but held to the margin only by sign-off's
  timing, and hold at the gates is left to sign-off. Its companions keep the
  real layout's parasitics, so the added delay gates and the joined clock pins
  have no extracted wire. The limit of eight flops holds for inferred gates
  only: the released design's root and FIFO entry gates drive trees of up to
  176 flops by design.
* The metal layout stage holds every other net's wire shape by shape. That
  comparison is a stop inside the stage, seen to catch a held net moved by a
  hold repair's routing in a trial with a 0.3 ns margin
  (runs/truss_pos_120_metal/metal-1.rst). The stage repairs hold with spare
  delay gates but not setup, which stops it.

Own scripts
-----------

The sign-off command covers most checks. Short scripts of our own in
``scripts/`` measure the rest, and ``scripts/checks.mk`` runs them. Each prints
one PASS or FAIL line and exits non-zero on a failure, and a script that cannot
run (a missing file or tool, a line it cannot read, a crash or a time limit)
fails. ``make own-checks`` runs them all. Each ``check-X`` target has a
``check-X-fails`` companion that runs the script on a damaged copy of its input
and passes only if the script fails for the reason the damage gives, so every
script is seen to fail. ``make own-checks-fail`` runs the companions.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Damaged input
   * - ``check-four-state``
     - A short four-state simulation of the chip top (``tests/four_state_tb.sv``)
       with the kit's pad and cell models. ``rst_n`` goes from unknown to low
       before the first clock edge and is released after 400 ns. From 100 ns
       after it falls to 3 us after release, ``ev_ready``, ``res_clk``,
       ``res_valid``, ``res_data``, ``spi_miso``, ``stat_irq`` and
       ``stat_busy`` must be known at every edge of ``clk``. It runs on the RTL,
       and ``check-four-state-netlist`` runs it on both levels' final netlists.
     - A copy of the RTL in which ``stat_busy`` has lost its reset; for the
       120 MHz grade (``grade-four-state-fails``), the grade's design file
       with the same damage in the ECO's patched copy.
   * - ``check-scan-shift``
     - Traces each of the four chains in the top's routed netlist, from
       ``ev_data[k]`` through the top's flops, lockup latches and ``u_tile<k>``
       (in the tile's routed netlist) to ``res_data[k]``, and counts its flops.
       It then simulates both netlists in ``shift`` (``test_mode`` and
       ``scan_en`` high, ``clk`` at 25 MHz) and shifts 256 random bits through
       all four chains together. Each bit must leave at ``res_data[k]`` exactly
       the traced length later, in one polarity. A chain's last link, from its
       last flop to ``res_data[k]``, may pass a test-mode mux: up to four
       cells of any kind, where buffers and inverters that repair put there
       do not count. ``check-scan-shift-tile`` does the same for the tile's
       own chain (``scan_in`` to ``scan_out``). Spare flops
       (``spare_<cluster>_flop``) are listed with a count for each level. One
       whose Q drives anything, or whose D is not on a tie cell's output, is
       used, and the check fails on a used spare flop that is in no chain,
       before it simulates.
     - The tile's netlist with the first scan flop's scan enable tied low. On
       a tile with spares (``check-scan-spare-fails``), a copy of its netlist
       in which the spare flop of cluster ``band_r00c0`` drives that cluster's
       spare inverter and stays out of the chain.
   * - ``check-power-ratio``
     - Idle standard-cell power over the sustained figure, at most 15%. Each
       figure is the power check's ``power_mw`` less ``macro_power_mw`` and
       ``pad_power_mw``, for the top plus four times the tile, because the
       top's report counts each tile at its own workload power. The workload
       figures come from the whole sign-off runs, the idle ones from a power
       check of the idle run over its idle window (``idle_start_ns`` to
       ``idle_end_ns``).
     - A tile report without ``macro_power_mw``.
   * - ``check-em``
     - DC electromigration of each level's supply grid. It reads the power
       check's per-segment currents (``ir/NET.current.csv``) and the drawn metal of
       the layout that the sign-off command solved: every special wire with
       its vias and cuts, and the pin metal of every cell, macro, pad, filler
       and bond pad on the supply nets, each placed by its instance. A wire
       segment takes the narrowest drawn width along its length, and a via
       the current of one cut, which can only overstate it. It compares them
       with the ``DCCURRENTDENSITY`` limits of the technology LEF (mA per um
       of width for wires, per cut for vias), prints the worst ratio per
       layer and fails above 1, and it fails by name on any segment with no
       drawn metal under it.
     - A copy of the tile's ``VDD.current.csv`` in which one segment carries
       10 mA, and a copy of the tile's DEF without its first Metal5 stripe
       (``check-em-shape-fails``).
   * - ``check-utilization``
     - Utilization by the plan's formula: the standard-cell area of the top's
       and the tile's synthesized netlists (four tiles) plus the eight SRAMs,
       over the top's core area. It prints the figure against 54% and fails
       only outside 50 to 58%, which would mean a mis-sized core. Sign-off's
       ``utilisation_pct`` is a different figure and is not compared.
     - A floorplan whose core is 200 um wider and taller.
   * - ``check-clocks``
     - Insertion delay (late arrival, derates included, slow corner) and skew
       at the clock pins of each clock (``clk``, ``ev_clk``, ``spi_sck``,
       ``res_clk``), on the routed databases. Each sink is timed at the edge
       it acts on, read from its Liberty function and arcs, and counted from
       the source edge that causes it, so a flop behind a clock inverter or a
       lockup latch counts from the falling edge. Rows give flops, latches
       and macros by edge, the rising-edge registers alone, and all sinks,
       with the earliest and latest sink named. The tile is reported first,
       and at the top every tile clock pin counts as the tile's sinks at their
       own insertion plus the pin's arrival. ``res_clk`` clocks nothing
       inside, so its arrival at its port is given. The spare flops count
       among the flops and get rows of their own per clock, the level's own
       and each block's, and a last line gives their number per clock and
       names any spare flop that no reported clock reaches. The script fails
       on a sink whose edge it cannot decide, a sink without an arrival and a
       clock without sinks, and before the clock tree exists with "no clock
       tree yet".
     - The tile's placed database, which has no clock tree.
   * - ``check-flat-timing``
     - Times the chip flat, because the top's sign-off sees each tile only
       through its Liberty view. The top's final netlist is linked with the
       tile's for each ``u_tile<k>``, every level's extracted parasitics are
       read (the tile's under its instance path), and each mode is timed at
       the slow and fast corners in a session of its own. It prints WNS, TNS
       and hold per mode and corner and the five worst endpoints, and fails on
       negative setup or hold slack or on more than 50 drivers without
       parasitics (a level whose parasitics were not read). Outputs left open,
       the spare cells', have no net to annotate and are listed apart.
     - The functional constraints with ``clk`` cut to 4 ns.
   * - ``check-read-offset``
     - The 120 MHz grade's tile only. For every register on an SRAM's A_DOUT
       bit it times the read path with full clock paths at slow with 5% OCV
       and sign-off's slow parasitics, and takes the register's early clock
       arrival plus CRPR less the SRAM's late one. It fails unless every read
       register is clocked 0.1 to 0.3 ns after its SRAM, on an A_DOUT bit that
       drives anything but one register's D pin, and on more than 50 drivers
       without parasitics, where open outputs (the spare cells') are not
       counted.
     - The 105 MHz tile with its flow's parasitics, whose tree levels SRAMs
       and read registers (0.03 to 0.07 ns). Above the range
       (``check-read-offset-late-fails``), a copy of the grade's routed tile
       whose read registers' leaf buffers are made delay gates
       (``sg13g2_dlygate4sd3_1``), with the same parasitics.
   * - ``check-clock-gates``
     - The low-power revision's register clock gates (``sg13g2_slgcp_1``) on a
       routed level, at slow with 5% OCV, clock uncertainty and sign-off's slow
       parasitics. For every gate it follows the gated clock through buffers
       and inverters and lists the flops behind it with their register groups
       (the RTL name without bit index), its other sinks (a tile's clock pin, a
       lockup latch, further gates) and the setup slack of its enable at the
       gate's GATE pin with the path's startpoint, in a table
       (``clock_gates.rst`` and ``clock_gates.tsv``). A gate inside a clock-gate
       wrapper (``*.u_cell``) counts as instantiated, every other one as
       inferred. It fails when an inferred gate's enable slack is below the
       grade flow's setup margin (0 ns, since the grade's flows set no
       ``SETUP_SLACK_MARGIN``; the revision's tile flow aims 0.05 ns above
       it), when an inferred gate drives more than eight flops, when
       a gate has nothing behind it or no timed enable, when a gated clock
       reaches anything but a clock pin, and on more than 50 drivers without
       parasitics, where outputs that drive nothing and the drivers of port
       nets are not counted.
     - A copy of the tile in which the inferred gate with the least enable
       slack takes its enable through delay gates (``sg13g2_dlygate4sd3_1``),
       one more until it misses by 1 ns without parasitics
       (``check-clock-gates-late-fails``, which must name that gate), and a
       copy in which free-running flops are joined to the gated clock of the
       inferred gate with the most flops until it drives nine
       (``check-clock-gates-fanout-fails``). Both keep the real parasitics.
   * - ``check-floorplan``
     - In CI, holds the placed design and the flow's settings to the plan's
       floorplan and scan targets. For the 120 MHz grade's tile
       (``check-floorplan-120``) it also holds the spare clusters to the plan:
       every cluster has all 20 kinds, every spare is fixed, and no logic cell
       (a standard cell other than a spare, filler, decap, tie cell or antenna
       diode) lies more than 150 um from the centre of its nearest cluster. It
       reports the clusters, the spares by kind and the spare flops' clock
       nets, and leaves the spare flops out of its chain rule.
     - The tile's DEF with the lower SRAM unmirrored; for the grade, the
       tile's DEF without cluster ``band_r00c1``.
   * - ``check-top-floorplan``
     - In CI, takes the top through its floorplan (pad ring, tile placement,
       rows and grid) and holds it to the pad tables of the integration notes
       (14 pads a side in their order, at least three supply pads a side),
       the tiles' corners, orientations and pins facing the spine, the
       keep-outs, and the routing layers (signals up to TopMetal1, TopMetal2
       for supply only).
     - Copies of the floorplan DEF with two pads swapped, a tile unmirrored,
       and a port pin on TopMetal2.
   * - ``check-top-spares-120``
     - In CI, takes the grade's top on to global placement, where the spares
       are placed (a few seconds in the router), and holds its spare clusters
       to the rules of ``check-floorplan-120``.
     - The placed DEF without cluster ``spine_r05c1``.
   * - ``check-gate-rule``
     - The chip's bench on the RTL with the white-box gate assertions bound in
       (Root clock gates above), every run; ``check-gate-rule-eco`` on the
       ECO's copy. In CI and in ``make own-checks``.
     - A copy of the RTL with tile 3's test enable inverted
       (``check-gate-rule-fails``), and one with ``lanes_active`` held high
       (``check-gate-window-fails``).
   * - ``truss_pos-equiv``
     - The equivalence checker proves the top's synthesized netlist equal to
       its RTL, with the tiles and pads compared at their pins, ``clk``,
       ``ev_clk`` and ``spi_sck`` as clocks and no input held, so test mode is
       compared too (scan is stitched only in the layout).
       ``truss_pos_eco-equiv`` does the same for the ECO. The checker's rule
       against glitches on clocks and clears is off for the top: with it on,
       the checker refused the ``res_clk`` divider's clear, which is wired to
       ``rst_n`` through the bypass mux but does not depend on it, and then
       gave no answer because the top has several clocks. Sign-off's
       equivalence check stays the proof of record. In CI and in
       ``make signoff``.
     - A copy of the netlist whose first ``nand2`` is a ``nor2``; the
       companion passes only on a difference found, not on no answer.
   * - ``truss_pos_120_metal-delta-equiv``
     - The equivalence checker proves the grade top's synthesized netlist with
       the metal revision's hand-written delta (``eco/apply_delta.py``, which
       refuses a reference it cannot resolve, a moved pin that is not on the
       net it names, or a loop) equal to the metal revision's RTL.
       ``truss_pos_120_metal-equiv`` proves the metal copy's own synthesis
       equal to that RTL.
     - The delta with the counter's event gate fed from the ID select instead
       of the drop event, which must end with a difference; for
       ``truss_pos_120_metal-equiv``, a nand2 made a nor2.
   * - ``digests-120``, ``mask-list-120``
     - ``scripts/layer_digests.py`` writes the base's per-layer digests, which
       the metal configuration's rebuilt item compares with the committed
       ones, and lists the layers on which the metal revision's chip GDS
       differs from the committed base. It fails on a layer found in one file
       only, a line it cannot read, a missing layer table, a cell or instance
       it cannot flatten and a shape of an unknown kind. ``mask-list-120`` also
       fails when no layer differs.
     - ``digests-120-moved``: a copy of the chip GDS with the lowest nand2 of
       the top cell moved east by one site (0.48 um); the comparison must fail
       on exactly the layers that the cell carries. The same damage is the
       metal configuration's fault ``base_cell_moved``, which must fail its
       rebuilt item.

   * - ``check-tm2-space``
     - ``scripts/check_tm2_space.py`` measures the kit's recommended rule
       TM2.bR, which sign-off does not report, on the chip GDS of the five
       tops: a miss is a pair of merged TopMetal2 edges less than 5.0 um apart
       whose projection on each other is longer than 50.0 um, at least one on
       a part of the layer wider than 5.0 um. It fails on a miss and on a file,
       top cell or layer that it cannot read. It is not in ``make own-checks``
       or the sign-off targets, because every top keeps one known miss (the
       README's Known issues); run tm2-space-1 has its results.
     - ``check-tm2-space-fails``: a small GDS with two 8 um lines 4 um apart
       over 60 um.

Current results, from the clean ``make signoff`` of run clean-signoff-1
(runs/clean-signoff-1.rst) for the frozen design and the ECO, from the grade's
own checks on its base with spares (tile-120-3 and top-120-2, with their
sign-off runs' parasitics) and from the metal revision's own checks on metal-1
(runs/truss_pos_120_metal/metal-1.rst). Each companion run failed on its
damaged input, as it should.

.. list-table::
   :header-rows: 1

   * - Script
     - Run on
     - Frozen design
     - ECO
     - 120 MHz grade, with spares
     - Metal revision
   * - four-state
     - RTL, and the final netlists of both levels
     - pass (33 control outputs of the RTL, 8 sources in the netlists)
     - pass (34 control outputs of the ECO RTL, 8 sources in the netlists)
     - pass (34 control outputs, 8 sources in the netlists)
     - pass (34 control outputs of the metal RTL, 8 sources in the netlists)
   * - scan shift
     - the routed top and tile netlists
     - pass: four chains of 1,371, 1,371, 1,371 and 1,370 flops each shift
       256 bits cleanly
     - pass: four chains of 1,454, 1,454, 1,454 and 1,453 flops, each length equal to the one that the ECO scan stages recorded
     - pass: four chains of 1,454, 1,454, 1,454 and 1,453 flops, and the
       tile's 841; 41 spare flops at the top and 8 in each tile, none used
     - pass: the same chains; no spare flop used
   * - idle power ratio
     - the power checks of the workload and idle runs at both levels
     - pass, 5.0%
     - pass, 5.6%
     - pass, 7.2% (3.390 mW against 47.080 mW)
     - pass, 7.2% (3.390 mW against 47.081 mW)
   * - DC electromigration
     - both levels' grids, from their sign-off runs
     - pass: worst 0.071 of the limit in the tile, 0.154 at the top
       (TopVia2)
     - pass: worst 0.069 in the tile, 0.161 at the top
     - pass: worst 0.074 in the tile, 0.179 at the top
     - pass: worst 0.074 in the tile, 0.179 at the top
   * - utilization
     - both synthesized netlists and the top's floorplan
     - 53.9% (pass)
     - 54.5% (pass)
     - 54.5% (pass)
     - 54.5% (pass, the metal copy's synthesis)
   * - skew and insertion delay
     - the routed tile and top
     - reported (tile ``clk`` 0.68 to 0.81 ns; top ``clk`` registers from
       2.16 ns, tile pins up to 2.70 ns)
     - reported (new flops on new leaves of the built tree)
     - reported; spare flops on ``clk`` 0.545 to 0.667 ns in the tile and
       2.610 to 2.895 ns at the top (the latest of the top's own ``clk``
       flops is a spare), one on ``ev_clk`` at 2.056 ns and one on
       ``spi_sck`` at 1.126 ns
     - reported, the grade's tree
   * - flat timing
     - both levels' final netlists and parasitics, linked flat
     - pass: setup +1.205 ns (func, slow), +0.210 ns (shift, slow), hold
       +0.090 ns (fast)
     - pass: setup +1.212 ns (func, slow), +0.195 ns (shift, slow), hold +0.112 ns (fast)
     - pass: setup +0.287 ns (func, slow, the tiles' read path), +0.617 ns
       (shift, slow), hold +0.098 ns (fast)
     - pass: the same figures
   * - read offset
     - the grade's routed tile, sign-off's slow parasitics
     - 
     - 
     - pass: 0.253 to 0.289 ns (0.1 to 0.3 ns)
     - the grade's tiles
   * - floorplan, spares
     - each level through global placement
     - 
     - 
     - pass: 8 clusters of 20 cells in the tile, farthest logic cell
       123.8 um from a cluster (207.4 um without ``band_r00c1``); 41
       clusters at the top, 39 flops on ``clk`` and one each on ``ev_clk``
       and ``spi_sck``, farthest logic cell 135.3 um (187.1 um without
       ``spine_r05c1``)
     - the grade's base
   * - equivalence of the delta
     - the grade's synthesized netlist with the delta, and the metal copy's
       synthesis, against the metal RTL
     - 
     - 
     - 
     - pass (EQUIVALENT) for both; the companions end NOT-EQUIVALENT
   * - saturation
     - the metal RTL in the simulator
     - 
     - 
     - 
     - pass: 20-drop bursts across the limit and the read sweep, and the
       full run of 65,541 drops from reset; the companion fails on the
       grade's RTL

The read offset now comes within 0.011 ns of the check's upper bound of
0.3 ns on the grade's base with spares, against 0.275 ns on release 1.1's grade
tile. The upper companion was run on release 1.1's grade tile, where the delay
gates gave 0.749 to 0.793 ns.

The clock-gate check belongs to the low-power revision. On the routed tile of
run tile-lp-5 with its sign-off parasitics it passed: 55 inferred gates drive
6 to 8 flops each (404 in all) and the 32 read-register gates 4 each. The
worst inferred enable slack is +0.868 ns, at the two gates of ``u_lane.tag``
whose enable comes from ``rd_en``, against a margin of 0 ns. The companions
failed on that tile as they should: four delay gates took ``clockgate$_36`` to
-1.617 ns with the parasitics, and one spare flop joined to ``clockgate$_1``
made it drive nine.

On the routed top (run top-lp-4) the 153 inferred gates drive 4 to 8 flops
each (1,166 in all), and their worst enable slack is +2.684 ns
(``clockgate$_60``, from the sequencer's ``state``). The tile gates drive their
tile's clock pin alone, and the three spine gates (buffer, search and result)
drive 1, 5 and 8 flops and 65, 61 and 18 inferred gates. Five gates of the
released design drive a clock tree, each of the four event FIFO entry gates
176 flops and the table writer's data gate 140, as they were signed off in
release 1.2. A first version of the check held these to eight flops too and
failed on them, and the limit now applies to inferred gates alone.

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

``make signoff`` rebuilds every level from a clean checkout to GDS (and any
ECO, once there is one), and runs the sign-off command and the own scripts. The design is
signed off when one such run passes at every level together with those
scripts. Until then, each miss stands in ``signoff/pending`` with its figure.
