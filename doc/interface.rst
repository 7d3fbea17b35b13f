Truss-POS interface
===================

Truss-POS receives the 16 row and column sums of an 8x8 photosensor array for
each gamma event, finds the table point with the highest Poisson
log-likelihood in three search levels, and sends the position, depth, score,
energy and timestamp of that point. This page gives everything that is seen at
the chip's ports and registers, fully enough to build a testbench from. The
floorplan, clocking and the reasons behind the numbers are in the plan.

All counts of cycles below are of ``clk`` (105 MHz, 9.523 ns) unless another
clock is named. The 120 MHz grade runs ``clk`` faster, and the figures that
change with it are given under 120 MHz grade. Bit 0 is the least significant
bit of every field.

Signal ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Side
     - Dir
     - Clock
     - Function
   * - ``ev_clk``
     - west
     - in
     - own
     - event link forwarded clock, 50 MHz, may stop between frames
   * - ``ev_frame``
     - west
     - in
     - ``ev_clk``, both edges
     - high for each byte of an event frame
   * - ``ev_data[7:0]``
     - west
     - in
     - ``ev_clk``, both edges
     - event bytes; scan inputs 0 to 3 on ``ev_data[3:0]`` in test mode
   * - ``ev_ready``
     - west
     - out
     - ``ev_clk`` rising
     - room for one more whole event
   * - ``res_clk``
     - east
     - out
     - ``clk`` / 2
     - result link forwarded clock, 52.5 MHz
   * - ``res_valid``
     - east
     - out
     - ``res_clk``
     - high for each byte of a result
   * - ``res_data[7:0]``
     - east
     - out
     - ``res_clk``
     - result bytes; scan outputs 0 to 3 on ``res_data[3:0]`` in test mode
   * - ``res_stall``
     - east
     - in
     - asynchronous
     - receiver asks for no new result
   * - ``spi_sck``
     - north
     - in
     - own
     - SPI clock, 25 MHz at most, low between frames
   * - ``spi_cs_n``
     - north
     - in
     - ``spi_sck``
     - SPI frame select, active low
   * - ``spi_mosi``
     - north
     - in
     - ``spi_sck`` rising
     - SPI data in, most significant bit first
   * - ``spi_miso``
     - north
     - out
     - ``spi_sck`` rising
     - SPI data out, most significant bit first
   * - ``stat_irq``
     - north
     - out
     - ``clk``
     - interrupt, ``IRQ_STATUS`` and ``IRQ_ENABLE`` have a common bit
   * - ``stat_busy``
     - north
     - out
     - ``clk``
     - an event is held anywhere in the chip
   * - ``clk``
     - south
     - in
     - own
     - core clock, 105 MHz (25 MHz in scan shift)
   * - ``rst_n``
     - south
     - in
     - asynchronous
     - chip reset, active low
   * - ``scan_en``
     - south
     - in
     - static
     - scan shift enable
   * - ``test_mode``
     - south
     - in
     - static
     - scan test mode

Every signal port has its own I/O pad. The ten outputs of the east side
drive 10 pF each, and the other outputs are specified for 10 pF as well. There
are 24 supply pads. The plan gives their number per side and the integration
notes their order.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget outside the chip
   * - ``ev_data``, ``ev_frame``
     - ``ev_clk`` at its pin, both edges
     - input delay 2 ns minimum, 5 ns maximum
   * - ``ev_ready``
     - ``ev_clk`` at its pin, rising
     - output delay 8 ns maximum, 0 ns minimum
   * - ``res_data``, ``res_valid``
     - ``res_clk`` at its pin, rising
     - output delay 9.5 ns maximum, 0 ns minimum, 10 pF
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sck`` at its pin, rising
     - input delay 45% of the period (18 ns at 25 MHz)
   * - ``spi_miso``
     - ``spi_sck`` at its pin, rising
     - output delay 45% of the period (18 ns at 25 MHz)
   * - ``stat_irq``, ``stat_busy``
     - none
     - asynchronous levels, at the pin within one ``clk`` period of their
       launch
   * - ``res_stall``, ``rst_n``
     - none
     - asynchronous, synchronized on chip

In scan shift the test equipment drives every input with an input delay of
2 ns minimum and 10 ns maximum, and samples every output with an output delay
of 10 ns maximum into 10 pF, all against ``clk`` at its pin. The scan inputs are
``ev_data[3:0]`` and the scan outputs ``res_data[3:0]``.

120 MHz grade
-------------

