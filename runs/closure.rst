Closure of both levels
======================

This record follows the design from the last open item of the top to the first sign-off of both levels on one
build. The release run that came after it is in its own record (*Release 1.0*).

Whole run on layout T10
-----------------------

The top's layout T10, with six rows of cuts in the slices' power stacks, had its first whole run on commit
b991b44, ``signoff run signoff/oct_top.toml -j 4`` (51 min)::

    FAIL  ir           2 of 3 items passed, 950 s
            fail pending/*: nothing fails under the pending row oct_top:ir: remove the row
    PASS  mutants      2 of 2 items passed, 2542 s
    SIGNOFF FAIL oct_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Every check passed, and the only failure was the pending row for the drop, which sign-off asks to remove once
nothing fails under it. The row was removed (commit 6e1393f). The drop read 1.91% on VDD and 1.76% on VSS here.
The 0.42% and 0.37% of the earlier ``--only ir,drc`` run on the same layout are no longer quoted. A drop-only run
on the release layout M2 (``--only ir``, 6 min) read 1.9073% and 1.764%, the same as that layout's whole run, so
leaving out the other checks does not explain the low reading, and its cause is not known.

First ``make signoff`` (run M1)
-------------------------------

Commit 9760781 was cloned into a new folder with an empty build folder and ``make signoff`` was run with
``SIGNOFF_FLAGS="--release --record"``, to renew the recorded figures in the same run. The build from the RTL to
both GDS files took 175 s and the project checks 837 s. Both sign-off runs stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run cannot also record. The figures were renewed instead by a whole run of each level on the same build,
and the target itself always runs ``--release``. The hand-off copy of the flat timing and clock tree reports also
failed, because the target's make file was read before the checks' build folder was defined, so it looked for
``/flat/routed_func_SS.log``. It is now read after the checks (commit a4df244).

Every project check passed on the M1 layouts, which are the layouts S6 and T11 of the correlation record rebuilt
byte for byte:

======================== ============================================ ======
check                    figure                                       result
======================== ============================================ ======
flat_timing func SS      setup WNS 43.4 ps, hold WNS 30.1 ps          PASS
flat_timing func FF      setup WNS 235.6 ps, hold WNS 9.4 ps          PASS
flat_timing shift SS     setup WNS 694.8 ps, hold WNS 30.1 ps         PASS
flat_timing shift FF     setup WNS 820.1 ps, hold WNS 9.4 ps          PASS
clock_tree func SS       insertion 387.8 ps, skew 21.1 ps             PASS
clock_tree func FF       insertion 224.5 ps, skew 19.0 ps             PASS
tap_arrival SS / FF      spread 2.5 ps / 1.1 ps                       PASS
utilization oct_slice    50.8%                                        PASS
channels oct_top         widest 10.260 um                             PASS
slvt_share               0.0% at both levels                          PASS
hold_buffers             slice 3.64% (968 cells), top 0.88% (767)     PASS
idle_power               0.4% (0.222 of 57.180 mW)                    PASS
scan_shift oct_top       36 chains, 32,408 of 32,408 scan flops       PASS
xprop                    0 cycles with an unknown control output      PASS
======================== ============================================ ======

The whole runs with ``--record`` on that build gave::

    SIGNOFF PASS oct_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oct_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

in 7 min 44 s and 29 min 20 s at ``-j 8``, and their figures were committed (commit 6ba583b).

Failures by class
-----------------

.. list-table::
   :header-rows: 1

   * - class
     - report
     - cause and fix
     - before, after
   * - IR
     - T9: drop/VDD 2.4549 % (at most 2) at u_slice2
     - two rows of cuts in the stacks from the top's M8 straps to the slices' M5 pins; six rows (commit 90837b1)
     - 2.45% (T9), 1.91% (T10, T11)
   * - setup and hold in the flow
     - the flow read setup 50 to 90 ps worse than sign-off
     - the layout tool's own sign-off margins, switched on by the constraints hook, are off, and hold repair pads to 10 ps (correlation record)
     - slice +32.9 against +106.7 ps, then +43.4 against +49.3 ps
   * - pending rows
     - ``pending/*: nothing fails under the pending row oct_top:ir``
     - the drop met its share on T10, so the row was removed
     - one row, none
   * - scripts
     - SIGNOFF ERROR: CI and releases compare figures with the record
     - a release run cannot record, so the figures were recorded by separate whole runs and the target runs --release alone
     - n/a
   * - scripts
     - FAIL report flat_func_ss.rpt: /flat/routed_func_SS.log is missing
     - include order of the make files (commit a4df244)
     - 10 reports missing, none

No check of either level failed on the M1 layouts, so the classes slack, electrical, DRC, LVS, crossings, bench,
mutants and coverage had nothing to burn down. The drop of the top keeps only 0.09% of its 2% share, at the
slice supply pins in the middle of the die (u_slice2 on VDD, u_slice6 on VSS).
