top-signoff-1: the chip top's first whole sign-off
==================================================

The first whole run on the routed top of top-route-4 (2,980 um die) passed 22
checks, among them slack (+0.797 ns setup, +0.105 ns hold), clocks, electrical,
grid, power, IR drop and LVS, and failed nine::

    ERROR mutants      the bench does not build: %Error-ASSIGNIN: mutated.v:5096:10: Assigning to input/const variable: 'clk'
    FAIL  crossings    7835 crossings with no [[crossing]] entry
    FAIL  routing      32 nets above TopMetal1: clk on TopMetal2 at 1407.000 105.000 um, ...
    FAIL  gatesim      13 of 20 items passed (final netlist, seeds 1 and 3)
    ERROR macros       liberty/sg13g2_IOPadIn: its [[macro]] needs a lib ...
    FAIL  equiv        4 of 960 macro inputs differ from the synthesised netlist: u_tile3/scan_in, ...
    FAIL  rtl          4 of 960 macro inputs differ from the RTL: u_tile3/scan_in, ...
    FAIL  drc          M1Fil.h to M5Fil.h: 30 windows of 800 um under 25%; GFil.d: 18 at the die corners
    ERROR record       runs/signoff.csv has no row for truss_pos

Causes and fixes, in the order they were made:

* The mutants' flattened netlist joined each input port straight to the kit
  pad model's inout pin. The pads now have our own models with the pad pin in
  the direction of its use, and the signal pads their Liberty at each corner.
  The bond pad gets a metal-only timing view and model.
* Every crossing got its scheme and reason in the configuration.
* The ports sat on the bond pads' TopMetal2. The pad ring script now moves each
  signal port's pin to the bond pad's TopMetal1 shape under it.
* The tiles' rewired scan inputs are held in the comparison as inserted scan.
* The gatesim failure was a stale table write at a tile's first clock edge
  from a random start (tile-signoff-2 has the cause); the tile's SRAMs are now
  disabled in reset.
* Density and the corner markers: our own metal fill in the core before the
  kit's (top-fill-1), and the front-end fill kept off the seal ring's corners.
