Top clock: balancing the spine and the always-on group against the slices
=========================================================================

The spine's tree and the always-on group's tree are built by the tree builder below the spine gate
and the always-on buffer, and then brought to the mean arrival at the slices' port registers by a
chain of BUFx2 cells right behind the gate and the buffer. Three runs decided how.

Always-on group left early. With only the spine delayed, the always-on registers arrived 480 ps
before the spine's. The gate enable check at the root gates passed (+415 ps), but the paths from
the spine into the gate control missed setup and every path from the reset synchronizer and the
gate control into the spine missed hold::

   g_station[7].u_return.slice_out_credit -> u_gate_control.spine_request/D   -212.00 (VIOLATED)
   u_gate_control.slice_enable[4] -> u_reg_core.desc0_count[15]/SI (hold)      -472.05 (VIOLATED)

Balanced at the fast corner alone. Hold across the slice boundary is decided at FF, so the chain
was first sized there. The H-tree and the chains scale differently between corners, so at SS the
spine then stood 108 ps after the slices and the slice outputs into the return stations missed
hold at SS (-161 ps on ``g_station[5].u_station.cfg_rdata[29]``).

The chain is now sized on the mean of the SS and FF gaps, for both groups. A first version sized
it in one step from the first buffer's delay, which is small because that buffer unloads the gate,
and overshot (18 buffers, -97.6 ps). Each round now adds half of what the last round's delay per
buffer asks for.

=============================================== ============= ========== ==================
run (slice views of the placed slice)           skew SS (ps)  setup SS   hold SS / FF (ps)
=============================================== ============= ========== ==================
spine balanced, always-on group not             487.9         -296.4     -473.9 / -277.2
both balanced at FF                             131.3         -165.2     -161.5 / -111.8
both balanced on the mean of SS and FF          41.4          -65.6      -138.6 / -142.1
=============================================== ============= ========== ==================

The figures rest on the slice's first views, see the record of those views. With the routed
slice's views the chains are 5 (spine) and 10 (always-on) buffers long and the lag left is
-5.2 ps and +6.3 ps.
