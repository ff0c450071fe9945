Trial of the 2.2 change on the routed 2.0 layouts
=================================================

Release 2.2 adds ``ERROR_SEEN`` (bit [3] of ``SLICE_STATUS``) and raises ``ID`` [7:0] to 0x02, in metal only, on
the spare cells of 2.1. Before the 2.1 clusters were fixed we mapped that change by hand onto the routed 2.0
layouts, to learn which cell kinds it takes, how far its taps stand from a cluster and what its new paths do to
timing (design review, finding E1). The figures name their runs (table *Runs* in the run index). The base
databases are those of release 2.0: their final netlists and DEFs have the recorded 2.0 digests.

RTL and bench
-------------

``eco/release_2.2/error_seen_rtl.patch`` applies after the 1.1 and 1.2 patches (``make metal-sources``, copy in
``build/metal/src``). In the slice's configuration block the flag is set by ``error_event``, the OR of the four
counted error classes (``count_tag_mismatch``, ``count_out_of_window``, ``count_duplicate``, ``count_overrun``).
A malformed drop is left out, and a ``SLOT_FLUSH`` counts in no drop class, so neither sets it. A write to
``SLICE_STATUS`` with write data bit [3] at 1 clears it, and an error in the same cycle wins, as for
``DROP_SEEN``. The register takes the configuration block's ``reset``. In the slice that is the core reset, which
reaches the slice's ``rst_n`` from the synchronized core reset through its station. The register clock's reset
stays in the top's register host and does not reach it. Bits [31:4] read zero. In the top's register core
``IDENTIFIER`` becomes 0x4F435402.

Run X1 ran the locked bench unchanged, all eleven of its runs, on the patched copy and, as a control, on the 1.2
copy. On the 1.2 copy every run passed. On the patched copy every run failed, and every failure is a read of a
changed register. ``ID`` read 0x4F435402 where the bench expects 0x4F435401, in each run's first register check.
In the ``drop_seen`` run ``SLICE_STATUS`` read 0x0D and 0x09 where the bench expects 0x05 and 0x01, in the slices
that had taken an error drop. The bit stayed set after the bench's clearing writes, which write only bit [2].
The ``drop_seen`` and ``crossing`` runs stop at 20 failures, so their later checks did not run. The bench patch for
2.2 is written separately.

Synthesis of the patched sources with the 2.0 scripts and settings (run X2, ``make metal-synth``) shows why the
change cannot be copied from synthesis. The whole-design counts move with the restructuring: the slice goes from
10,684 to 10,821 cells, and the top from 28,778 to 28,100. The cones of the changed registers alone are larger
than a cluster can hold:

============================= =========== ============= =================================================
register input                cone, 2.0   cone, patched kinds in the patched cone
============================= =========== ============= =================================================
slice ``cfg_rdata[3]``        48 cells    49 cells      OAI22, OR3, OR4, AND4, NOR3, NOR5, OAI32, O2A1O1I
slice ``u_config.error_seen`` none        25 cells      NOR3, AND4, OAI31, AOI31, NAND3
top ``u_reg_core.rdata[0]``   62 cells    63 cells      OAI22, NOR4, NOR5, OR5, OAI322, NAND4
top ``u_reg_core.rdata[1]``   62 cells    59 cells      OAI22, NOR4, NOR5, OAI322, NAND4
============================= =========== ============= =================================================

Taps
----

The change is written as the least logic on named taps. ``flow/eco/spare_trial_taps.py`` reads a routed netlist
and its cells' Liberty functions. For every tap it takes the registers of the RTL term, and for every net whose
cone reads exactly those registers it evaluates the net over all their values and compares it with the term and
its complement. A net that matches equals the term for every state. The same script then lists the pins in the data
cone of the changed register that read such a net. In ``--verify`` mode it checks the change's own nets in a trial
netlist against the 2.2 terms in the same way. It was seen to fail on a trial netlist with the top's AND2 changed
to an OR2 (1,040,368 of 1,048,576 cases differ) and on one with the slice's last NOR2 changed to an OR2.

