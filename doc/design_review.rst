Truss-POS design review
=======================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Each row below is a
fault shown with a failing case, and each was fixed in the plan without easing
a requirement. Rows R1 to R8 are the serious findings of the first review, L1
to L6 its lesser ones, and S1 to S4 the cases of a second review of the fixed
plan. E1 to E6 are the review of the ECO plan, which replaced the fix of R6: the
spine, not the tile, selects each read's correction, and the ECO is a scripted
change on the frozen routed databases. G1 to G4 are the review of the 120 MHz
grade, a new layout of the ECO revision's function with the testbenches locked.
M1 to M5 are the review of the spare cells in the grade's base and of the
metal-only revision of its top. The lesser points of that round were taken into
the plan as they stood: the metal copy is built on the grade's exact RTL, the
metal bench patch changes only the expected ID and adds the saturation run, and
the clusters hold a nand4 and a nor4 for wide detects.

P1 to P3 are the review of the grade's low-power revision, whose goals were
derived from one tile's measured workload breakdown. Its lesser points were
taken into the plan: the spare flops stay as in the grade's base, since their
idle cost was overstated and does not touch the workload goals, the SRAM hold
delay cells stay, since they barely switch in the workload, and the tile goal is
written from its own rule on the unrounded figures (12.26 mW), the top's as
75.72 mW.

