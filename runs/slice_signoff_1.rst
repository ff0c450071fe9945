First whole sign-off run of the slice
=====================================

Run ``signoff run signoff/oct_slice.toml -j 6`` on the routed slice of commit 4076c53 (core 92.556 x
62.100 um). The verdict was SIGNOFF FAIL, with 22 checks passed.

What failed. The design check found the top's RTL overriding the slice's parameter, and every check that
builds the testbench at the slice level (gatesim, power, ir, mutants) stopped on the same line::

    FAIL  design       13 of 14 items passed, 27 s
            fail bench/parameters: 8 overrides of the design's parameters: rtl/top/oct_top.sv:358 oct_slice #, ...
    ERROR gatesim      0 of 2 items passed, 49 s
            error synth/build: the bench does not build: %Error-PINNOTFOUND: rtl/top/oct_top.sv:359:6: Parameter not found: 'WINDOW'
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for oct_slice: run once with --record, and commit it

Diagnosis. A hardened block is instantiated with no parameter override, since its layout is built for one
value. The top passed ``WINDOW`` to every slice.

Fix. ``WINDOW`` now stands in the package ``oct_pkg``, which gives the slice's default and the top's
``WINDOW`` register, and the top instantiates the slices plainly (commit d90e994). The design check then
passed alone. The record row is written by the next whole run.

Figures that passed in this run:

==================================== =============================
figure                               value
==================================== =============================
setup slack SS                       106.7 ps
hold slack (worst corner, FF)        10.4 ps
synthesized cells                    10,016
core area, die area                  5,747.7 um2, 5,915.9 um2
cell area                            1,960.3 um2
wire length                          78,009 um
bench desc_per_cycle, head latency   2, 14 cycles
checks passed                        placement, grid, size, structure, equiv, crossings, lvs, routing,
                                     rtl, parasitics, electrical, corners, slack, macros, coverage,
                                     bench, constrained, exceptions, clocks, sdc, drc, lock
==================================== =============================

The DRC check ran the deck on 36 of the die's 70 windows and noted 12,165 markers in 10 rules that stock
blocks break too, which it does not judge. Slack on paths through the register files is an estimate, since
their timing view is typical only.
