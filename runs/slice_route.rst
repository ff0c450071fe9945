Slice layout runs, clock tree to GDS
====================================

Every run below went from the placed slice (synthesized netlist of 10,020 cells, 2,867 registers) through
the clock tree, repair at SS and FF, global and detailed routing, fill and extraction. The flow is pinned to
6 threads. Figures from the flow include its own sign-off margins, which read setup
about 75 to 90 ps worse than the sign-off command does. All figures that touch the register files rest on
their typical-only view and are estimates.


Record 1: detailed route leaves shorts at context file pins
-----------------------------------------------------------

Outline 100 x 67 um (core 98.9 x 65.9 um), as placed before.

What failed. Detailed routing ended with markers at the west edge of the context files, on pins that touch
one of the macro's own M4 supply bars::

    Violations left: 2 Metal Spacing on M4, 2 Short on M4, 1 Lef58EolKeepOut on M4.
      3 at ( 58.42 36.72 ) - ( 58.47 36.74 ): pins or wires hemmed in by obstructions or supply wires
      2 at ( 58.42 53.57 ) - ( 58.47 53.59 ): pins or wires hemmed in by obstructions or supply wires
    violation type: Short   srcs: net:_02895_ net:VSS   bbox = (58.4220, 36.7190) - (58.4410, 36.7210) on Layer M4

The nets were u_ctx_lo rdata_out[27] and waddr_in[2]. In fakeregfile_128x64, 26 of the 210 signal pins
touch a VSS or VDD bar, whose M4 rectangles start 0.048 um inside the macro edge (the 64x64 file has none).

Diagnosis. The pin column (x = 0.012 um in the macro) was not on an M5 track, so the router dropped a V4
via beside the pin and ran an M4 jog into the bar. Fix 1 placed every macro so its pin column lies on an
M5 track. The next route still left 4 markers (u_ctx_hi rdata_out[0], u_ctx_lo waddr_in), now with the
via on the pin: the DEF showed the M4 patch under the via, RECT ( 11 -12 61 12 ) from the pin centre, laid
east into the supply bar for the metal's minimum area.

Fix 2. A 0.6 um strip of M5 routing blockage along each macro's pin column (0.5 um west of the macro edge
to 0.1 um inside it), so every pin is reached on M4 from the west and its wire is long enough by itself.

========================= ==============
run                       router markers
========================= ==============
first route               5
pin column on an M5 track 4
and M5 blockage strip     0
========================= ==============

The fill step also stopped once (DPL-0050, no fillers for LVTN): fill cells of all three flavours are given.


Record 2: outline from the routed area
--------------------------------------

What failed. The clean route of the 100 x 67 um outline reached 47.8% utilization (2,085 um2 of cells and
taps, 1,030 um2 of macros, 6,517 um2 of core), against the specification's 53%. The picture showed the
south-east quarter, under the 64x64 files, holding fill only.

Fix. The floorplan now computes the outline from figures: core = (routed cells without taps + macro area)
/ (0.53 - tap share), at the width to height ratio of 1.49 that keeps the die at 1.2:1, with a stop when
the band west of the macro row falls under 20 um. The first derivation used the figures of this run
(2,042 um2, taps 0.66%) and gave a core of 93.7 x 62.6 um.

Trial at placement density 0.60 instead of 0.70, to clear the 23 gcell edges over the 25% reserve: 5 edges,
but cell area rose by 23 um2 to 53.0% (over by 0.01 points) and setup fell from 30.3 to 26.2 ps. Density
stays at 0.70; the edges still have free tracks and detailed routing was clean.


Record 3: delay cells for hold repair
-------------------------------------

What was seen. At 93.7 x 62.6 um, hold repair took 2,232 cells of BUFx2 and BUFx4 (178 um2, 8.8% of the
standard cell area), under the 10% bar but close to it. Before repair 503 ends missed hold at FF: 175 register
file inputs (to -27 ps), 170 port register D pins (to -49 ps, from the -20 ps input minimum delay), the
output ports (to -13 ps, from the -50 ps output minimum delay), scan enable and scan inputs.

Fix. Hold repair alone may use HB1xp67 to HB4xp67 (R), which the platform's bar on weak cells keeps out of
every other repair. The route stayed clean.

