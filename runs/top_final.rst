Top to GDS on the routed slice's views
======================================

The top ran from floorplan to a merged GDS in about four minutes on four threads (six in
detailed routing): scan, placement, the H-tree and the trees behind the gates, repair at SS and
FF, global route with a last repair, detailed route, filler cells, extraction and the stream. It
read a copy of the slice's views and GDS taken from one slice run, with these checksums (MD5)::

   4de5c2e6e130361c6ca6b6433211cd3b  oct_slice.lef
   4137c3a4e69d62b170f21160e6b04ebd  oct_slice_ss.lib
   31f1e0e00e2d78b23330e8c86e9db694  oct_slice_ff.lib
   64e1dcb603e667a1517cd0064ac5ae0c  oct_slice.gds
   0e108c8e849823882e8fcd1a4117e8d9  oct_top.v (synthesis)
   6feaa86280a0ed8e9a324f4436098536  func.sdc

Two runs of the same inputs gave the same figures.

Scan. 9,472 flops were swapped for scan flops and 12 synchronizer stages were kept off the
chains. Chains 32 to 34 hold 3,132, 3,130 and 3,131 core_clk flops, chain 35 holds 79 reg_clk
flops.

Clock. The trunk has two buffers and a root driver. Each branch has a root, a node and a tap
buffer. The spine's tree has 364 buffers for 9,359 registers, the always-on tree 4 for 40, and
the reg_clk tree 9 for 85. The chains behind the spine gate and the always-on buffer are 5 and 10
BUFx2 long. The slice's own latency, from its view, is 139 to 157 ps at SS and 84 to 97 ps at FF.

Results, from extracted parasitics unless marked:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - setup WNS / TNS (ps)
     - +32.8 / 0
     - +229.2 / 0
     - met
   * - hold WNS / TNS (ps)
     - +6.9 / 0
     - -4.3 / -22.5
     - met
   * - insertion, core_clk pin to any register (ps)
     - 418.9
     - 241.1
     - 595 at most
   * - skew over the domain, slices included (ps)
     - 18.1
     - 16.6
     - 100 at most
   * - tap spread, layout timer (ps)
     - 2.7
     - 1.6
     - 10 at most
   * - tap spread, tap check (ps)
     - 2.8
     - 1.8
     - 10 at most
   * - routed H-tree branch lengths (um)
     - 132.34 to 134.06 (1.72)
     -
     - equal
   * - H-tree wire on M6 and M7
     - 99.2 to 99.4%
     -
     -
   * - overflow at global route
     - none over the physical tracks (1,318 gcell edges above the 25% reserve)
     -
     -
   * - router violations
     - 0
     -
     - none
   * - hold cells
     - 1,667, 135.1 um2, 1.86%
     -
     - under 10%
   * - standard cells
     - 52,830, 7,263.9 um2 (fillers, decaps, taps left out)
     -
     -
   * - SLVT share at placement
     - 0%
     -
     - 28% at most
   * - wire
     - 500,006 um, 567,683 vias
     -
     -

At global route, after its repair: setup +29.7 ps (SS), hold +3.2 ps (SS) and +2.3 ps (FF).

The hold misses left at FF after extraction are the register port inputs ``reg_wdata[19]``,
``reg_wdata[28]``, ``reg_wdata[23]`` and their neighbours on ``u_reg_host.held_wdata``, by up to
4.3 ps. They were met on the global routes.

Not run: the shift mode, flat timing across both levels, the sign-off command, DRC and LVS of the
merged GDS, and any repair after detailed routing. The slice's figures come from its own view, so
paths inside the slice are not in these slacks.
