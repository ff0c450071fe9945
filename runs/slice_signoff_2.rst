Slice signed off
================

Run ``signoff run signoff/oct_slice.toml -j 4`` from a clean checkout of commit 4a1e53d, on the routed slice of
run S5 (core 92.556 x 62.100 um). The verdict was SIGNOFF PASS with 28 checks passed::

    PASS  slack        36 of 36 items passed, 357 s
    PASS  ir           2 of 2 items passed, 483 s
    PASS  gatesim      12 of 12 items passed, 634 s
    PASS  drc          3 of 3 items passed, 735 s
    PASS  mutants      2 of 2 items passed, 796 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS oct_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Two runs before it, on commits ad9a297 and b55b877, decided the path here. The first passed mutants and gate-level
runs, but it had read a bench that was still being edited in the working tree. The second, from a clean checkout of
the committed bench, failed both (24 of 30 mutants caught, and every gate-level run judged the lanes before the
first reset). The bench then gained the directed tests for the survivors and started in reset, and this run
passed on the committed files.

========================================= =============================
figure                                    value
========================================= =============================
setup slack SS                            +106.7 ps
hold slack, worst corner                  +10.4 ps
clock latency SS, skew, slew at TT        157.2 ps, 9.2 ps, 30.1 ps
static IR drop (limit 1%)                 0.51%, 3.6 mV
power on the workload                     17.3 mW
mutants caught, all and control           96.7%, 90.0%
========================================= =============================

Every figure on a path through the register files rests on their typical-only view and is an estimate.