====== ==================== ====================================================== ================ ==========
level  tap                  RTL term                                               net in 2.0       values
====== ==================== ====================================================== ================ ==========
slice  ``malformed``,       the drop-class registers of ``u_record``               register outputs 2
       ``tag_mismatch``,
       ``out_of_window``,
       ``duplicate``,
       ``overrun``
slice  ``reset``            ``reset``, that is ``!reset_n_pin``                    output and 12    2
                                                                                   copies
slice  ``write_data3``      ``cfg_wdata_pin[3]``                                   register output  2
slice  ``status_address``   ``address == SLICE_STATUS`` in ``u_config``,           ``_06454_``      256
                            complement
slice  ``serve_write``      ``serve && write`` in ``u_config``, complement         ``_05671_``      16
slice  ``read_data3``       ``read_data[3]`` of ``u_config`` in 2.0, complement    ``net1087``      2,097,152
top    ``id_address``       ``cfg_addr == 8'h00`` in ``u_reg_core``, true and      ``_11984_``,     256
                            complement                                             ``_12000_``
top    ``local_top``        ``state_run & ~slice_space & address_high[2:0] == 0``  ``_11973_``      32
top    ``local_word0``      bit 0 of the case over ``cfg_addr`` of ``local_rdata`` ``net11149``     1,048,576
                            in 2.0
top    ``local_branch1``    ``local_top`` and bit 1 of ``local_rdata`` in 2.0      ``_12138_``      131,072
====== ==================== ====================================================== ================ ==========

No single net carries the OR of the four error classes, ``drop_event`` or ``serve && write && address ==
SLICE_STATUS``, so these are built from the registers and the nets above.

Change
------

In the slice the flag's next value is ``!reset & (error_event | error_seen & !clear)``, with ``error_event = !malformed
& (tag_mismatch | out_of_window | duplicate | overrun)`` and ``clear = serve & write & address == SLICE_STATUS &
write_data[3]``. ``read_data[3]`` at ``SLICE_STATUS`` reads 0 in 2.0, so the flag joins it as ``read_data[3] |
address == SLICE_STATUS & error_seen``, in front of the pin of ``cfg_rdata[3]``'s input cone that reads
``net1087``.

=================== ======= ============================================= ==================================
gate                kind    inputs                                        output
=================== ======= ============================================= ==================================
``error_early``     NAND2   ``tag_mismatch``, ``out_of_window`` (QN)      tag_mismatch or out_of_window
``error_late``      NAND2   ``duplicate``, ``overrun`` (QN)               duplicate or overrun
``error_event_n``   OAI21   both above, ``malformed`` (QN)                ``!error_event``
``status_write_n``  OR2     ``serve_write``, ``status_address``           not a write to ``SLICE_STATUS``
``error_clear``     NOR2    above, ``write_data3`` (QN)                   ``clear``
``error_kept_n``    OA21    flag (QN), ``clear``, ``!error_event``        neither set nor kept
``error_next``      NOR2    ``reset``, above                              flag's data input
``error_seen_n``    flop    ``error_next``                                flag (QN)
``read_data3_n``    OA21    ``status_address``, flag (QN), ``net1087``    new ``!read_data[3]``
=================== ======= ============================================= ==================================

At the top, ``ID`` reaches ``rdata`` through the local branch of its input, ahead of the mux with the slices'
read data. Bit 0 of the local case word loses the ``ID`` term and bit 1 gains it: an AND2 of ``local_word0`` with
``cfg_addr != 0``, in front of the AOI21 pin that reads ``net11149``, and an AO21 of ``local_top``,
``cfg_addr == 0`` and ``local_branch1``, in front of the NOR5 pin that reads ``_12138_``. The first form of the
top's change (run X5) put the same gates on the data pins of ``rdata[0]`` and ``rdata[1]``, with
``id_load`` as the tap. There the detour to the cluster lay on the slices' read-data path, the latest arrival at
``rdata``. The small OAI22 in front of the pin then drove the wire out to a cluster about 10 um away, its output
slew rose to 198 ps, and setup at ``rdata[0]`` fell from +149.3 ps to -0.02 ps at SS (+10.5 ps at ``rdata[1]``). The local branch has about 170 ps of its own slack and the slices' path keeps its
wire.

