Top clock and repair on the views of the placed slice
=====================================================

The first top runs behind the tree read the slice views written from the placed slice, which had
no clock tree of its own. Its ``core_clk`` pin presented 1,488 fF at SS. The tap buffer (BUFx24)
drove it with a slew of 850 to 1,100 ps, so the tap arrived about 700 ps after the core_clk pin at
SS, with 150 to 190 ps between its early and late arrival::

   htree_tap0/Y (BUFx24_ASAP7_75t_L)   1488.60 fF   slew 844.75   224.68 ps
   u_slice0/core_clk                                 wire 193.21 ps, arrival 1101.17 (late, SS)

The spine had to be delayed by some 300 ps to meet the slices, which put every top register over
the insertion target, and the early-late window at the taps left both directions of the slice
boundary short of hold at both corners. Hold repair could not close them without giving up setup
and stopped at its buffer limit.

The slice flow then delivered views of the routed slice with its own tree: a clock pin of 2.5 fF
and a latency of 139 to 157 ps (SS) in its clock-tree arcs. The top flow reads that latency and
needed no change.

=============================== ============================ ===========================
figure                          views of the placed slice    views of the routed slice
=============================== ============================ ===========================
slice clock pin (fF, SS)        1,488                        2.5
tap arrival late (ps, SS)       705 to 710                   240 to 249
insertion (ps, SS / FF)         741 / 505                    419 / 241
skew (ps, SS / FF)              41 / 54                      18 / 17
hold WNS at repair (ps, SS/FF)  -138.6 / -142.1              +3.3 / +4.1
hold cells at repair            3,428 (4.76%)                1,404 (2.06%)
=============================== ============================ ===========================

Figures from the placed slice's views are superseded. Those from the routed slice's views hold
for the views with the checksums in the final run's record, and change when the slice changes.
