Top layout after the first whole sign-off: port buffers, scan port exceptions and the tap buffer
================================================================================================

The first whole sign-off of the routed top failed two items of the layout's own. Eight ports met
a slice pin with nothing between::

   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1],
        scan_in[2], scan_in[3], scan_in[4] and 3 more

and the functional mode timed the scan pass-through paths at the core clock::

   fail setup/func/SS: -0.27789 ns (at least 0), scan_in[31] to u_slice7/scan_in[3]
   fail output_setup/func/SS: -0.59729 ns (at least 0), u_slice6/scan_out[3] to scan_out[27]

Port buffers. Repair had buffered most ports for their wires, and 109 inputs and one output
meet a single inverter, which sign-off accepts. The chain inputs of slices 0 and 1 are short
enough that repair left them bare. The placement stage now finds every signal port whose net
holds anything but one buffer or inverter, by query, and puts a BUFx4 on it (281 ports, the
clocks left to the clock stage), which repair may resize. The ECO stage runs the same query on
the final layout and stops the flow if any port is left. Run on the layout of the first sign-off,
the query names exactly the eight ports that sign-off named.

Scan ports. The functional SDC now drops setup on paths from ``scan_in`` and to ``scan_out``. The
flow's own multicycles on those ports were taken out, so the layout and sign-off time the same
checks.

Tap buffer. The tap buffer was a fixed BUFx24. It is now the LVT buffer with the least delay into
the slice's clock pin at SS, by intrinsic delay plus drive resistance times the pin's capacitance
from the slice's view. The pin has 2.344 fF, which gives BUFx12f (16.4 ps against 25.5 ps for
BUFx24).

==================================== ======================== ========================
figure                               first sign-off layout    this run
==================================== ======================== ========================
ports without a buffer (query)       8                        0
sign-off electrical                  12 of 13                 13 of 13
sign-off slack                       37 of 42                 42 of 42
sign-off setup, worst (ns)           -0.597 (func SS)         +0.062 (func SS)
sign-off hold, worst (ns)            +0.0098 (FF)             +0.0099 (FF)
sign-off clock latency / skew (ns)   0.386 / 0.020            0.363 / 0.017
sign-off port skew (ns)              0.0142                   0.0104
flow setup WNS SS / FF (ps)          +32.8 / +229.2           +9.2 / +213.9
flow hold WNS SS / FF (ps)           +6.9 / -4.3              +21.5 / +0.5
insertion SS / FF (ps)               418.9 / 241.1            403.4 / 230.9
skew SS / FF (ps)                    18.1 / 16.6              17.3 / 12.8
tap spread SS / FF, tap check (ps)   2.8 / 1.8                2.6 / 1.6
routed H-tree branch spread (um)     1.72                     2.25
standard cells                       52,830, 7,263.9 um2      52,288, 7,245.4 um2
hold cells                           1,667 (1.86%)            1,717 (1.95%)
wire (um) / vias                     500,007 / 567,683        496,790 / 557,980
router violations                    0                        0
==================================== ======================== ========================

The sign-off figures come from ``signoff run signoff/oct_top.toml --only
slack,electrical,clocks,routing``, which passed all four groups. The flow's worst SS setup path
is now ``cmpl0_ready`` into ``u_cmpl0_output.head_record[1]`` (+9.2 ps), a port input with a
470 ps budget that also carries three hold buffers. Sign-off reads it better (+61.6 ps).

A second run of the same inputs in another folder gave byte-identical DEF, netlist, SPEF and GDS.

Not run here: the other sign-off groups (DRC, LVS, crossings, power, IR drop and the rest), the
shift mode apart from what the slack group times, and flat timing across both levels.
