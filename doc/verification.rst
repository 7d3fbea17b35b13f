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
       after the reset ends.
     - R3
   * - ``+test=soft_reset``
     - ``CTRL.soft_reset`` in mid-traffic with ``ev_clk`` running and stopped,
       after an odd and an even number of SPI writes, and after an odd and an
       even number of dropped frames. A frame in progress when the reset ends
       is ignored, ``res_clk`` keeps running, and each port is used at its
       first chance after the reset ends.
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

Known weaknesses
----------------

The mutant check passes at both levels, and every survivor was given a better
test where one can exist. Two survivors of the tile (a write address bit stuck
at 1, and a write that ignores a colliding read) are now caught by the
``busy_write`` part of the ``rewrite`` run. The survivors below cannot be seen
at the chip's ports, for the reason given, and stay listed here.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no port shows it
   * - A tile's root clock gate held open in func mode
     - It only adds clock edges to a tile that holds still, which costs power.
       The idle power figure is the check that would show it.
   * - The SPI clock mux's test-mode input stuck at 1
     - It changes ``spi_miso`` only in test mode, where the specification
       leaves that output open. The scan shift simulation covers the mux.
   * - The first stage of the clk reset synchronizer never reset
     - The clk domain then leaves reset one edge earlier. The specification
       allows up to 3 cycles, so no test can fail it, and the metastability
       protection it removes does not show in a zero-delay simulation. The
       specification gives no exact release edge, which is a gap.
   * - A slot's registered next-level address overwritten by the other slot's
       final compare
     - A slot only waits for the lanes while the other slot reads, and then
       starts within two edges of that slot's last read, eight edges before
       that slot's final compare writes. 442 such starts over all runs had
       none in between.
   * - A tile's best x of slot 1 cleared by a slot 0 update, and ``best_slot``
       stuck at 0
     - Both need the two slots' reads interleaved within one level, which the
       sequencer never does, or a tile-level bench, which the project does not
       have. The chip reads ``best_slot`` only in an assertion.
   * - Registers that lose their reset (the winner's y, the tile's write data
       and running best score)
     - Each is always written before it is used.
   * - A tile's ``best_y`` loaded every cycle
     - The chip samples it only when ``best_valid`` is high.
   * - The constant of the test-mode ``res_data`` mux inverted
     - It inverts the tile's scan output, which the RTL ties low until the
       chains are stitched, and only in test mode.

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
* The top's bench now holds 12 runs, which is as many as the sign-off
  command's bench takes, so a further run must replace or join one.
* The project's own equivalence target at the top (``make truss_pos-equiv``)
  ends without a proof, both for the frozen and the ECO netlist, on the
  clear of the ``res_clk`` divider flop. It is not part of CI; sign-off's
  equivalence check passes at both levels.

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
     - A copy of the RTL in which ``stat_busy`` has lost its reset.
   * - ``check-scan-shift``
     - Traces each of the four chains in the top's routed netlist, from
       ``ev_data[k]`` through the top's flops, lockup latches and ``u_tile<k>``
       (in the tile's routed netlist) to ``res_data[k]``, and counts its flops.
       It then simulates both netlists in ``shift`` (``test_mode`` and
       ``scan_en`` high, ``clk`` at 25 MHz) and shifts 256 random bits through
       all four chains together. Each bit must leave at ``res_data[k]`` exactly
       the traced length later, in one polarity. ``check-scan-shift-tile`` does
       the same for the tile's own chain (``scan_in`` to ``scan_out``).
     - The tile's netlist with the first scan flop's scan enable tied low.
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
       at the register clock pins of each clock (``clk``, ``ev_clk``,
       ``spi_sck``, ``res_clk``), on the routed databases. The tile is
       reported first, and at the top every tile clock pin counts as the
       tile's registers at their own arrival plus the pin's. ``res_clk``
       clocks nothing inside, so its arrival at its port is given. Before the
       clock tree exists the script fails with "no clock tree yet".
     - The tile's placed database, which has no clock tree.
   * - ``check-flat-timing``
     - Times the chip flat, because the top's sign-off sees each tile only
       through its Liberty view. The top's final netlist is linked with the
       tile's for each ``u_tile<k>``, every level's extracted parasitics are
       read (the tile's under its instance path), and each mode is timed at
       the slow and fast corners in a session of its own. It prints WNS, TNS
       and hold per mode and corner and the five worst endpoints, and fails on
       negative setup or hold slack or on more than 50 drivers without
       parasitics (a level whose parasitics were not read).
     - The functional constraints with ``clk`` cut to 4 ns.
   * - ``check-floorplan``
     - In CI, holds the placed design and the flow's settings to the plan's
       floorplan and scan targets.
     - The tile's DEF with the lower SRAM unmirrored.
   * - ``check-top-floorplan``
     - In CI, takes the top through its floorplan (pad ring, tile placement,
       rows and grid) and holds it to the pad tables of the integration notes
       (14 pads a side in their order, at least three supply pads a side),
       the tiles' corners, orientations and pins facing the spine, the
       keep-outs, and the routing layers (signals up to TopMetal1, TopMetal2
       for supply only).
     - Copies of the floorplan DEF with two pads swapped, a tile unmirrored,
       and a port pin on TopMetal2.

Current results, from the clean ``make signoff`` of run clean-signoff-1
(runs/clean-signoff-1.rst). Each companion run failed on its damaged input, as
it should.

.. list-table::
   :header-rows: 1

   * - Script
     - Run on
     - Frozen design
     - ECO
   * - four-state
     - RTL, and the final netlists of both levels
     - pass (33 control outputs of the RTL, 8 sources in the netlists)
     - pass (34 control outputs of the ECO RTL, 8 sources in the netlists)
   * - scan shift
     - the routed top and tile netlists
     - pass: four chains of 1,371, 1,371, 1,371 and 1,370 flops each shift
       256 bits cleanly
     - pass: four chains of 1,454, 1,454, 1,454 and 1,453 flops, each length equal to the one that the ECO scan stages recorded
   * - idle power ratio
     - the power checks of the workload and idle runs at both levels
     - pass, 5.0%
     - pass, 5.6%
   * - DC electromigration
     - both levels' grids, from their sign-off runs
     - pass: worst 0.071 of the limit in the tile, 0.154 at the top
       (TopVia2)
     - pass: worst 0.069 in the tile, 0.161 at the top
   * - utilization
     - both synthesized netlists and the top's floorplan
     - 53.9% (pass)
     - 54.5% (pass)
   * - skew and insertion delay
     - the routed tile and top
     - reported (tile ``clk`` 0.68 to 0.81 ns; top ``clk`` registers from
       2.16 ns, tile pins up to 2.70 ns)
     - reported (new flops on new leaves of the built tree)
   * - flat timing
     - both levels' final netlists and parasitics, linked flat
     - pass: setup +1.205 ns (func, slow), +0.210 ns (shift, slow), hold
       +0.090 ns (fast)
     - pass: setup +1.212 ns (func, slow), +0.195 ns (shift, slow), hold +0.112 ns (fast)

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