Bench runs are named by their ``+test`` plusarg (see the verification plan).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A gate enabled only while the bank reads closes before the level's last
       points reach the best, so an event at (14, 29) is placed at y = 26 or
       below. A sequencer that gates its own clock never wakes for an event
       after idle.
     - serious
     - Enables follow work in flight, from the cycle before the first read to
       the last read plus 10 edges. The comparator and result branches have
       their own conditions, and the wake-up logic is on the free-running
       clock.
     - ``+test=idle`` (lone event at (14, 29) after idle), ``+test=stall``
   * - R2
     - A soft reset with ``ev_clk`` stopped cleared only the FIFO read
       pointer, so stale events were read after release. A soft reset sent as
       an odd-numbered SPI write reset one side of the toggle handshake and
       was replayed for ever.
     - serious
     - The soft reset covers the datapath and FIFO read side, is self-clearing
       and stretched, and resets the FIFO write side asynchronously. The SPI
       handshake, register file and table writer stay on ``rst_n``.
     - ``+test=soft_reset`` (``ev_clk`` running and stopped, odd and even
       number of SPI writes)
   * - R3
     - A reset synchronizer on ``spi_sck`` released only on the first edges of
       the first frame, so the first command after every reset was decoded two
       bits off.
     - serious
     - The SPI frame logic is reset while ``spi_cs_n`` is high and released
       when it falls. ``spi_cs_n`` must be high when ``rst_n`` rises.
     - ``+test=spi`` and ``+test=reset_pin`` (register write in the first frame
       after ``rst_n`` and after a soft reset)
   * - R4
     - ``ev_ready`` counted a frame only at its end and reached the pin several
       ``ev_clk`` cycles late, so a compliant sender overfilled the FIFO in
       every burst. A cut frame followed at once by another merged into one
       false event.
     - serious
     - Frames count from their first byte, ``ev_ready`` leaves room beyond
       every started frame with a stated margin, frames are separated by a low
       byte and start on a rising ``ev_frame``, and frames of the wrong length
       are dropped whole and counted.
     - ``+test=fifo``
   * - R5
     - Words 0 and 1 of a point written by separate frames let a search read a
       sum term that was in neither table (0x00FF to 0x0100 read as 0x0000).
     - serious
     - Table writes are whole points, held and written to both SRAMs of the
       bank at one edge.
     - ``+test=rewrite``
   * - R6
     - The depth correction of the ECO is applied inside the tile, which could
       neither tell the depth of a read nor receive the correction.
     - serious
     - A ``bank_id`` strap gives each tile its depth mapping. The ECO
       re-implements the tile on its frozen outline with a correction input on
       free pin slots of its spine edge, and reroutes the frozen top.
     - Replaced by E1 to E6
   * - R7
     - A serializer on ``res_clk`` shifted at half rate in scan shift. One on
       ``clk`` with ``res_clk`` from the same edge left -0.28 ns of setup
       against the 9.5 ns output budget.
     - serious
     - Serializer on ``clk`` with a phase enable, ``res_clk`` from a
       falling-edge divider 1.5 ``clk`` periods after each data change, a
       phase assertion for the multicycle, and the divider held in reset in
       test mode.
     - Scan shift simulation through all four chains, sign-off timing of the
       ``res_`` ports in ``func`` mode, the ``res_clk`` phase assertion in every
       run
   * - R8
     - At C = 4 the products take four edges, and the stage list of C = 8 gives
       a turnaround of 12 cycles.
     - serious
     - At C = 4 the adder tree and the accumulate merge into one stage, which
       gives 10.
     - A bench assertion on the turnaround at the chosen C, and
       ``+test=workload`` (event interval at most 64 cycles)
   * - L1
     - The final compare to SRAM address budget did not add up and left out
       clock-to-Q and derate.
     - lesser
     - Recomputed in the plan, with the next level's first addresses computed
       in parallel so that the final compare drives only a 2-to-1 select.
     - Sign-off timing in ``func`` mode at the slow corner, flat timing across
       both levels
   * - L2
     - SRAM hold at the slow corner is about 1.0 ns on the address, data and
       bit-mask pins, more than the tile edge flops give.
     - lesser
     - Delay cells on the write path, counted in the tile. The SRAM clock
       stays within 0.5 ns of the tile's mean arrival, so the read path does
       without an advanced SRAM clock.
     - Sign-off hold at the slow and fast corners in both modes, tile level
   * - L3
     - Sign-off's ``utilisation_pct`` counts each tile at its full area (about
       71%) and would read as a miss of the 54% target.
     - lesser
     - The 54% is the plan's own formula, and the two are never compared.
     - Utilization script and the floorplan target check in CI
   * - L4
     - ``res_stall`` cannot stop a result that starts inside the synchronizer's
       window.
     - lesser
     - The interface specification states how many bytes may follow the rise
       and the minimum pulse width.
     - ``+test=stall``
   * - L5
     - In shift mode not every reset pin was controlled by ``rst_n``, so a
       synchronizer or the soft reset could clear flops of a chain while it
       shifts.
     - lesser
     - In test mode every reset pin sees ``rst_n`` alone.
     - Scan shift simulation, four-state reset check, sign-off crossings in
       ``shift`` mode
   * - L6
     - ``ev_ready``, ``stat_irq`` and ``stat_busy`` had no output budget, and
       the event input's hold is about zero at the slow corner.
     - lesser
     - Budgets in the interface specification, capture flops next to the
       event pads with matched routes and delay cells if needed.
     - Sign-off timing of these ports in ``func`` mode at the slow and fast
       corners
   * - S1
     - A table write to an idle tile could be issued before the tile's clock
       started, and nothing held the gate open for the SRAM write edge.
     - serious
     - The table writer requests the tile's clock at least two cycles ahead of
       the write and holds the request for at least three cycles after it.
     - ``+test=spi`` (table load into an idle chip, then a search of those
       points)
   * - S2
     - Gating the result path would stop ``res_clk`` or break its phase.
     - serious
     - The divider and the phase flop are on the free-running clock and on
       ``rst_n`` alone, so ``res_clk`` runs whenever ``rst_n`` is high.
     - The ``res_clk`` phase assertion in every run, ``res_clk`` checked
       running in ``+test=idle`` and ``+test=soft_reset``
   * - S3
     - Scan capture between clock domains was timed in neither mode.
     - serious
     - The shift-mode constraints fix ``test_mode`` at 1 and leave ``scan_en``
       free, so capture across the muxed domains is timed at 25 MHz.
     - Sign-off timing in ``shift`` mode
   * - S4
     - The dropped-frame count had no defined crossing, and a soft reset could
       falsify it.
     - lesser
     - A toggle synchronizer with both ends on ``rst_n`` alone. ``DROPS``
       survives the soft reset. The receiver's frame logic takes the soft
       reset at the falling ``ev_clk`` edge after the second or third rising
       edge after it, so a frame whose ``ev_frame`` fell before the soft
       reset is still counted and the toggle's input never changes between
       edges. A soft reset that takes effect before the falling edge after
       the first rising edge after the one at which ``ev_ready`` rose at the
       end of the previous reset may reset the frame logic at once, so such
       a frame may not be counted and the toggle's input may change between
       edges; the interface specification states this window as a limit
       (Event input, Release windows). The frame logic, the FIFO write side,
       ``ev_ready`` and the toggle leave every reset at the same ``ev_clk``
       edge, released by one synchronizer. The frozen design of
       release 1.0.1 takes the soft reset on its frame logic at once and
       loses a drop that falls in the last two ``ev_clk`` cycles before the
       soft reset.
     - ``+test=soft_reset`` (after an odd and an even number of drops, and in
       every part with the mend, drops whose ``ev_frame`` falls at steps of a
       third of an ``ev_clk`` cycle up to edge ``S``); no run puts a soft
       reset in the window just after a release
   * - E1
     - The first level-3 read got a stale or late correction. With level-1
       winner (10, 14), bank 0's first level-3 point is at depth 1 or 3
       depending on the final compare of level 2. Registered a cycle early
       beside the read command, the correction took the wrong depth in three of
       four banks. Passed through the compare, it reached the tile pin at about
       4.3 ns against 3.81 ns and loaded the critical select.
     - serious
     - The spine prepares the first read's correction for both survivors and
       registers the selected one on the SRAMs' sampling edge, with the 2-to-1
       select driven by a copy of the final compare. The tile captures it on its
       read register's edge.
     - ``+test=correction`` (four directed level-3 events whose survivors give
       every bank another depth, a different correction per depth, each event
       sent alone and back to back), sign-off timing of ``truss_pos_eco``
   * - E2
     - The new flops were left out of the scan chains. Cones copied from a
       separately synthesized netlist bring plain flops or hang scan flops off
       a chain without a way out, and the frozen chains still shift cleanly.
     - serious
     - Every new flop becomes a scan flop and is stitched into its level's
       chain in placement order by breaking one scan-in net, with the chain
       lengths updated.
     - Scan shift simulation on both ECO netlists with each chain's new
       length, sign-off hold at the fast corner on the new scan nets
   * - E3
     - A correction written in mid-event gave a result of neither set. In
       levels 1 and 2 at depth 2, point A (-1,000, read at step 3) beats
       B (-1,060, step 12) with the old and the new ``DEPTH_CORR2`` (+100),
       but with the write landing at step 8, B gets -960 and wins. A bench
       that accepts either outcome fails a correct design or checks nothing.
     - serious
     - Each slot copies the four registers when it issues its first level-1
       read. The interface specification bounds that read by what is seen at
       the ports, so that every event's set is known.
     - ``+test=correction_writes`` (writes landing at every step of a lone
       event's search, and writes in mid-traffic, each event checked exactly
       against the model with the set of its start)
   * - E4
     - The top could not swap the tile's master in place, because the changed
       tile has 16 more pins.
     - lesser
     - The four instances are recreated under the same names, origins and
       orientations and reconnected by pin name, and listed with the reason.
     - The ``[frozen]`` check of ``truss_pos_eco``
   * - E5
     - Resizing and refill contradicted a frozen placement. A resized start
       cell grows and is moved by the legalizer, and a full refill removes
       every start filler.
     - lesser
     - Start cells are locked at their size, repair uses new buffers on new
       nets, and fillers are removed only where new cells go.
     - The ``[frozen]`` check of ``score_tile_eco`` and ``truss_pos_eco``
   * - E6
     - The new flops had no clock tree. Cones copied from a netlist taken before
       clock-tree synthesis tie the new flops to the root, about one insertion
       delay early, which breaks the port-register skew rule and shifts the
       frozen flops' hold.
     - lesser
     - The new flops are connected to nearby leaf buffers, with a leaf buffer
       added where none has room.
     - Sign-off clocks and slack checks of ``score_tile_eco`` and
       ``truss_pos_eco``, the clock report script on both ECO layouts
   * - G1
     - The read path had no margin at 8.333 ns, and the skew meant to close it
       could be neither made nor checked. At slow the SRAM takes 7.72 to
       7.74 ns from clock to A_DOUT with derate, and with 0.34 ns setup of the
       scan read register and 0.3 ns uncertainty the timing-only run left
       +0.022 ns on all 512 read registers, less than placement moves it.
       The tree builder takes no per-sink target, its 0.15 ns bound levels
       SRAMs and registers, and the clock report only reports.
     - serious
     - A twin of each SRAM's tree inverter drives one leaf per eight read
       registers, so the registers are clocked a planned 0.15 to 0.3 ns after
       their SRAM. Their paths into the lane pay for it (+1.123 ns in the
       timing-only run). A_DOUT drives the D pin alone.
     - ``make check-read-offset`` (every read register at least 0.1 ns after
       its SRAM at slow with OCV), its companion ``check-read-offset-fails``
       on the 105 MHz tile, sign-off's setup slack at slow of
       ``score_tile_120``
   * - G2
     - The tile clock offset came from a withdrawn figure and ignored SRAM
       hold. A tile clock built 0.8 ns later than the spine's would miss the
       SRAMs' A_ADDR hold (0.85 to 1.38 ns at slow) by about 0.6 ns on every
       address pin, and hold repair would land after the final select on the
       turnaround path.
     - serious
     - No tile clock offset is assumed. Any offset is bounded by setup both
       ways and by hold at slow and fast (0.29 ns later, 0.35 ns earlier in
       the timing-only run), the tile's ``rd_`` minimum input delay rises by
       it, and hold delay goes only on the select's data inputs.
     - ``make check-flat-timing`` on the grade at slow and fast in both
       modes, hold at the SRAM pins in the timing-only run and on the grade's
       layout (top-120-1), the clock report (``make check-clocks``) with
       falling-edge registers timed at their own edge
   * - G3
     - The result-link budget left out uncertainty, OCV and hold. The plan let
       data and ``res_clk`` differ by 3.0 ns, which ignores the 0.3 ns
       uncertainty and the OCV of two 8 to 9 ns paths, so a layout with data
       2.5 ns behind ``res_clk`` fits it and fails sign-off by about 0.6 ns. The hold side
       was not stated, and a larger ``res_clk`` driver moves it.
     - serious
     - Both bounds at the pins, in the plan's derivation. Late data may
       trail the early ``res_clk`` rise by 2.70 ns plus CRPR (setup, slow),
       early data may come 4.12 ns plus CRPR before the late rise (hold,
       slow and fast). The ``res_clk`` driver is sized from both margins.
     - Sign-off's port timing of ``res_data`` and ``res_valid`` against
       ``res_clk`` at slow and fast on ``truss_pos_120``
   * - G4
     - The interface specification would describe the 105 MHz part. A board
       budgeted on its 14.3 ns from a data change to the ``res_clk`` rise and
       4.8 ns from the rise to the next change fails on the 120 MHz part,
       which gives 12.5 and 4.17 ns.
     - serious
     - Cycle behaviour and testbenches stay locked. The interface
       specification gets a section for the grade with each changed figure:
       ``clk`` 120 MHz (8.333 ns), ``res_clk`` 60 MHz (16.666 ns), 12.5 ns
       and 4.17 ns on the result link, ``stat_irq`` and ``stat_busy`` within
       8.333 ns, about 115 ``clk`` cycles for the SPI frame that a soft reset
       needs, and 1.875 M events/s.
     - The interface specification's section 120 MHz grade, the bench run at
       8.333 ns in sign-off's bench check of ``score_tile_120`` and
       ``truss_pos_120``
   * - M1
     - The metal change would be checked against a rebuilt base, not the
       signed-off one. No database or GDS is committed, so the frozen
       comparison takes make's rebuild of the base on both sides. A tool
       update or a shared script that moves one cell of the base passes every
       check, and seven masks are drawn for a base that was never signed off.
       The tiles are not compared at all.
     - serious
     - Per-layer digests of the base's tile and chip GDS are committed with
       their generator when the base is signed off, and the metal
       configuration's rebuilt item compares the rebuilt base with them.
     - Sign-off's rebuilt item of ``truss_pos_120_metal``, and its fault
       ``base_cell_moved`` (one cell of the chip GDS moved by one site), which
       must fail it; ``make digests-120-moved``
   * - M2
     - 300 spares could not put a cluster within 150 um of every cell. The
       top's cell area is the spine and two channel arms, about 1.43 mm2. A
       150 um radius covers a 212 um square, so about 36 clusters are needed,
       and 25 clusters leave spine cells 176 to 194 um and channel cells up to
       400 um from a spare.
     - serious
     - The grid is sized from each region's area at a pitch of about 200 um:
       41 clusters at the top, 8 in a tile.
     - ``make check-top-spares-120`` and ``make check-floorplan-120``, which
       measure the largest distance from a logic cell to a cluster on each
       level's placed design and fail above 150 um, with their companions
       (one cluster deleted)
   * - M3
     - A netlist comparison gives a patch far larger than the spares. After
       resynthesis only register names match, so comparing netlists flags the
       whole incrementer behind ``DROPS`` and the read-data register behind
       the whole read mux, about 100 mux2 against about 40 on the die.
     - serious
     - The delta is written by hand on the base netlist's own nets, and the
       equivalence check proves the base netlist with the delta equal to the
       patched RTL before any layout. The layout script applies that delta.
     - ``make truss_pos_120_metal-delta-equiv`` and its companion, and
       sign-off's equivalence of ``truss_pos_120_metal`` against the patched
       copy's synthesis
   * - M4
     - Spare flops existed only on the spine's ``clk``. A fix in the frame
       checks (``ev_clk``) or the command decode (``spi_sck``) that needs a
       flop would either cross into ``clk`` without a synchronizer or add a
       tree sink, which the frozen clock tree forbids. A tile's only clock is
       its gated ``clk``.
     - serious
     - The cluster nearest the event receiver has its flop on ``ev_clk``, the
       one nearest the SPI slave on ``spi_sck``, the tile's on the tile's
       ``clk``. A fix that uses a spare flop stitches it into its chain in the
       same change.
     - The clock report (``make check-clocks``), which lists the spare sinks
       per clock, and the scan check, which lists the spares and fails on a
       used spare flop outside a chain (companion ``check-scan-spare-fails``)
   * - M5
     - A full-length saturation run breaks the bench's time. 65,535 dropped
       frames at one per ``ev_clk`` period take 1.31 ms, about 160,000
       ``clk`` cycles, in every RTL, netlist and mutant run.
     - serious
     - The saturation run deposits ``DROPS`` near 0xFFFF through the
       simulator and drives about 20 drops across the limit. One full-length
       run from reset is among make's own checks of the metal revision,
       outside CI.
     - ``make check-metal-saturation`` with its companion on the grade's RTL,
       and ``make check-metal-saturation-full``
   * - P1
     - The enable rule would have left the largest groups ungated. A gate's
       enable is timed at the gate's clock pin, which leads its flops' clock
       by the gate (0.3 to 0.6 ns at slow), so an enable that arrives with its
       data always has less slack than the data. A rule of enable slack
       against data slack drops the table write strobe and the running-best
       compare, and what is left saves about 0.5 of the tile's 1.30 mW.
     - serious
     - Each inferred gate's enable setup slack at the gate, at slow with OCV
       and uncertainty, must be at least the grade flow's setup margin (0 ns);
       a group that misses it keeps its multiplexer or has its enable retimed.
     - ``make check-clock-gates``, which lists every gate with its fanout and
       enable slack and fails below the margin (companion: a gate's enable
       behind delay cells), and sign-off's timing
   * - P2
     - An enable on the read register without its gate puts a multiplexer on
       ``A_DOUT``. The register reloads at every edge, so gating it needs an
       RTL enable, and if the gate were dropped to keep the offset
       construction, synthesis would build the enable as a hold multiplexer.
       The read path needs 8.30 of 8.333 ns before the offset, and a mux2_1
       adds about 0.25 ns.
     - serious
     - The read register is left out of inference. It is gated only by gates
       that the RTL places, which are themselves the offset element, and the
       enable and the gates are added or dropped together.
     - The floorplan check's read-pin rule (every ``A_DOUT`` pin drives one
       flop's D pin and nothing else), seen to fail on copies with a
       multiplexer input there (``check-read-pins-fails``), and the
       read-offset check
   * - P3
     - One gate cannot drive a wide group. sg13g2_slgcp_1's output has a
       0.3 pF limit, the 128 read-register clock pins alone load about
       0.38 pF, and buffering below one gate across 784 um adds about 0.6 ns.
       Clones made in layout have no equivalence hint.
     - serious
     - Synthesis infers gates with a limit of 8 to 16 flops, so every gate
       comes from synthesis, sits beside its flops and has its hint.
     - ``make check-clock-gates`` (at most eight flops a gate, companion with
       nine), and the equivalence checks at both levels

The same work found these sound: the bank hash at every clamped centre (16, 4
and 9 points per bank), the two-slot schedule (58 to 59 cycles per event at
C = 8 and 116 at C = 4), the frame and field widths, the pad counts per side,
the core and die sizes, and the slack of the SRAM read path. The ECO round found
the pin window (16 pins in 13.4 of 27 um), the cycle budget of the subtract and
the 18-bit preload range (-98,303 to +32,767) sound. The grade's round found the
throughput in cycles, the arithmetic of the periods, the full-cycle and
half-cycle spine paths, the crossings, the event and SPI budgets, shift mode,
read-register hold and power, IR and EM sound. The metal-only round found the
tile's spare spacing, the frozen keeps and the count of seven masks sound.
