top-signoff-3: make signoff from a clean checkout
=================================================

``make signoff`` was run in a fresh clone of the repository, with nothing
built. It synthesized and laid out the tile and signed it off (SIGNOFF PASS,
and its figures lay within 2% of runs/signoff.csv, so its ``record`` item
passed), then synthesized and laid out the top to the filled GDS and ran its
whole sign-off::

    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          22 of 22 items passed
    FAIL  record       18 of 20 items passed
            fail excepted_endpoints: 4315, recorded as 4317 (within 0.02)
            fail setup_slack_ns: 0.29917, recorded as 0.53754 (within 0.19)
    SIGNOFF FAIL truss_pos (not signed off): 29 passed; failed: record; open: crossings

The recorded figures of top-signoff-2 came from a layout that the flow had not
rebuilt after the last constraint change (the false path from ``rst_n`` now
runs through the output pads' core pins). The GDS target took the existing
routed database, so synthesis and layout still had the older exception. The
GDS target now brings the layout up to date first. The clean rebuild is the
reference: its slack and exception figures were recorded again from it
(``--only slack,exceptions --record``), and runs/signoff.csv holds them.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-2 (stale layout)
     - top-signoff-3 (clean rebuild)
   * - Synthesized cells
     - 8,119
     - 8,104
   * - Setup slack, worst (func and shift, slow)
     - +0.538 ns
     - +0.299 ns
   * - Hold slack, worst (fast)
     - +0.092 ns
     - +0.094 ns
   * - Power, workload
     - 71.2 mW
     - 71.3 mW
   * - Static IR drop
     - 0.35%
     - 0.34%

``make signoff`` stopped at the top's failure, so the idle power runs and the
own checks did not run in the clean clone; they ran on the layouts of
top-signoff-2 and tile-signoff-2.
