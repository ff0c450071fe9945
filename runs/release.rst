Release 1.0
===========

Release 1.0 is run M2: ``make signoff`` from a clean clone of commit 6ba583b, with ``build`` pointing at an empty
folder, on 15 cores. It rebuilt both levels from the RTL to GDS, signed each level off with ``--release``, ran the
project checks on the final layouts and wrote the hand-off views. It took 64 min 20 s:

================================ ========
part                             seconds
================================ ========
build, RTL to both GDS files     168
sign-off of the slice            474
sign-off of the top              1,965
project checks                   848
hand-off views and read-back     about 400
================================ ========

The layouts are byte for byte those of run M1 (commit 9760781, see *Closure of both levels*): the slice DEF, the
top DEF and the merged GDS have the same checksums, and so did the recorded figures of both sign-off runs.

Verdicts
--------

::

    SIGNOFF PASS oct_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oct_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both runs compared their figures with ``runs/signoff.csv`` (``record`` passed, 20 and 21 items), the top's run
planted the merge fairness fault and saw the bench fail (``faults`` passed), and ``signoff/pending`` holds no row.

Project checks
--------------

The summary that ``make signoff`` printed and wrote to ``build/handoff/reports/checks_summary.txt``::

    flat_timing func SS      setup WNS 43.4 ps, hold WNS 30.1 ps          PASS
    flat_timing func FF      setup WNS 235.6 ps, hold WNS 9.4 ps          PASS
    flat_timing shift SS     setup WNS 694.8 ps, hold WNS 30.1 ps         PASS
    flat_timing shift FF     setup WNS 820.1 ps, hold WNS 9.4 ps          PASS
    clock_tree func SS       insertion 387.8 ps, skew 21.1 ps             PASS
    clock_tree func TT       insertion 283.4 ps, skew 18.7 ps             PASS
    clock_tree func FF       insertion 224.5 ps, skew 19.0 ps             PASS
    tap_arrival SS           spread 2.5 ps                                PASS
    tap_arrival FF           spread 1.1 ps                                PASS
    utilization oct_slice    50.8%                                        PASS
    channels oct_top         6 plain, widest 10.260 um                    PASS
    slvt_share oct_slice     0.0%                                         PASS
    slvt_share oct_top       0.0%                                         PASS
    hold_buffers oct_slice   3.64% (968 cells)                            PASS
    hold_buffers oct_top     0.88% (767 cells)                            PASS
    idle_power               0.4% (0.222 of 57.180 mW)                    PASS
    scan_shift oct_slice     4 chains, 2867 of 2867 scan flops            PASS
    scan_shift oct_top       36 chains, 32408 of 32408 scan flops         PASS
    xprop slice              0 cycles with an unknown control output      PASS
    xprop top                0 cycles with an unknown control output      PASS
    handoff reports          14 of 14                                     PASS

    SUMMARY PASS: 26 items passed

The shift-mode clock rows equal the functional ones and are left out here. Idle power compares standard-cell power
in the bench's idle window (2,709.8 to 4,125.8 ns) with its workload window (486.7 to 2,374.7 ns), both at TT.

Tap arrivals
------------

From ``build/handoff/reports/tap_arrival.rpt``, the rising clock at each slice's clock pin on the extracted layout:

::

    pin                    corner   early_ps    late_ps
    u_slice0/core_clk          ss      199.1      234.8
    u_slice2/core_clk          ss      196.7      232.3
    u_slice7/core_clk          ss      199.0      234.6
    PASS ss tap spread 2.5 ps, limit 10.0 ps
    u_slice3/core_clk          ff      113.5      131.7
    u_slice2/core_clk          ff      112.4      130.6
    PASS ff tap spread 1.1 ps, limit 10.0 ps

Worst flat paths
----------------

The worst setup path across both levels at SS (``flat_func_ss.rpt``) runs inside a slice, from the read port of
the score register file through the score update to its write data, and ends on a hold cell that the register
file's 50 ps hold time asks for::

    374.9  374.9   clock network delay (propagated)
    239.8  614.7 v u_slice1/u_score.g_64x64.u_macro/rdata_out[1] (fakeregfile_64x64)
     78.9 1190.0 ^ u_slice1/hold1907/Y (HB1xp67_ASAP7_75t_R)
      0.5 1190.4 ^ u_slice1/u_score.g_64x64.u_macro/wdata_in[20] (fakeregfile_64x64)
    -28.0 1234.6   clock uncertainty
    -50.0 1233.8   library setup time
           43.4   slack (MET)

The worst hold paths at FF (``flat_func_ff.rpt``) enter the top at the descriptor ports and end on the lane input
registers, such as ``desc1_data[98]`` to ``u_lane1_input.spare_data[98]`` at +9.6 ps, followed by scan hops in the
return stations at +10.2 to +10.9 ps. That is where the 10 ps hold margin of the flow is spent: the ECO round repairs
only misses, so these ports end just under it.

Hand-off views
--------------

``make views`` wrote these files into ``build/handoff/`` and read every one back (20 of 20 PASS in
``readback/readback_summary.txt``):

=============================== ============ ================================= ============
slice                           bytes        top                               bytes
=============================== ============ ================================= ============
``oct_slice.gds``               18,359,966   ``oct_top.gds`` (slices merged)   92,212,556
``oct_slice.lef``               47,438       ``oct_top.lef``                   105,734
``oct_slice_ss.lib``            799,214      ``oct_top_ss.lib``                1,634,201
``oct_slice_tt.lib``            788,871      ``oct_top_tt.lib``                1,642,351
``oct_slice_ff.lib``            785,427      ``oct_top_ff.lib``                1,638,940
``oct_slice.v``                 1,546,958    ``oct_top.v``                     6,122,217
``oct_slice_pg.v``              3,087,929    ``oct_top_pg.v``                  10,892,119
``oct_slice.spef``              14,636,236   ``oct_top.spef``                  73,368,768
``oct_slice_func.sdc``          136,149      ``oct_top_func.sdc``              273,633
``oct_slice_shift.sdc``         136,134      ``oct_top_shift.sdc``             269,979
=============================== ============ ================================= ============

The top's folder also holds ``clock_htree.tcl`` (18,741 bytes), the H-tree stage of the flow with its routing hook.

After the run, on the same build, ``make views-fault`` saw the read-back reject a truncated top LEF and a slice SPEF
with a renamed net, and ``make signoff-summary-fault`` saw the summary fail flat timing at FF once its hold line was
taken out of the log::

    FAIL oct_top.lef layout_top_lef: [WARNING ODB-0219] Error: ERROR (LEFPARS-1): the file ends too early ...
    FAIL oct_slice.spef timing_oct_slice_func_ss: Warning 1650: ... net _00001__renamed not found. (and 39 more)
    rejected: flat_timing func FF      setup WNS 235.6 ps                           FAIL (no hold WNS line)

Not checked
-----------

The GDS files hold the register files as empty cells, because the kit has no layout for them. No chip-level run
read the views. OpenSTA's own timing-model writer gives different clock arcs from the layout tool's, whose models
are the ones handed off (integration notes, *Hand-off views*).
