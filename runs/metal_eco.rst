Release 2.2 on the routed 2.1 layouts
=====================================

Release 2.2 adds ``ERROR_SEEN`` (bit [3] of ``SLICE_STATUS``) in the slice and raises ``ID`` [7:0] to 0x02 at the
top, in metal and via layers alone. ``flow/eco/metal_eco.tcl`` makes the change on the routed 2.1 database of each
level (``make metal-slice``, ``make metal-top``). It finds the taps again on the 2.1 netlist, takes spare cells of
the 2.1 clusters near them, moves the changed register inputs to the new logic and routes the touched nets again
while every other net keeps its wires. No cell is added, removed, resized or moved. Run G1 is the slice's change
and G3 the top's, both on the 2.1 layouts whose final netlists and DEFs equal the 2.1 digest record. G2 was an
earlier try of the top's change on a stand-in layout. All three are in the table *Runs* of the run index.

Taps and gates
--------------

The 2.1 slice is a fresh layout of the 2.0 netlist, so its buffer copies have names of their own.
``flow/eco/spare_trial_taps.py`` proved each tap net equal to its RTL term on the 2.1 final netlist, as in the trial
(``make metal-slice-taps``). The drop-class registers, ``status_address`` (``_06454_``) and ``serve_write``
(``_05671_``) keep their nets. ``read_data3`` is now ``net1030``, a copy read by ``_14331_/B1`` in the cone of
``cfg_rdata[3]``. The gates are those of the trial, and each gate takes the free spare of its kind that gives the
least wire to its taps and to the other gates.

================== ===== ===================== ======= ========== ==============================================
gate               kind  spare                 cluster place (um) nets and their wire (um)
================== ===== ===================== ======= ========== ==============================================
``error_early``    NAND2 ``spare_c07_nand2_1`` c07     46.2, 23.8 ``_02850_`` 12.2, ``_02852_`` 13.6, output 1.4
``error_late``     NAND2 ``spare_c07_nand2_0`` c07     46.0, 24.0 ``_02853_`` 12.1, ``_02854_`` 13.4, output 1.9
``error_event_n``  OAI21 ``spare_c07_oai21``   c07     47.7, 23.8 ``_02849_`` 15.6, output 31.8
``status_write_n`` OR2   ``spare_c06_or2``     c06     24.0, 29.7 ``_05671_`` 15.6, ``_06454_`` 29.9, output 0.8
``error_clear``    NOR2  ``spare_c06_nor2_1``  c06     23.5, 29.7 ``_00543_`` 31.4, output 0.6
``error_kept_n``   OA21  ``spare_c06_oa21``    c06     24.3, 29.7 flag 26.9, output 1.4
``error_next``     NOR2  ``spare_c06_nor2_0``  c06     23.3, 30.0 ``_04971_`` (reset copy) 51.1, output 1.9
``error_seen_n``   flop  ``spare_c06_flop_0``  c06     21.7, 29.7 flag (``scan_chain2_584``) 26.9
``read_data3_n``   OA21  ``spare_c01_oa21``    c01     29.1, 10.5 ``net1030`` 12.3, output 28.5
================== ===== ===================== ======= ========== ==============================================

The flop keeps its clock leaf (``clknet_leaf_29_core_clk``), its scan input and its place on chain 2 (position
584). Its data input moves from the tie to ``eco_error_next``, and its output, which is the next chain flop's scan
input, now also feeds the two gates that read the flag. 247 of the 256 free spares are left, with every cluster
but c01, c06 and c07 whole (``build/oct_slice_metal/reports/spares_taken.rpt``).

The top's taps were proved again on the netlist of the 2.1 top (``make metal-top-taps``). ``local_word0`` is
``_12001_``, read by pin A2 of the AOI21 ``_31445_``, and ``local_branch1`` is the copy ``net11298`` (buffer
``rebuffer11332``), read by pin A of the NOR5 ``_31480_``. These are the local branch of ``rdata``'s input, where
the trial put the change so that the slices' read data keeps its path. The AND2 and the AO21 come from cluster
c25, 7.1 to 8.4 um from the drivers of their taps, and the cluster keeps its other 15 cells.

============== ===== ==================== ======= ============ ==================================================
gate           kind  spare                cluster place (um)   nets and their wire (um)
============== ===== ==================== ======= ============ ==================================================
``id_bit0``    AND2  ``spare_c25_and2``   c25     119.8, 180.6 ``_12001_`` 6.0, ``_12000_`` 9.1, output 9.0
``id_bit1``    AO21  ``spare_c25_ao21``   c25     120.2, 180.6 ``_11973_`` 15.0, ``_11984_`` 8.7, ``net11298`` 4.0,
                                                               output 15.3
============== ===== ==================== ======= ============ ==================================================

The script routes the touched nets on M2 to M5 and stops if one of them has wires on M6 to M9, which the top's
frozen layers hold (design review, finding E4). In run G2, on a stand-in top built on the 2.0 slice views, the
moved pin's net was a copy that climbed to M6, and the script stopped there. It now moves the input of the
copy's buffer instead when that buffer feeds only the moved pins. In the 2.1 top ``net11298`` runs on M2 to M5,
so the pin itself moved. 670 of the 672 free spares of the top are left.

Results
-------

