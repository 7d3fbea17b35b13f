top-extra-drc-1: the kit's whole DRC runset and the strict antenna deck on the top
===================================================================================

Both ran outside CI on the chip GDS of top-signoff-3 (seal ring and fill),
which differs from the final layout (top-signoff-4) by the four reset bypass
muxes and their buffering only.

The kit's runner (``run_drc.py --mp=2 --no_density``, density being in
sign-off) took 2 h 27 min. Its tables ran to the end and gave two rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where and why
   * - ``metal1_pin_Offgrid``
     - 8,204
     - 1,024 in each of the eight SRAMs and 12 in the I/O cells' clamps
       (``sg13g2_Clamp_P15N15D``, ``sg13g2_Clamp_N15N15D``): pin shapes
       inside the kit's own macro and pad layouts, off the 5 nm grid. None
       is in the project's own drawing.
   * - ``Pad.fR_M2`` to ``Pad.fR_TM2``
     - 820
     - A recommended rule (7 um of metal exit from a pad opening), broken
       where the kit's bond pad meets its I/O cell on every pad. Sign-off
       notes these markers and does not count them.

Its run of the extra rules alone (the ``sg13g2_maximal`` table, 15 threads)
was stopped by the kernel for lack of memory after 2 h 27 min, with two
sign-off runs beside it, and gave no result. Sign-off's own ``drc`` check runs
the kit's main and extra rules on the top (863 rules with density, in six
extra parts, ``[decks] extra_rules`` left at its default), and it passed with
no marker on the final layout of top-signoff-4 and on the clean rebuild, so
the extra rules are held by every whole sign-off run of the top. The kit's
runner was not run again.

The strict antenna deck of the kit's notes (the kit's antenna deck with a
diode counted only where it joins the gate's own net below the measured
layer) took 40 minutes and gave no marker in any of its 31 rules.

What stays open: the 8,204 off-grid pin markers lie inside the kit's SRAM and
I/O layouts and cannot be fixed in this design; the 820 Pad.fR markers come
from the kit's bond pad against its I/O cell and are a recommended rule.
