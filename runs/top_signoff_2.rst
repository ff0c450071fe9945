Second whole sign-off run of the top, and the power stacks
===========================================================

Run ``signoff run signoff/oct_top.toml -j 8 --record`` from a clean checkout of commit 73ca35d, on layout T9:
the ECO layout of T8 with the slices' supply stacks cut to two rows of cuts, which had cleared the deck's maximum
M6 width rule. The verdict was SIGNOFF FAIL with 28 checks passed and one failed::

    PASS  slack        42 of 42 items passed, 234 s
    PASS  crossings    8 of 8 items passed, 75 s
    FAIL  ir           0 of 2 items passed, 599 s
            fail drop/VDD: 2.4549 % (at most 2), 17.2 mV at u_slice2 (52.794, 113.67)
            fail drop/VSS: 2.3259 % (at most 2), 16.3 mV at u_slice6 (52.602, 260.547)
    PASS  gatesim      12 of 12 items passed, 684 s
    PASS  mutants      2 of 2 items passed, 1338 s
    PASS  drc          3 of 3 items passed, 1581 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL oct_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Diagnosis. The worst points sit inside slices, where the top feeds each slice's M5 supply pins from its M8
straps. Two rows of cuts per stack left too little via area between the mesh and the slices.

Fix. Six rows of cuts (commit 90837b1). The stack then lands on M6 under 0.5 um tall, inside the 640 nm rule (drc
passed on T10 in the same run, on 155 of the 775 windows that the deck drew), and
an ``--only ir,drc`` run on the rebuilt layout T10 read:

============== ================== ==================
net            T9, two rows       T10, six rows
============== ================== ==================
VDD            2.45%, 17.2 mV     0.42%, 2.95 mV
VSS            2.33%, 16.3 mV     0.37%, 2.61 mV
============== ================== ==================

Figures of T9: setup slack +70.2 ps, hold slack +9.8 ps, power on the workload 150.7 mW, die 75,006 um2, top
cell area 7,222.8 um2, mutants 93% and 95%. No whole run was made on T10.