The 120 MHz grade is a second part with the function of the ECO revision, in
the same package with the same pads and pinout. Its ``clk`` runs at 120 MHz in
normal operation, and everything on this page holds for it as written, with the
figures below in place of those that follow from the period of ``clk``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Released part
     - 120 MHz grade
   * - ``clk``
     - 105 MHz (9.523 ns), 25 MHz in scan shift
     - 120 MHz (8.333 ns), 25 MHz in scan shift
   * - ``res_clk``
     - 52.5 MHz
     - 60 MHz (16.666 ns)
   * - ``ev_clk``
     - 50 MHz
     - 50 MHz
   * - ``spi_sck``
     - 25 MHz at most
     - 25 MHz at most

.. list-table::
   :header-rows: 1

   * - Figure
     - Section
     - Released part
     - 120 MHz grade
   * - ``res_clk`` rise after a data change (1.5 ``clk`` periods)
     - Result output
     - 14.3 ns
     - 12.5 ns
   * - next data change after a ``res_clk`` rise (0.5 ``clk`` periods)
     - Result output
     - 4.8 ns
     - 4.17 ns
   * - ``stat_irq`` and ``stat_busy`` at the pin after their launch (one
       ``clk`` period)
     - Port timing
     - 9.523 ns
     - 8.333 ns
   * - SPI frame of 24 ``spi_sck`` cycles that a soft reset needs, counted in
       ``clk`` cycles
     - Tile operation
     - about 100
     - about 115
   * - sustained event rate at the limit of 64 cycles per event
     - Result output
     - 1.64 M events/s
     - 1.875 M events/s

The port budgets of Port timing are given in ns and stay as they are, since
they belong to the board and the receiver. Every other window on this page
(reset, release, soft reset, stall and the search bounds) is given in clock
cycles or edges and stays the same count in the grade. A count of ``clk`` or
``res_clk`` cycles therefore takes 12.5% less time than in the released part,
and a count of ``ev_clk`` or ``spi_sck`` cycles takes the same time. The
registers are those of the ECO revision, and ``ID`` reads 0x7105 as in the
released part.

Metal revision
--------------

The metal revision is the 120 MHz grade after a change made in metal only. Its
ports, cycle behaviour, clocks, registers and table layout are those of the
grade, with two differences in the registers.

``DROPS`` saturates. It counts dropped frames from 0 after ``rst_n`` up to
0xFFFF and then holds 0xFFFF until the next ``rst_n``. A soft reset clears it
in neither revision. Every dropped frame still sets ``IRQ_STATUS.drop``,
whether or not the count has reached 0xFFFF.

``ID`` reads 0x7107. Bits 15:8 of ``ID`` name the part (0x71) and bits 7:0
its revision, and the metal revision differs from the grade's 0x7105 in bit 1
alone.

Every dropped frame is counted, at every spacing that the event input allows.
A frame ends at the earliest one byte after it starts and the next frame starts
at the earliest one byte after that, so at most one frame is dropped in each
``ev_clk`` period (20 ns at 50 MHz), and the count on ``clk`` (8.333 ns) sees
each of them. A read of ``DROPS`` that meets a dropped frame returns the count
before that frame or the count after it, and once the count is 0xFFFF it
returns 0xFFFF either way.

Low-power revision
------------------

The low-power revision of the 120 MHz grade (``truss_pos_120_lp`` with its tile
``score_tile_120_lp``) has the metal revision's ports, cycle behaviour, clocks,
registers and table layout, and its ``ID`` reads 0x7107 as the metal
revision's does, since ``ID`` names the register-level function. Only the way
registers are clocked inside the chip changed. Its die, pad ring, pad
assignment and tile places are the grade's.

Event input
-----------

The sender forwards ``ev_clk`` and drives ``ev_data`` and ``ev_frame`` so that
one byte is captured at every edge of ``ev_clk``. The byte captured at a rising
edge comes before the byte captured at the following falling edge.

An event frame is 22 bytes with ``ev_frame`` high on each of them. A frame
starts at a byte with ``ev_frame`` high whose preceding byte had ``ev_frame``
low, so it may start on either edge. At least one byte with ``ev_frame`` low
must separate two frames.

The 16 sums ``n0`` to ``n15`` (``n0`` to ``n7`` are the row sums and ``n8`` to
``n15`` the column sums, 10 bits each) are packed into a 160-bit word ``W`` with
``n_i`` at ``W[10i+9:10i]``. Bytes 0 to 19 of the frame are ``W[7:0]``,
``W[15:8]`` and so on up to ``W[159:152]``. Byte 20 is ``timestamp[7:0]`` and
byte 21 is ``timestamp[15:8]``.

For example, sums ``n0 = 0x155``, ``n1 = 0x0AA`` and all others zero give the
bytes ``0x55 0xA9 0x02 0x00 ...``.

