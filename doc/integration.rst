Integration notes
=================

These notes are for the chip team that places ``oct_top`` in the NIC. The behaviour at the ports is in the
interface document (*Tolima-OCT interface*), and the reasons behind the sizes in the plan (*Tolima-OCT
implementation plan*).

Hand-off views
--------------

``make`` builds every view from the committed files. Nothing below is committed.

=============================================== ===============================================================
view                                            file
=============================================== ===============================================================
top GDS, slices merged                          ``build/oct_top/final/oct_top.gds``
top routed database, DEF and netlist            ``build/oct_top/layout/route.{odb,def,v}``
top parasitics                                  ``build/oct_top/layout/route.spef``
slice GDS, DEF, netlist and parasitics          ``build/oct_slice/final/oct_slice.{gds,def,v,spef}``
slice abstract                                  ``build/oct_slice/views/oct_slice.lef``
slice timing views, one corner each             ``build/oct_slice/views/oct_slice_{ss,tt,ff}.lib``
constraints by mode                             ``constraints/oct_top/{func,shift}.sdc``,
                                                ``constraints/oct_slice/{func,shift}.sdc``
H-tree script                                   ``flow/oct_top/clock.tcl``
tap-arrival report                              ``checks/tap_arrival.tcl``
=============================================== ===============================================================

A top-level abstract and timing view of ``oct_top`` itself are not written yet.

Placement in the chip
---------------------

The die is a rectangle of about 1.2:1. The descriptor lanes, ``core_clk``, ``core_rst_n`` and the scan ports
are on the south edge, with ``core_clk`` on the spine's centre line, because the receive parsers sit south of the
block. The release lanes and the register port are on the north edge, toward the host queue engine. Pins are on
M5. The block routes signals on M1 to M7 and leaves M8 and M9 to its power mesh, which the chip feeds from a
regular bump array at a 40 um pitch. The feed points used for the drop analysis are listed in
``signoff/oct_top_bumps.toml``.

Timing at the boundary
----------------------

The port budgets are the specification's: descriptor inputs and their ready 380 ps, release outputs and their
ready 470 ps, register port 5 ns on ``reg_clk``, each counted from the mean clock arrival at the port registers.
Every ready, valid and ``reg_ack`` comes from a register and drops asynchronously with its domain's reset.

The core clock's insertion delay from the ``core_clk`` pin to the registers is about 420 ps at SS and 240 ps
at FF on run T7, so a chip clock tree that balances to the block should aim its pin at that latency before its own
registers. The register clock has a conventional tree of its own.

Flat timing across both levels is done with ``checks/flat_timing.tcl``, which reads each level's netlist and
parasitics and annotates the slice parasitics on each of the eight instances.

Resets and clocks
-----------------

Both resets are asynchronous in assertion and synchronized inside, and their minimum lengths are given in the
interface document. The core clock must run during the core reset, since the slices clear their tables after it
with a running clock, and ``desc0_ready`` and ``desc1_ready`` rise only when that clear has finished.

Test
----

``scan_en`` high shifts 36 chains at up to 100 MHz. Chains 0 to 31 run through the slices, four in each, chains
32 to 34 through the spine's core-clock registers and chain 35 through the register-clock registers. The
synchronizer stages are not on any chain. ``scan_en`` also holds the root clock gates open. Every chain passes its
data without inversion.
