top-fill-1: own metal fill in the core
======================================

The first chip GDS (the routed top with the tiles, the seal ring, the kit's
metal fill and our Activ and GatPoly fill) passed every global density rule of
the kit's density deck, but 30 of its 800 um windows over the core were short of
the 25% minimum on Metal1 to Metal5 (4 on Metal1, 3 on Metal2, 6 on Metal3, 3
on Metal4 and 14 on Metal5)::

    Violated rules are : {'M1Fil.h', 'M5Fil.h', 'M3Fil.h', 'M2Fil.h', 'M4Fil.h'}
    M1Fil.h (1200,400) - (2000,1200)    19.76%
    M3Fil.h (1200,800) - (2000,1600)    18.51%
    M5Fil.h (1200,800) - (2000,1600)    18.20%

The spine is mostly rows of filler cells, whose Metal1 is only the rails, and
the tiles' lane bands and the channel carry little routing above Metal2. The
kit's metal fill draws 1 um squares 2 um apart in that space, which left 10 to
17% of Metal1 and Metal5 there.

``flow/truss_pos/fill_metal.py`` now fills Metal1 to Metal5 in the core before
the kit's fill runs. It works on 100 um tiles, four threads, and adds fill only
to tiles whose metal covers less than 35% (the global minimum), so that the
dense parts around the pads keep their margin to the 60% global and 75% window
maxima. Every shape of the layer, of any datatype, is kept 0.42 um away from the
fill (MFil.c), and TRANS 1 um (MFil.d). The fill is boxes of 1 to 4 um (MFil.a1
and MFil.a2) at least 0.42 um apart (MFil.b), on the 5 nm grid. On Metal1 the
first pattern is a 4 x 2 um strip in every row, centred between the rails, since
all rows of the top and the tiles lie on one 3.78 um grid. The routing layers
take 3 um squares first, then 1.2 um, then 1 um squares at four offsets,
because via pads cut their free area into narrow pieces. The kit's fill then
fills whatever is left. Run after the kit's fill, our fill found room for only
0.02 to 0.05 mm2 a layer, because 2 um gaps leave 1.16 um after the spacing on
both sides. The Activ and GatPoly fill now runs last and
skips fill cells when it collects cell outlines, so its squares are the same as
before (28,560 Activ, 9,580 GatPoly).

.. list-table::
   :header-rows: 1

   * - Layer
     - Global before
     - Global after
     - Lowest window before
     - Lowest window after
   * - Metal1
     - 40.43%
     - 48.05%
     - 19.76%
     - 40.0%
   * - Metal2
     - 38.23%
     - 40.55%
     - 21.14%
     - 28.3%
   * - Metal3
     - 43.64%
     - 46.71%
     - 18.51%
     - 28.5%
   * - Metal4
     - 45.45%
     - 49.28%
     - 20.48%
     - 29.0%
   * - Metal5
     - 41.03%
     - 47.86%
     - 18.20%
     - 31.7%

The deck lists only failing windows, so the lowest window after the fill was
counted from 100 um tiles over the same 800 um windows at a 400 um step (this
count gives 19.8% for Metal1 before, as the deck does). The densest window after
the fill is 57.4% (Metal4), against the 75% maximum. TopMetal1 and TopMetal2
(42.44% and 45.52%), Activ (38.49%) and GatPoly (16.13%) did not change. The
density deck (``run_drc.py --density_only``) then passed::

    ✅ --- KLayout DRC Check Passed: No DRC violations detected in the layout. --- ✅

Our fill takes about 2.5 minutes on four threads and the kit's fill about 6.
A first version with only the 3 um and 1.2 um squares also passed, with its
lowest windows 1.2 to 2.4 points above the minimum on Metal2 to Metal4. The 1 um
squares at four offsets raised them by another 2 points.

The kit's main deck, without the extra rules, ran on the whole filled GDS with
the tables ``metal1``, ``metaln``, ``metalnfiller``, ``offgrid`` and ``angle``
(``--mp=4``, 23 minutes). The metal and fill tables gave no marker. The only
rule broken was an off-grid one, on pin shapes that the fill does not touch::

    Violated rules are : {'metal1_pin_Offgrid'}

Its 8,204 markers lie on 2,078 Metal1 pin shapes inside the kit's SRAM bit-line
driver (RM_IHPSG13_1P_BLDRV) and two of the kit's I/O clamp cells, and the GDS before
any fill has the same shapes. The extra rules (MFil.a1, MFil.b, MFil.d) are not
in this installation of the kit, so they were not run. A check in KLayout of the
merged fill of each layer, the kit's and ours, found no fill narrower than 1 um,
wider than 5 um or closer than 0.42 um to other fill.

Not checked in this run: the rest of the main deck, LVS and the router's checks
on the filled GDS, which come with the next sign-off run. The trial GDS was built
on the layout of the 2.98 mm die. The make targets take the core from the
floorplan, so the fill follows the 2.97 mm die of the frozen RTL.
