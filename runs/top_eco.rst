Top ECO round on the routed layout
==================================

The first routed top showed hold misses at FF on extracted parasitics, up to -4.3 ps on the
register port inputs ``reg_wdata[19]``, ``reg_wdata[28]``, ``reg_wdata[23]`` and their neighbours,
while sign-off's own hold passed. Nothing after detailed routing repaired them.

The flow now has an ECO stage after routing. The route stage writes the extraction of the routed
layout after saving it, because the extraction drops the router's patches. The ECO stage reads
that SPEF for each corner and looks for hold misses at SS and FF. With a miss, it removes the
fillers, repairs hold within the hold cell share, legalizes with every unchanged cell locked,
destroys the wires of each net on a new, moved or resized cell, routes globally and in detail
again, fills, and extracts the result. Without a miss it passes the routed layout on unchanged.
The final figures, the GDS and the tap check read its results.

In this run the route came out with +0.5 ps of hold at FF, so the stage changed nothing::

   ff before hold_wns_ps 0.5
   changed_cells 0 touched_nets 0

Its DEF and netlist are byte-identical to those of the route. To see the repair branch work, a
scratch copy of the stage ran on the same routed layout with a hold margin of 20 ps:

=========================== ===================== =====================
figure                      routed layout         after the test round
=========================== ===================== =====================
hold WNS SS / FF (ps)       +21.5 / +0.5          +38.3 / +18.7
setup WNS SS (ps)           +9.2                  -2.3
hold cells                  1,717 (1.95%)         6,212 (6.40%)
cells changed / nets wired  0 / 0                 4,811 / 9,210
router violations           0                     0
run time                    about 5 s             15 s
=========================== ===================== =====================

The margin of that test was chosen only to make the round do work, and it cost setup, so it is
not part of the flow. The test does not show how close the round's slack comes to sign-off's on a
layout with real misses.