``ev_ready`` is high when the event FIFO (four events) has room for one whole
event beyond every frame that has already started. The sender samples ``ev_ready`` at rising edges of ``ev_clk``. A frame is
accepted when ``ev_ready`` was high at the frame's first byte or at one of the
two rising edges of ``ev_clk`` before it, so a sender may start a frame up to two
``ev_clk`` cycles after it last sampled ``ev_ready`` high. Since frames are at
least 11.5 ``ev_clk`` cycles apart and ``ev_ready`` falls within two cycles of
the first byte of the frame that fills the FIFO, a sender that keeps to this
rule never loses an event.

``ev_clk`` may stop between frames once four rising edges have followed a
frame's last byte. A frame's event, or its drop, reaches the ``clk`` side only
after those edges.

A frame is dropped whole and counted in ``DROPS`` when

* it starts while it would not be accepted by the rule above,
* ``ev_frame`` falls after fewer than 22 bytes, or
* ``ev_frame`` stays high for more than 22 bytes.

Every dropped frame is counted once, at the byte at which ``ev_frame`` falls.
``DROPS`` and ``IRQ_STATUS.drop`` show it within 10 ``clk`` cycles after that
byte, and ``stat_irq`` one cycle later. A frame whose ``ev_frame`` falls before
a soft reset takes effect is counted in the same way. One whose ``ev_frame``
falls less than one and a half ``ev_clk`` cycles after it may or may not be
counted, and one that falls later is not. When edge ``S`` comes before the
falling ``ev_clk`` edge after the first rising edge after the one at which
``ev_ready`` rose at the end of the previous reset, a frame whose ``ev_frame``
fell before ``S`` may also not be counted. The frozen design of release 1.0.1 is the
exception: there a dropped frame whose ``ev_frame`` falls in the last two
``ev_clk`` cycles before a soft reset takes effect is not counted.

Every dropped frame also sets ``IRQ_STATUS.drop``. Bytes with ``ev_frame``
high that follow a reset without a rising ``ev_frame`` are ignored and not
counted.

Result output
-------------

