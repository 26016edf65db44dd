T1: trial clock tree, global route and a script check of the later stages
=========================================================================

The stages after placement (clock tree, post-tree repair, global route, detailed route, fill, GDS)
were first run on copies of earlier placements: P2's database with the current repair, then the
placement of 22:14 (the RTL of P3). The aim was the 3.0 ns insertion limit to every flop and macro
clock pin.

The tree is a clkbuf_16 spine from the ``clk`` pin at the south edge centre, with row drivers,
trunk nodes every millimetre and leaves from the tree builder on the tap nets. Worst insertion at
ss_100C_1v60, by tree version:

======================================  ================  ====================
tree                                    at placement (ns)  at global route (ns)
======================================  ================  ====================
trunk, rows and taps                    4.52
row drivers at the root, taps bypassed  4.03
6 columns a driver, 50 / 200 um         3.57              4.48
risers to each row                      3.43              4.45
trunk nodes every 1 mm (committed)      4.12              4.60
======================================  ================  ====================

``scripts/insertion_delay.tcl`` on the committed tree after post-tree repair::

    corner        flop min  flop mean  flop max  macro max  port deviation
    ss_100C_1v60  0.886     3.434      4.122     2.990      2.221
    tt_025C_1v80  0.516     1.990      2.426     1.730      1.294
    ff_n40C_1v95  0.360     1.371      1.686     1.190      0.878

The check exits 1 with 4,958 misses on this tree.

Each clkbuf_16 stage costs 0.35 to 0.9 ns at the slow corner. At global route a 3 mm clock net
showed 1.2 to 1.5 ns of wire delay and up to 3.2 ns of slew, even on met3 to met5. The correlator,
solver and coarse-search clock gates each serve sinks up to 3 mm apart, so they sit at the root and
add 0.35 to 0.7 ns to every branch below them, and the tree builder's leaf levels add 0.7 to
1.1 ns more.

After post-tree repair, setup on ``clk`` was -0.10 ns and hold at ff_n40C_1v95 +0.10 ns. Global
route had no overflow, but setup fell to -1.71 ns (TNS -384 ns) and hold to -0.35 ns, with 12
antenna violations left after five repair rounds. Detailed routing was therefore not run for a
result. A two-iteration detailed route, fill and GDS stream checked the scripts only: 44,618
router violations after two iterations, about ten minutes an iteration, and a GDS with 773,784 via
instances.

What follows:

* The plan allows a group to stay ungated where its gate breaks the insertion budget. The next
  tree gives each band its own gate beside its sinks, or leaves the three wide groups ungated.
* Wider or double-spaced routes for the spine on met4 and met5.
* Detailed routing only once global route holds setup within a few tenths of a nanosecond.
