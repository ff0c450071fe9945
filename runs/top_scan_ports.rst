Top placement: scan ports timed as shift paths
==============================================

After the top's flops were swapped for scan flops and stitched into chains 32 to 35, placement
missed setup at the slow corner. The layout flow times the shift paths at the core clock, so that
the chains get hold repair, and the worst paths were the pass-through chains of the slices: from a
slice's ``scan_out`` pin across the spine to a ``scan_out`` port on the south edge, with the
functional output delay of 380 ps. Chain 35 runs on ``reg_clk`` and was held to the crossing bound
of one core period from its ``scan_in`` port, which carries a core-clock input delay.

Lines from the timing report before the fix::

   u_slice6/core_clk -> u_slice6/scan_out[3] -> 6 rebuffers -> scan_out[27]     -241.61 (VIOLATED)
   scan_in[35] -> u_reg_host.reg_rdata[3]$_DFFE_PP_/SI  max_delay 943           -280.13 (VIOLATED)

Shift data moves at the 10 ns shift clock, so the layout flow (not the SDC) now gives every path
from a ``scan_in`` port or to a ``scan_out`` port ten core periods of setup (9.43 ns) and keeps its
hold check on the launch edge, and lifts the bound on chain 35's two ports to the same 9.43 ns.
The sign-off modes are unchanged: the shift mode times these paths at 10 ns.

================================ ========== =========
placement at SS                  before     after
================================ ========== =========
WNS (ps)                         -67.9      +65.5
TNS (ps)                         -306.7     0.0
================================ ========== =========

Not checked: the functional-mode SDC still gives the scan ports core-clock budgets, so the
pass-through paths ``scan_in`` -> slice and slice -> ``scan_out`` are timed at 943 ps in the
sign-off function mode, where the slice's scan pins are not held by case analysis.