``--verify`` proved all four new nets in the trial netlists equal to their 2.2 terms: ``error_next`` over
1,048,576 values of 20 registers, ``read_data3_n`` over 4,194,304 values of 22 registers, and ``id_bit0`` and
``id_bit1`` over 1,048,576 and 131,072 values. With the taps' proofs on the 2.0 netlist this covers every changed
register input.

Layout
------

``flow/eco/spare_trial.tcl`` (``make trial-slice``, ``make trial-top``) reads the routed 2.0 database with its
parasitics. Each gate starts at the mean of the pins that it connects to. It then takes a cell of its kind in the
cluster that gives the least wire to its taps and its other gates, with the 17 cells of the plan's cluster in each.
The cluster places are those that the 2.1 spare stage wrote on a trial placement of the 2.1 slice (run X3), or
else the plan's grid of 20 um over the standard-cell area with one place in front of each macro's pin edge (runs
X4 to X6). The top had no 2.1 places yet. The gates are legalized at their places with every 2.0 cell locked.
The flop takes the clock and scan enable nets of its nearest flop. The touched nets lose their wires and are
routed again incrementally. Timing is read at SS on the extracted layout. Distances are straight-line, from a
tap's driver to the nearest cluster place.

============== =================================================== ========================= ============
run            clusters taken                                      tap to nearest place      markers
============== =================================================== ========================= ============
X3 slice, 2.1  c07: NAND2 x2, OAI21; c06: OR2, NOR2, OA21;         2.1 to 10.3 um            0
places         c01: NOR2, OA21, flop
X4 slice, grid c01: NAND2 x2, OAI21, OA21; c06: OR2, NOR2 x2,      8.8 to 11.8 um            0
               OA21, flop
X6 top, grid   c26: AND2, AO21                                     8.2 to 11.8 um            0
============== =================================================== ========================= ============

Every new path meets setup and hold at SS. The slack is the worst path through the gate's output or into the moved
pin:

====================================== ============== ============== ==============
path                                   X3 setup/hold  X4 setup/hold  before
====================================== ============== ============== ==============
error classes to ``error_event_n``     +470.8/+190.7  +474.7/+163.4
into the flag (``error_next``)         +233.3/+161.9  +288.7/+148.9
from the flag (``error_seen_n``)       +523.1/+101.5  +531.5/+95.7
``cfg_rdata[3]`` input, moved pin      +69.1/+147.8   +64.9/+176.9   +103.1/+195.8
top, ``id_bit0`` (X6)                  +89.1/+219.1                  +165.3/+175.2
top, ``id_bit1`` (X6)                  +76.4/+277.0                  +171.8/+198.2
====================================== ============== ============== ==============

The worst setup and hold slack of each level did not change: slice +18.2 ps and +35.6 ps, top +19.3 ps and +31.8
ps, at SS. The rerouted nets are 21 in the slice (the flop's clock leaf 23.1 um and the reset copy 70.7 um the
longest) and 7 at the top.

Cluster mix
-----------

The plan's cluster of 17 cells serves the change, and we keep it. The slice takes two NAND2, two NOR2, one OR2,
one OAI21, two OA21 and one flop. The top takes one AND2 and one AO21. The AND2, OR2, AO21 and OA21 that the
review added to the cluster are all used. OA21 is the one kind that the slice needs twice near its configuration
logic, and the cluster holds one. On the plan's grid the change fits two clusters. On the 2.1 places the second
OA21 comes with the flop and a NOR2 from a third cluster, 20 um from the first, at no timing cost. Swapping the XNOR2 for a second OA21 would save that cluster in this change, but no path needs
it. The cluster's INV, AOI21, XNOR2 and buffer are left for polarity fixes and for timing repair with spares.

Two rules carry into the 2.2 ECO. The top's change goes on the local branch of ``rdata``'s input, not on its data
pins. A tap is taken from the copy of its net nearest to the gate (``reset`` has 13).

Not checked
-----------

Hold at FF, the shift mode and the scan chains were not timed in the trial. The trial's flop took a clock leaf
and left its scan input on its own output, where the 2.1 spare flop is on the tree and on a chain. The sign-off
checks did not run on the trial databases, which are scratch. The bench ran only on the RTL.