``make metal-slice-verify`` proved both new register inputs of the slice equal to their 2.2 terms:
``eco_error_next`` over 1,048,576 values of 20 sources and ``eco_read_data3_n`` over 4,194,304 values of 22. The
top's ``eco_id_bit0`` and ``eco_id_bit1`` were proved over 1,048,576 values of 20 sources and 131,072 values of 17
(``make metal-top-verify``, G3). ``make metal-slice-equiv`` proved the final slice netlist equal to the patched RTL.
With the hints of the 2.0 synthesis alone the checker found no partner for the spare flop and gave no answer, so
it now takes the hints of the patched synthesis as well. ``make metal-slice-fault`` turns the spare NOR2 of ``error_next`` into an OR2 in a copy of the
netlist. The net proof rejected it (1,048,576 of 1,048,576 cases differ) and so did the equivalence check
(not equivalent).

The router left no rule marker at either level. In the slice 22 nets were routed again, 8 of them new, and one
neighbour (``_07374_``) had its wires moved. At the top 8 nets were routed again, 2 of them new, and no other net
changed. Their wires lie on M2 to M5, with M1 only in the vias to the cells' pins. The final DEFs' components, pins
and special nets equal those of 2.1 at both levels, and the slice's LEF is equal byte for byte.

Sign-off of the slice ran as ``--only`` subsets (G1-so), most of them beside a whole run of another
configuration: lock, design, bench, coverage, gatesim, faults, size, equiv, rtl, structure, crossings, frozen,
placement, macros, grid, routing, drc, lvs, power, ir (0.56% of drop), goals and every timing check passed.
Antenna, rebuilt and levels have nothing to judge here. The frozen check read::

    pass base_layers: 0 changes
    pass clock_tree: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=23

=============================== ============ ============
figure (sign-off, slice)        2.1          2.2 (G1-so)
=============================== ============ ============
setup slack, SS                 +35.4 ps     +35.4 ps
hold slack, worst corner        +11.0 ps     +11.0 ps
timed endpoints                 12,326       12,328
wire length                     77,354 um    77,511 um
power                           19.20 mW     19.20 mW
cells                           12,970       12,970
=============================== ============ ============

The three planted faults of ``ERROR_SEEN`` (a clear that wins over a drop, a malformed drop that sets the flag, a
register reset that clears it) each failed the bench's ``error_seen`` run.

The top's sign-off ran the subset ``lock,design,frozen,equiv,rtl,goals`` on the G3 layout (G3-so). Lock,
design, equiv and rtl passed (9,541 registers and 229 outputs), and the frozen check held every keep and the
layers M6 to M9::

    pass base_layers: 0 changes
    pass clock_tree: 0 changes
    pass pins: 0 changes
    pass layer/M6: 0 changes
    pass layer/M9: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8

The four cell goals passed at 0. The goals of die area and bench throughput and latency had no figure in that
subset, since placement and bench did not run, and the check reported them as errors.

The top's flow figures after the change equal those of the 2.1 top, as the final stage read them on both layouts.

=============================== ============ ============
figure (final stage, top)       2.1          2.2 (G3)
=============================== ============ ============
setup slack, SS                 +11.4 ps     +11.4 ps
hold slack, SS                  +32.0 ps     +32.0 ps
hold slack, FF                  +9.3 ps      +9.3 ps
tap spread, SS                  6.6 ps       6.6 ps
skew, SS                        23.9 ps      23.9 ps
cells                           37,541       37,541
setup at ``_31445_/A2``, SS     +195.1 ps    +130.4 ps
setup at ``_31480_/A``, SS      +143.6 ps    +88.2 ps
=============================== ============ ============

The last two rows are the ECO stage's own readings of the moved pins, before and after the change. Both stay well
above the top's worst path.

Not checked
-----------

No whole sign-off run was made at either level, and no row was written to ``runs/signoff.csv``. The slice's
mutants and record checks did not run. Scan shift through the slice's four chains and the slice's four-state reset
run passed on the 2.2 netlist (``checks/scan_shift.py`` and the slice harness of ``check-xprop``, by hand). At the
top only the subset of G3-so ran. Its timing, layout, power, IR-drop, bench, mutant, DRC and LVS checks did not,
nor did flat timing across both levels, the timing models, the project's tap-arrival check, scan shift through
the top's chains and the four-state reset run on the 2.2 top. The tap spread above is the final stage's own
figure. The spare check of 2.1 (``check-spares-slice``, ``check-spares-top``) was not run on the 2.2 layouts,
where it would list the taken spares.

Whole run of the slice
----------------------

Run G4-so was the first whole sign-off run of ``oct_slice_metal``, with ``--record``, on the layout of G1 built
again in the working tree of commit 369c60a. It passed every check and wrote the figures to the run table::

    PASS  frozen       6 of 6 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       3 of 3 items passed
    SIGNOFF PASS oct_slice_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` are 0 and 23 nets were routed again.
Setup is +35.4 ps at SS and hold +11.0 ps at FF, as in 2.1, the IR drop 0.56% and the mutants 96.7% (90% of
control mutants).

Run G5-so was the top's first whole run, with ``--record``, on the layout of G3 built in the same tree and the
slice of G4-so. It passed every check: frozen 13 of 13 (the six keeps and M6 to M9 with their vias, 0 changes),
goals 8 of 8 with every cell count at 0 and 8 nets routed again, setup +12.0 ps at SS and hold +8.8 ps at FF as
in 2.1, IR drop 1.60%::

    SIGNOFF PASS oct_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

Runs with ``--release``, the project checks on the 2.2 layouts and ``make signoff`` of 2.2 are still to come.