``res_clk`` is ``clk`` divided by two from a divider on the falling edge of
``clk``. It is low while ``rst_n`` is low, starts once the ``clk`` domain has
left reset (see Release windows under Resets), and then runs, including during a
soft reset. ``res_data`` and ``res_valid`` change only on the
rising edge of ``clk`` that lies half a ``clk`` period after a rising edge of
``res_clk``, so ``res_clk`` rises 1.5 ``clk`` periods (14.3 ns) after every data
change and the next change comes 0.5 ``clk`` periods (4.8 ns) after that rise
(see 120 MHz grade for that part's times). The receiver samples ``res_data``
and ``res_valid`` at the rising edge of
``res_clk``.

A result is 64 bits, sent as 8 bytes, most significant byte first, with
``res_valid`` high on each of the 8 bytes. At least one byte with ``res_valid``
low separates two results. ``res_data`` is zero when ``res_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:59
     - ``x``
     - column of the best point, 0 to 31
   * - 58:54
     - ``y``
     - row of the best point, 0 to 31
   * - 53:52
     - ``z``
     - depth layer of the best point, 0 at the entrance face
   * - 51:40
     - ``energy``
     - sum of the 16 input sums, shifted right by 2
   * - 39:16
     - ``score``
     - score of the best point, signed
   * - 15:0
     - ``timestamp``
     - the event's timestamp

Results leave in the order in which their frames were accepted. A lone event
on an idle chip has its result start 98 to 104 ``clk`` cycles after the last
byte of its frame; with two events in flight the interval between results is
about 58 cycles.

``res_stall`` is asynchronous and is synchronized by two ``clk`` flip-flops. No
result starts while the synchronized ``res_stall`` is high, and a result that
has started always completes. After ``res_stall`` rises, at most the rest of the
current result and one whole further result can be sent. ``res_stall`` must be
held high or low for at least two ``res_clk`` cycles to be seen.

SPI
---

``spi_sck`` idles low (SPI mode 0 for the host's output). The host changes
``spi_mosi`` while ``spi_sck`` is low, and the chip samples it at the rising
edge of ``spi_sck``. The chip changes ``spi_miso`` just after a rising edge of
``spi_sck``, and the host samples it at the next rising edge. Bits are sent
most significant first. Rising edges are numbered from 1 in each frame. A frame
ends when ``spi_cs_n`` rises, which discards any partial command.

.. list-table::
   :header-rows: 1

   * - Frame
     - Edges
     - Content of ``spi_mosi``
     - Takes effect
   * - register write
     - 24
     - ``1``, ``address[6:0]``, ``data[15:0]``
     - after edge 24
   * - register read
     - 32
     - ``0``, ``address[6:0]``, 8 bits ignored, 16 bits ignored
     - data on ``spi_miso`` at edges 17 to 32
   * - table write
     - 152
     - ``1``, ``7'h7F``, point address ``[15:0]``, word 0 ``[63:0]``, word 1 ``[63:0]``
     - after edge 152

In a read frame the host samples ``data[15]`` at edge 17 and ``data[0]`` at edge
32. The chip needs the eight ``spi_sck`` periods of the dummy byte to fetch the
register, so ``spi_sck`` must keep to its 25 MHz limit there. ``spi_miso`` is low at all other times, while ``spi_cs_n`` is high and
while ``rst_n`` is low. Bits after the last edge of a frame are ignored.

A register write reaches the register file within 8 ``clk`` cycles after edge
24. A table write is written to both SRAMs of its bank within 16 ``clk`` cycles
after edge 152. Both are far shorter than any following frame, so successive
writes are never merged or lost.

The point address of a table write is ``{4'b0, z[1:0], y[4:0], x[4:0]}``. The
host must send bits 15:12 as zero, and the chip ignores them.

Registers
---------

Registers are 16 bits wide. Reads of a reserved or unused address return zero,
and writes to it are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - R
     - 0x7105
     - design identifier (0x7107 in the metal revision)
   * - 0x01
     - ``CTRL``
     - W
     - 0
     - bit 0 ``soft_reset``, self-clearing, reads as 0
   * - 0x02
     - ``STATUS``
     - R
     - 0
     - bit 0 ``busy`` (as ``stat_busy``), bit 1 FIFO not empty, bit 2 slot 0 in use, bit 3 slot 1 in use, bit 4 result pending
   * - 0x03
     - ``DROPS``
     - R
     - 0
     - number of dropped frames, wrapping at 16 bits (saturating at 0xFFFF in the metal revision)
   * - 0x04
     - ``IRQ_STATUS``
     - R, W1C
     - 0
     - bit 0 ``drop``, set by every dropped frame
   * - 0x05
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit 0 enables ``drop`` onto ``stat_irq``
   * - 0x08
     - ``DEPTH_CORR0``
     - RW
     - 0
     - correction of depth layer 0, two's complement (ECO revision)
   * - 0x09
     - ``DEPTH_CORR1``
     - RW
     - 0
     - correction of depth layer 1, two's complement (ECO revision)
   * - 0x0A
     - ``DEPTH_CORR2``
     - RW
     - 0
     - correction of depth layer 2, two's complement (ECO revision)
   * - 0x0B
     - ``DEPTH_CORR3``
     - RW
     - 0
     - correction of depth layer 3, two's complement (ECO revision)
   * - 0x7F
     - ``TABLE``
     - W
     - 
     - table write frame (see SPI)

The frozen revision has no ``DEPTH_CORR`` registers. There, 0x08 to 0x0B are
reserved, read as zero and ignore writes.

When a dropped frame sets ``IRQ_STATUS.drop`` in the same cycle as a write of 1
clears it, the bit stays set. ``stat_irq`` is
``|(IRQ_STATUS & IRQ_ENABLE)``, registered on ``clk``. ``stat_busy`` is high
while the event FIFO is not empty, a slot holds an event, or a result is
waiting or being sent. It rises within 16 ``clk`` cycles after the last byte
of an accepted frame and falls within 8 ``clk`` cycles after the last byte of
the last result. A frame enters the event FIFO after its last byte, so a frame
being received or dropped does not raise ``stat_busy``. Register bits not named in the table read as zero, and so does
``TABLE``.

Response table
--------------

The table holds a mean light response for each of 32 x 32 positions ``(x, y)``
at 4 depth layers ``z``. A point holds sixteen 7-bit log-means ``L0`` to ``L15``
and a 16-bit sum term ``S``, which are fixed-point versions of the means
``mu_i`` of the 16 sums:

* ``L_i = min(127, max(0, round(16 * ln(mu_i))))``, with halves rounded up
* ``S = min(65535, round(16 * (mu_0 + ... + mu_15)))``

The scale of 16 is the same for both, so the chip's score
``sum(n_i * L_i) - S`` is 16 times the Poisson log-likelihood of the thesis
plus a term that is equal for all points of one event (equation 3.23 in
section 3.5 of L. S. Jorge, *Processamento de sinais em FPGA para a determinação
da posição de interação do fóton gama em detectores cintiladores monolíticos de
sistemas PET*, doctoral thesis, IRD/CNEN, 2017). It is a signed 24-bit number.

Word 0 of a point is ``{S[7:0], L7, L6, ..., L0}`` with ``L_i`` at bits
``[7i+6:7i]`` and ``S[7:0]`` at bits ``[63:56]``. Word 1 is
``{S[15:8], L15, ..., L8}`` in the same way.

Each point lives in one bank, ``b = {x[1]^x[2], y[1]^y[2]} ^ z``, at SRAM
address ``{y, x}``. Bank ``b`` is the tile ``u_tile<b>``. Word 0 is held in the
tile's lower SRAM and word 1 in its upper SRAM. A table write writes both words
of a point in one clock cycle.

A search read of a point that is being rewritten returns either the whole old
point or the whole new one; which of the two is free.

Search
------

For each event the chip searches three levels. Each level's centre comes from
the previous level's best point.

.. list-table::
   :header-rows: 1

   * - Level
     - Points
     - Order
   * - 1
     - ``x = 2 + 4c``, ``y = 2 + 4r`` for ``c``, ``r`` in 0 to 7, ``z = 2``
     - ``8r + c``
   * - 2
     - centre ``(cx, cy)`` = level-1 best clamped to 3 to 28, ``x = cx + 2k - 3``, ``y = cy + 2j - 3`` for ``k``, ``j`` in 0 to 3, ``z = 2``
     - ``4j + k``
   * - 3
     - centre = level-2 best clamped to 1 to 30, ``x = cx + k - 1``, ``y = cy + j - 1`` for ``k``, ``j`` in 0 to 2, every ``z``
     - by bank, then ``3j + k``

The best point of a level has the highest score. Of equal scores, the point in
the lower-numbered bank wins, and within one bank the point earlier in the
level's order. The result reports the best point of level 3 with its score.

Depth correction (ECO revision)
-------------------------------

The ECO revision adds one correction per depth layer, ``DEPTH_CORR0`` to
``DEPTH_CORR3``, each a 16-bit two's complement number. The correction of a
point's layer is subtracted from its sum term, so the score of a point at depth
``z`` is

.. code-block:: text

   score = sum(n_i * L_i) - (S - DEPTH_CORRz)

A positive correction raises the scores of its layer. The lane starts its
accumulator from ``DEPTH_CORRz - S``, an 18-bit signed number between -98,303
and +32,767, so no table value or correction wraps and the score stays a signed
24-bit number. For example, with ``DEPTH_CORR1`` = 0xFF38 (-200), a point at
``z = 1`` with a sum term of 3,000 scores as if its sum term were 3,200. Levels 1
and 2 read depth 2 only, where ``DEPTH_CORR2`` shifts every score alike, so the
corrections decide between layers in level 3. With all four registers at zero,
every result equals the frozen revision's.

The registers are cleared by ``rst_n`` alone and keep their values through a
soft reset. A write to one of them reaches the register file as any register
write does (see SPI), and never before its edge 24.

Each event is searched with one set of corrections, the four values in force
when the event's first level-1 read is issued. A mixed set could lead the search
to a point that neither set would choose. Suppose that point A (score -1,000) is
read early in level 1 and point B (-1,060) late. With ``DEPTH_CORR2`` raised by
100 between the two reads, B would score -960 and win, although A wins with the
old set (-1,000 against -1,060) and with the new one (-900 against -960).

The first level-1 read of an event cannot be seen at the ports, but it is issued
within these bounds, counted in ``clk`` cycles from the ``ev_clk`` edge that
captures the last byte of the event's frame. A result starts when ``res_valid``
rises for its first byte, and events are numbered from 1 in the order in which
their frames were accepted since the last reset.

.. list-table::
   :header-rows: 1

   * - Case
     - First level-1 read of event k
   * - always
     - at least 8 cycles after the last byte of its frame
   * - the result of event k - 1 started before that byte, or k = 1
     - at most 18 cycles after that byte
   * - otherwise
     - at most 32 cycles after the later of that byte and the start of the
       result of event k - 2 (that byte alone for k = 2)

So a write whose edge 24 comes no later than the last byte of an event's frame
is used by that event, and a write whose edge 24 comes after the latest first
read in the table is not. An event whose first read may come on either side of
a write's edge 24 uses either the whole old set or the whole new one, and which
of the two is free.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it keeps
     - Ports meanwhile
   * - ``rst_n`` low
     - everything
     - the table contents
     - ``ev_ready``, ``res_valid``, ``res_clk``, ``res_data``, ``spi_miso``, ``stat_irq`` and ``stat_busy`` low
   * - ``CTRL.soft_reset``
     - the event FIFO (both sides), both slots, the lanes, the comparators, the result FIFO and serializer, for 16 cycles
     - registers, ``DROPS``, ``IRQ_STATUS``, the table and a table write in progress
     - ``ev_ready`` and ``res_valid`` low, ``res_clk`` running
   * - ``spi_cs_n`` high
     - the SPI frame logic
     - everything else
     - ``spi_miso`` low

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk`` and another on ``ev_clk``, so the chip leaves reset
within 3 ``clk`` cycles and 3 ``ev_clk`` cycles of its rise. The SPI frame logic
needs no synchronizer, because ``spi_sck`` only runs inside a frame.
``spi_cs_n`` must be high when ``rst_n`` rises, and the first SPI frame may
start at once.

A soft reset takes effect at a rising edge of ``clk`` that we call ``S``. It is
the fourth rising edge after edge 24 of the ``CTRL`` write frame, or the fifth
when edge 24 comes within a flip-flop's setup time of a ``clk`` edge.
``ev_ready`` falls just after edge ``S``. The soft reset holds the datapath and
the event FIFO's write side for 16 cycles, and ends at edge ``S + 16``. A result
that is being sent is cut off at the next data change of the link, at most two
``clk`` cycles after ``S``, and the receiver must discard the partial result
(``res_valid`` falls before its eighth byte). The event FIFO's write side is
cleared whether or not ``ev_clk`` runs. A frame in progress when a reset ends
is ignored up to its end and is not counted.

Release windows
~~~~~~~~~~~~~~~

Each clock domain leaves reset at an edge of its own clock, and the first
transfer at its ports is accepted within the window below. No transfer is
accepted before the lower bound, and one is always accepted from the upper
bound on. Edges are rising edges of the named clock, numbered from 1 after the
reference. For ``rst_n`` the reference is its rise. For a soft reset it is edge
``S`` for the ``clk`` datapath and edge ``S + 16`` for ``ev_clk``. The port
logic of the ``clk`` domain (the ``res_clk`` divider, the link's output
flip-flops, the registers, ``stat_irq`` and ``stat_busy``) is reset by
``rst_n`` alone. A soft reset holds only the datapath behind it, so ``res_clk``
keeps running and ``res_valid`` and ``stat_busy`` show the datapath's state.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset
     - Seen at
     - Lower bound
     - Upper bound
   * - ``clk``
     - ``rst_n``
     - first rise of ``res_clk``
     - falling edge after edge 2
     - falling edge after edge 3
   * - ``ev_clk``
     - ``rst_n``
     - ``ev_ready`` rises, first byte of the first accepted frame
     - ``ev_ready`` at edge 3, frame from the falling edge after it
     - ``ev_ready`` at edge 4, frame from the falling edge after it
   * - ``spi_sck``
     - ``rst_n``
     - SPI frames
     - edge 1 of the first frame whose ``spi_cs_n`` falls after ``rst_n`` rises
     - the same edge
   * - ``clk`` datapath
     - soft reset
     - first result (``res_valid`` and ``stat_busy`` low before)
     - edge ``S + 19``
     - edge ``S + 19``
   * - ``ev_clk``
     - soft reset
     - ``ev_ready`` rises, first byte of the first accepted frame
     - ``ev_ready`` at edge 3, frame from the falling edge after it
     - ``ev_ready`` at edge 4, frame from the falling edge after it
   * - ``spi_sck``
     - soft reset
     - SPI frames
     - not reset, frames work throughout
     - not reset

The upper bound is one edge later than the lower one wherever the reset
crosses into the domain asynchronously. When ``rst_n``, or the end of the soft
reset at edge ``S + 16``, comes more than a flip-flop's recovery time before
the domain's edge 1, the release is at the lower bound. Closer to edge 1, the
first synchronizer stage may miss that edge, and the release moves to the upper
bound. The soft reset reaches the ``clk`` datapath from a ``clk`` flip-flop, so
that window is exact.

For example, with ``rst_n`` rising 3 ns after a rising edge of ``ev_clk``,
``ev_ready`` is low at rising edge 2 and rises at rising edge 3. A frame whose
first byte comes at the falling edge after rising edge 3 is accepted, and so is
one that starts at rising edge 4 (the first edge at which a sender sees
``ev_ready`` high). A frame whose first byte comes at rising edge 3,
where ``ev_ready`` is still low, is dropped and counted in ``DROPS``. A frame
that starts before the rising edge at which ``ev_ready`` rises is ignored and
not counted, after ``rst_n`` and after a soft reset in which ``ev_clk`` runs.

The event side's FIFO write side, ``ev_ready`` and frame logic leave every
reset at the same rising edge of ``ev_clk``, released by one synchronizer.
When its first stage misses edge 1, all of them leave reset one edge later,
and the example above holds relative to the edge at which ``ev_ready`` rises.
In every part but the frozen design of release 1.0.1, the frame logic takes a
soft reset only just after a falling edge of ``ev_clk``, the one that follows
the second or third rising edge after edge ``S``, or as early as edge ``S``
when ``S`` comes before the falling edge after the first rising edge after the
one at which ``ev_ready`` rose at the end of the previous reset. When
``ev_clk`` has no rising edge at all from edge ``S`` to the end of the soft
reset, the write side is still cleared, the frame logic is not reset and keeps its idle state,
and the edges of the window count from the first rising edge of ``ev_clk``. A
frame that starts before ``ev_ready`` rises is then dropped and counted. The
frozen design resets its frame logic with the write side, so there such a
frame is ignored and not counted.

In the ``clk`` domain the synchronizer lets go just after edge 2, and the
``res_clk`` divider, which runs on the falling edge, is the first flip-flop to
move. Before that, ``res_clk`` is low, and so are ``res_valid``, ``stat_irq``
and ``stat_busy``. In a soft reset, ``res_valid`` and ``stat_busy`` are low from
edge ``S + 3`` until edge ``S + 19`` at least. No port shows the datapath's
release at ``S + 19`` directly, since the first event that can reach the datapath
after a soft reset is still on the event link then (the event side leaves reset
after ``S + 16`` and a frame lasts 11 ``ev_clk`` cycles). Its first result is
sent as for any lone event.

After each reset, the port accepts its next transfer at the first chance:

* ``ev_ready`` rises within 4 ``ev_clk`` cycles after the reset ends, and a
  frame may start at the first rising edge at which it is high,
* the first SPI frame after ``rst_n`` or after a soft reset works normally, and
  a frame may run across a soft reset,
* a result is sent as soon as its search ends.

Test mode
---------

With ``test_mode`` high, every flip-flop is clocked by ``clk``, every reset pin
follows ``rst_n`` alone, and ``res_clk`` is held low. With ``scan_en`` also high,
the four scan chains shift in from ``ev_data[3:0]`` and out at
``res_data[3:0]``, one bit per ``clk`` cycle at up to 25 MHz. ``test_mode`` and
``scan_en`` must be low in normal operation. In test mode the other outputs
carry no specified values.

Partition ``score_tile``
------------------------

The chip contains four copies of the hardened partition ``score_tile``. Each
holds one table bank and its scoring lane. The partition's ports are the
interface that chip integration connects.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Timing
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - the tile's gated branch of ``clk``
   * - ``rst_n``
     - in
     - 1
     - asynchronous assert
     - datapath reset
   * - ``bank_id``
     - in
     - 2
     - static
     - bank number, tied per instance
   * - ``rd_en``
     - in
     - 1
     - straight to the SRAMs
     - read the point at ``rd_addr`` at this edge
   * - ``rd_addr``
     - in
     - 10
     - straight to the SRAMs
     - ``{y, x}`` of the point
   * - ``rd_first``, ``rd_last``
     - in
     - 1 each
     - registered at the edge
     - first and last read of a level
   * - ``rd_slot``
     - in
     - 1
     - registered at the edge
     - event slot of the read
   * - ``wr_en``
     - in
     - 1
     - registered at the edge
     - write a whole point
   * - ``wr_addr``
     - in
     - 10
     - registered at the edge
     - ``{y, x}`` of the point
   * - ``wr_data``
     - in
     - 128
     - registered at the edge
     - ``{word 1, word 0}``
   * - ``cnt_data``
     - in
     - 80
     - registered at the edge
     - eight 10-bit sums of the current half
   * - ``rd_correction``
     - in
     - 16
     - registered at the edge
     - correction of the read point's depth (ECO revision)
   * - ``best_valid``
     - out
     - 1
     - registered
     - the lane's best point of a level is on ``best_*``
   * - ``best_slot``
     - out
     - 1
     - registered
     - its slot
   * - ``best_score``
     - out
     - 24
     - registered
     - its score
   * - ``best_x``, ``best_y``, ``best_z``
     - out
     - 5, 5, 2
     - registered
     - its position
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - 
     - scan chain of the tile
   * - ``scan_out``
     - out
     - 1
     - 
     - scan chain of the tile

Tile operation
~~~~~~~~~~~~~~

The figures here are for eight channels per lane (``C = 8``). Edges are rising
edges of the tile's ``clk``, and a value "at edge ``t``" is the one that edge
samples. A read is made by holding ``rd_en`` high at edge ``t``, where the SRAMs
sample ``rd_addr``. The lane then takes the read's sums from ``cnt_data`` in two
halves, one at each of the next two edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Input
     - Value
   * - ``t``
     - ``rd_en``, ``rd_addr``
     - high, and ``{y, x}`` of the point
   * - ``t``
     - ``rd_first``, ``rd_last``, ``rd_slot``
     - first or last read of its level, and the read's event slot
   * - ``t + 1``
     - ``cnt_data``
     - ``n0`` to ``n7`` of the read's event, channel ``i`` at bits ``[10i+9:10i]``
   * - ``t + 1``
     - ``rd_correction`` (ECO revision)
     - correction of the read point's depth
   * - ``t + 2``
     - ``cnt_data``
     - ``n8`` to ``n15``, in the same way

Reads must be at least two edges apart, so the halves of two reads never
overlap. Each input is looked at only at the edges in the table, so
``rd_addr``, ``rd_first``, ``rd_last`` and ``rd_slot`` may carry anything while
``rd_en`` is low, and ``cnt_data`` anything outside a read's two halves. In the
ECO revision the lane preloads ``rd_correction - S`` in place of ``-S``, and the
frozen tile has no ``rd_correction`` port. At ``C = 4`` a point takes four
cycles, the bus carries four sums (``n0`` to ``n3`` at ``t + 1`` up to ``n12``
to ``n15`` at ``t + 4``), and reads are at least four edges apart.

A level is a series of reads of one slot. Its first read has ``rd_first`` high
and its last read ``rd_last`` high, and a level of one point has both on the
same read. Every level must start with ``rd_first``, and the slot may start its
next level with the read after its ``rd_last`` read. The lane keeps a running
best for each slot, so the levels of the two slots may overlap and their reads
may be interleaved in any order, one at a time or in blocks. The reads of one
slot never change the other slot's best. The chip's sequencer never
interleaves two levels, but the tile gives the same results when its reads are
interleaved.

Each point scores ``sum(n_i * L_i) - S`` (see Response table), with the
correction of Depth correction added in the ECO revision. The best point of a
level is its read with the highest score, and of equal scores the earlier read
of the level wins. When the level's ``rd_last`` read is at edge ``t``, its
result is on the outputs from edge ``t + 8``:

.. list-table::
   :header-rows: 1

   * - Output
     - From edge ``t + 8``
   * - ``best_valid``
     - high for one cycle, low again from edge ``t + 9``
   * - ``best_slot``
     - ``rd_slot`` of the level
   * - ``best_score``
     - the best score, signed
   * - ``best_x``, ``best_y``
     - ``rd_addr[4:0]`` and ``rd_addr[9:5]`` of the best read
   * - ``best_z``
     - ``bank_id ^ {x[1]^x[2], y[1]^y[2]}``, the depth of the point that the bank
       holds at ``{y, x}``

``best_slot``, ``best_score`` and the position change only at the edges where
``best_valid`` is high. In every other cycle they hold the last level's result,
and they are zero from a reset until the first result after it. Two levels that
end on reads two edges apart give two pulses of ``best_valid`` two edges apart.
The tile's clock must run until edge ``t + 9`` at least, for ``best_valid`` to
fall.

A table write is made by holding ``wr_en`` high at edge ``e`` with ``wr_addr``
and ``wr_data``. The tile holds the write and writes both SRAMs at the first
edge after ``e`` at which ``rd_en`` is low, so at ``e + 1`` or ``e + 2``, and
the tile's clock must run until then. A read never waits for a write. A read of
the written point returns a whole point as follows, and reads of other points
are not affected.

.. list-table::
   :header-rows: 1

   * - Read of the written point at edge
     - Returns
   * - ``e + 1`` or earlier
     - the old point
   * - ``e + 2`` or later
     - the new point, until the next write to it

Only one write may be pending at a time. The next write may come at edge
``e + 2``, or at ``e + 1`` when ``rd_en`` is low there.

The tile's ``rst_n`` is the datapath reset, which a soft reset also asserts.
It is asserted asynchronously, and ``best_valid`` and every ``best_*`` output go
low at once. The reset drops every read in flight, both slots' running bests
and a write that has not reached the SRAMs yet, and the table keeps its
contents. A level gives its result only when ``rst_n`` stays high from its
first read through edge ``t + 8``. While ``rst_n`` is low, ``rd_en`` and ``wr_en`` are
ignored. The first edge at which ``rst_n`` is high may carry a read or a write,
and the first read of each slot after the reset must have ``rd_first`` high. A
table write reaches the tile within 16 cycles after its SPI frame ends, and a
soft reset needs a further SPI frame of at least 24 ``spi_sck`` cycles (about
100 ``clk`` cycles), so in the chip a soft reset never meets a write that is
still pending in a tile.