========================= ========== ========= ===== =========== ======== =======
run (core 93.7 x 62.6 um) hold cells hold area share utilization setup SS hold FF
========================= ========== ========= ===== =========== ======== =======
BUFx2 and BUFx4           2,232      178.1 um2 8.8%  52.6%       30.3 ps  6.2 ps
HB delay cells            1,183      91.8 um2  4.7%  51.2%       26.5 ps  3.8 ps
========================= ========== ========= ===== =========== ======== =======

Sign-off (--only slack,electrical,clocks) on the BUFx2 layout passed: setup 118.1 ps, hold 9.6 ps, insertion
153 ps at SS, skew 10.1 ps, port skew 4.0 ps, clock slew 29.4 ps at TT.


Record 4: outline derived again, final layout
---------------------------------------------

With less hold area the outline was derived again from the 93.7 x 62.6 um figures (1,937 um2, taps 0.71%):
core 91.8 x 61.8 um. Cell area grew to 1,974 um2 in the smaller core and utilization reached 53.6%, over the
target. A third derivation from that run's figures (1,974 um2, taps 0.73%) gave the final outline.

================== ============== ===== ===== ======== ======= ======= =========== ==================
outline (core)     cells, no taps taps  util. setup SS hold SS hold FF hold cells  edges over reserve
================== ============== ===== ===== ======== ======= ======= =========== ==================
98.9 x 65.9 um     2,042 um2      1,471 47.8% 18.9 ps  25.7 ps 5.0 ps  BUFx, 8.4%* not read
93.7 x 62.6 um     2,018 um2      1,429 52.6% 30.3 ps  26.8 ps 6.2 ps  BUFx, 8.8%  23
93.7 x 62.6 um, HB 1,937 um2      1,429 51.2% 26.5 ps  26.6 ps 3.8 ps  HB, 4.7%    1
91.8 x 61.8 um, HB 1,974 um2      1,419 53.6% 28.3 ps  21.5 ps 5.6 ps  HB          38
92.6 x 62.1 um, HB 1,960 um2      1,422 52.7% 32.9 ps  27.8 ps 5.3 ps  HB, 5.0%    20
================== ============== ===== ===== ======== ======= ======= =========== ==================

* repair stage alone; the total of that run was not counted.

Final outline: 1,714 sites by 230 rows, core 92.556 x 62.100 um, die 93.636 x 63.180 um (5,916 um2 against
6,697 um2 before), pin band 27.1 um west of the macro row.

Final layout, flow figures (extracted, SS / TT / FF): setup 32.9 / 193.8 / 268.0 ps, hold 27.8 / 15.9 /
5.3 ps, no negative slack. 13,364 cells, 1,422 taps, 1,349 hold cells (97.3 um2, 5.0% of 1,960 um2), 89 clock
buffers, no SLVT cell, 20% LVT. Clock tree at SS: 164.4 to 169.9 ps, 5.5 ps of skew, 37.8 ps slowest edge;
flops 159.9 to 164.3 ps (mean 162.1), port flops 160.5 to 164.0 ps, register file clock pins 160.9 to
166.8 ps. Global routing: no overflow against the tracks, 20 gcell edges (after the last incremental route)
one track into the 25% reserve, along the north edge west of u_ctx_hi and at the mouth of its pin channel.
Router markers 0, antenna violations 0 (the kit has no rules), 78,000 um of signal wire on M2 to M5.

Sign-off, signoff run signoff/oct_slice.toml --only slack,electrical,clocks (PASS, PARTIAL verdict):

======================== ===========================================
figure                   value
======================== ===========================================
setup slack SS/TT/FF     106.7 / 264.2 / 348.3 ps
hold slack SS/TT/FF      33.2 / 20.2 / 10.4 ps
clock insertion SS/TT/FF 157.2 / 117.6 / 95.4 ps
clock skew               9.2 ps
port register skew       4.4 ps
clock pin slew at TT     30.1 ps
items                    slack 36/36, electrical 13/13, clocks 10/10
======================== ===========================================

A rerun from the floorplan with every stamp removed gave a byte-identical DEF and netlist.

Not checked here: routing, drc, lvs, antenna, placement, power and ir of the sign-off command, equivalence
of the final netlist (repair rebuilt cones of logic), and the flat timing with the top.

