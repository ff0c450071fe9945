Flow timing against sign-off
============================

The layout flow's own timer read setup 50 to 90 ps worse than the sign-off command on the same layout. On
the routed slice of run S5 the route and final stages reported +32.9 ps at SS, where sign-off read
+106.7 ps. On the top of run T10 the ECO and final stages reported +9.2 ps, where sign-off read +61.6 ps.
A flow that is 8% of the period too pessimistic repairs paths that need nothing, and spends area, power
and hold cells on them.

We compared the ten worst setup endpoints (func, SS) and the five worst hold endpoints (func, FF) of
both levels path by path. Each path was timed in the layout tool on the routed database three ways: as
the flow times it, with the tool's own sign-off margins switched off, and with those margins off on
sign-off's own extraction. Sign-off's figures come from its ``sta.tsv`` and path reports.

Cause
-----

The layout tool was told to aim its timing at a sign-off of its own (the constraints hook in
``tools/hooks/``), which adds a slower share on late data, crosstalk on wires and a higher hold
requirement at some registers. The project's sign-off times extracted wires by the Liberty tables and
the SDC's 5% derates alone, with no crosstalk. The tool stores that setting in the database, so every
stage carried it, and so did the slice's timing views, although the views script skipped the hook.

Everything else agreed. Clock latencies, CRPR, uncertainty, the derates of the SDC (including 10% on
the register files), the libraries (NLDM, SS and FF editions alike) and the setup and hold times of the
checks were the same on both sides. The flow also reads the SLVT files, which no cell uses. On the
worst slice path the register file's read alone was 20 ps slower in the flow::

    flow      1    5.83    9.37  259.80  428.32 v u_ctx_lo.g_128x64.u_macro/rdata_out[9] (fakeregfile_128x64)
    sign-off  1    5.6290  0.0093  0.2398  0.4092 v u_ctx_lo.g_128x64.u_macro/rdata_out[9] (fakeregfile_128x64)

On hold, the same setting made the wire into each of the worst hold endpoints about 3 ps faster, such as
the scan hop into ``u_in_queue.entries[7][26]``::

                 14.78   -3.14  122.32 v u_in_queue.entries[7][26]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)

Two smaller differences came to light once the margins were off. The slice flow timed the setup of
``scan_en`` at the core clock, which sign-off does in no mode (func holds it low, shift runs at 10 ns),
so those ``SE`` endpoints could become the flow's worst. And the final stage read the constraints before
the parasitics. The port budgets take their reference register from the mean clock arrival when the
constraints are read, so the flow picked another register than sign-off did, which read the slice's
input port hold 4 ps better than sign-off (``in_valid``, reference 81.8 ps against 77.2 ps at FF).

What is left is the extraction. The flow's extractor gives the nets on the slice's worst paths 2 to
3% more capacitance than the one in sign-off (5 to 6 ps of cell delay on those paths), and the top's
long wires slightly less (2 to 4 ps the other way). Other engine versions of the flow's extractor, and LEF
via resistance, moved the slice's figure by under 2 ps, so the extraction was left as it is.

Fix
---

``tools/hooks/constraints.tcl`` now switches the tool's sign-off margins off in every session, also
when it reads a database saved with them. The slice's views script runs the hook too. The slice's
constraints are read by one procedure in ``flow/oct_slice/setup.tcl``, which drops only the setup check
from ``scan_en`` in the layout, as the top already does, and keeps it in the timing views because the
top's shift mode times the slice's ``scan_en`` pin through them. The slice's repair, route, final and
views stages read the constraints after the wires are estimated or the SPEF is read, and the final
stage and the views read the SPEF again after the constraints, in the order that sign-off uses.

Hold needs a margin of its own, now that the flow reads hold as sign-off does. Every hold repair at both
levels pads to 10 ps instead of 0 (``hold_margin`` in each level's setup file, and the slice's repair on
extracted parasitics in its hook), because flat timing across both levels times the slice's paths and
the boundary paths again. 10 ps keeps about the hold that sign-off read on S5 and T10. Setup gets no
margin, because the flow now reads setup equal to or worse than sign-off on the slice, and within 4 ps
on the top.

Path comparison on S5 and T10
-----------------------------

Slack in ps. The delta is sign-off's slack less the flow's. Its components are the tool's margins
(split into cell delay, wire delay and clock, the last where the worst path had another startpoint
under the margins), the extraction (the flow's SPEF against sign-off's, both timed in the layout tool)
and whatever is left. On S5 the flow's worst endpoint was ``u_done.g_64x64.u_macro/wdata_in[10]`` at
+32.9 ps, which sign-off read at +139.1 ps.

========================================================== ====== ======== ====== =================================================
endpoint                                                   flow   sign-off delta  component of the delta
========================================================== ====== ======== ====== =================================================
**slice S5, setup at SS**
``u_ctx_lo.g_128x64.u_macro/wdata_in[28]``                 33.4   106.7    73.3   margins 69.7 (cells 66.3, wires 3.3), extraction 3.7
``u_config.result_word1[22]$_SDFFE_PP0P_/D``               36.7   107.6    70.9   margins 69.3 (cells 59.4, wires 5.8, clock 4.1),
                                                                                  extraction 2.1
``u_config.result_word1[23]$_SDFFE_PP0P_/D``               40.5   112.0    71.4   margins 69.2 (cells 59.2, wires 5.8, clock 4.1),
                                                                                  extraction 2.8
``u_config.result_word1[14]$_SDFFE_PP0P_/D``               39.3   113.0    73.7   margins 71.0 (cells 60.9, wires 5.9, clock 4.1),
                                                                                  extraction 3.2
``u_update.context_bypass[28]$_SDFF_PP0_/D``               41.2   113.6    72.4   margins 69.9 (cells 66.3, wires 3.6), extraction 3.1
``u_config.result_word1[27]$_SDFFE_PP0P_/D``               44.0   115.3    71.3   margins 69.1 (cells 59.1, wires 5.8, clock 4.1),
                                                                                  extraction 2.7
``u_config.result_word1[15]$_SDFFE_PP0P_/D``               47.1   116.5    69.3   margins 67.6 (cells 57.7, wires 5.8, clock 4.1),
                                                                                  extraction 2.2
``u_ctx_lo.g_128x64.u_macro/wdata_in[12]``                 38.8   118.5    79.7   margins 73.0 (cells 69.7, wires 3.3), extraction 6.7
``u_score.g_64x64.u_macro/wdata_in[13]``                   36.1   119.3    83.2   margins 79.2 (cells 76.2, wires 3.1), extraction 3.4
``u_config.result_word1[19]$_SDFFE_PP0P_/D``               49.1   119.3    70.2   margins 68.3 (cells 58.3, wires 5.8, clock 4.1),
                                                                                  extraction 2.4
**slice S5, hold at FF**
``u_in_queue.entries[7][26]$_DFFE_PP_/SI``                 6.0    10.4     4.4    margins 4.2 (cells 1.0, wires 3.2), extraction 0.1
``u_update.context_bypass[64]$_SDFF_PP0_/SI``              6.6    10.8     4.2    margins 4.4 (cells 1.3, wires 3.1), extraction -0.2
``u_out_queue.entries[4][34]$_DFFE_PP_/SI``                6.5    10.8     4.3    margins 4.8 (cells 1.4, wires 3.4), extraction -0.5
``u_out_queue.entries[1][30]$_DFFE_PP_/SI``                7.0    11.5     4.5    margins 4.9 (cells 1.6, wires 3.3), extraction -0.4
``u_decode.op_domain_read$_SDFF_PP0_/SI``                  6.9    12.2     5.3    margins 5.5 (cells 1.7, wires 3.9), extraction -0.2
**top T10, setup at SS**
``u_merge.lane1_count[0][0]$_DFF_P_/D``                    15.9   61.6     45.6   margins 47.7 (cells 30.2, wires 17.1), extraction -2.5
``u_merge.lane1_count[5][0]$_DFF_P_/D``                    13.3   62.5     49.1   margins 50.9 (cells 33.4, wires 17.0), extraction -2.1
``u_merge.lane1_count[4][1]$_DFF_P_/D``                    15.2   62.8     47.6   margins 49.2 (cells 31.6, wires 17.2), extraction -2.0
``u_merge.lane1_count[1][1]$_DFF_P_/D``                    13.0   63.1     50.1   margins 48.1 (cells 30.6, wires 17.0), extraction -1.6,
                                                                                  other 3.6
``u_merge.lane1_count[5][1]$_DFF_P_/D``                    12.1   63.7     51.6   margins 52.7 (cells 35.2, wires 17.0), extraction -1.5
``u_merge.lane0_count[4][1]$_DFF_P_/D``                    10.2   63.8     53.7   margins 55.9 (cells 37.4, wires 18.0), extraction -2.6
``u_cmpl0_output.backlog[1]$_DFF_P_/D``                    11.9   65.8     53.9   margins 55.9 (cells 37.9, wires 17.6), extraction -2.5
``u_cmpl1_output.head_record[45]$_DFFE_PP_/D``             16.7   67.1     50.4   margins 49.9 (cells 32.7, wires 16.7), extraction -0.3
``u_merge.lane1_count[2][1]$_DFF_P_/D``                    20.0   68.0     48.0   margins 49.3 (cells 31.7, wires 17.1), extraction -1.7
``u_cmpl0_output.backlog[0]$_DFF_P_/D``                    13.2   68.0     54.9   margins 56.7 (cells 38.7, wires 17.6), extraction -2.3
**top T10, hold at FF**
``u_reg_core.cfg_wdata[10]$_DFFE_PP_/SI``                  8.2    9.9      1.7    margins 1.9 (cells 0.9, hold check 1.0),
                                                                                  extraction -0.2
``u_cmpl1_output.queue[1][95]$_DFFE_PP_/SI``               9.0    10.1     1.1    margins 1.3 (cells 1.3), extraction -0.2
``u_reg_core.cfg_wdata[5]$_DFFE_PP_/SI``                   8.7    10.2     1.5    margins 1.5 (cells 0.6, hold check 1.0),
                                                                                  extraction -0.1
``g_station[5].u_station.slice_in_desc[28]$_DFF_P_/SI``    9.4    10.9     1.5    margins 1.8 (cells 1.8), extraction -0.3
``u_dispatch.flight0_desc[18]$_DFF_P_/SI``                 10.5   11.4     0.9    margins 1.1 (cells 1.1), extraction -0.2
``u_reg_host.held_addr[4]$_DFFE_PP_/D``                    0.5    25.4     24.9   margins 25.1 (not split), extraction -0.8, other 0.5
========================================================== ====== ======== ====== =================================================

The top's setup paths start at ``cmpl1_ready``, which has 470 ps of input delay, and their
"cells" include about 9 ps on the port's driving cell. The last hold row is the flow's own worst hold
endpoint on T10, a register port input on ``reg_clk``, which the margins read 25 ps too tight and
sign-off does not list among its five worst.

Before and after
----------------

Both levels were rebuilt from the floorplan on the same synthesized netlists, because the hook and
the setup files feed every stage, with ``make slice-final slice-views slice-gds`` and then
``make top-final top-gds``. The new runs are S6
(slice, route and final stages) and T11 (top, ECO and final stages), both on commit b991b44 with the
uncommitted correlation changes. Sign-off's figures for S6, T10 and T11 come from ``signoff run ...
--only slack -j 4`` on each layout, those for S5 from its whole sign-off run. Hold cells are counted by
``checks/hold_buffers.py``.

=============================== ================ ================ ================ ================
figure                          slice S5         slice S6         top T10          top T11
=============================== ================ ================ ================ ================
setup WNS, flow's last stage    +32.9            +43.4            +9.2             +41.2
setup WNS, sign-off             +106.7           +49.3            +61.6            +38.0
difference (sign-off - flow)    +73.8            +5.9             +52.4            -3.2
hold WNS at FF, flow            +5.3             +14.7            +0.5             +9.5
hold WNS at FF, sign-off        +10.4            +14.4            +9.9             +8.7
difference (sign-off - flow)    +5.1             -0.3             +9.4             -0.8
standard cells                  13,364           12,306           52,288           52,643
standard-cell area (um2)        1,960.3          1,850.0          7,245.4          7,215.7
hold cells, share of area       1,577, 5.74%     968, 3.64%       1,717, 1.95%     767, 0.88%
slice utilization               52.7%            50.8%
=============================== ================ ================ ================ ================

The slice lost 5.6% of its cell area and 39% of its hold cells, and the top 55% of its hold cells.
Setup WNS at sign-off fell from +106.7 to +49.3 ps on the slice, which is the pessimism that the flow
no longer repairs against. TNS is 0 at every corner
of both levels. The slice's utilization stays within the 53% target's three points
(``make check-utilization``), and no SLVT cell was used at either level (``make check-slvt``).

Two rebuilds came before these. With only the margins switched off and the slice hold margin set, the
slice read +32.2 ps in the flow and +38.5 ps at sign-off for setup, and +10.5 against +8.1 ps for hold
at FF, the last on the input ports through the reference register described above. Reading the
constraints after the parasitics closed that. The top without a hold margin read +5.6 ps of hold in
the flow and +4.9 ps at sign-off. The margin brought it to +8.7 ps at sign-off for 88 more hold cells.

After the fix the flow's reading is within 10 ps of sign-off on every endpoint compared. On S6 the
ten worst setup endpoints (sign-off's) read 2.7 to 9.4 ps below sign-off in the flow, all but 1 ps of it
from the extraction, and the five worst hold endpoints within 1 ps. On T11 the setup endpoints read
from 3.8 ps above to 1.7 ps below sign-off, mostly from wire delay and from the reference register of
the port budgets, which follows the extraction. Hold is within 3.5 ps.

The hold margin at FF is spent as follows. On the slice (+14.4 ps) the worst endpoints are scan hops
(``u_record.push_record[59]``, ``u_out_queue.entries[7][65]``) and the configuration address inputs
(``cfg_addr_pin[5]``, ``cfg_addr_pin[7]``). On the top (+8.7 ps) they are the descriptor lane input
``desc1_data[98]`` into ``u_lane1_input.spare_data[98]``, the scan input ``scan_in[34]`` into
``g_station[1].u_return``, and the register port input ``reg_wdata[0]`` into ``u_reg_host``. The ECO
round repairs only misses, so the top keeps 8.7 ps, not the 10 ps that the earlier repairs aimed at.
Flat timing across both levels (``make check-flat-timing``, on the flow's SPEF of both levels) passed
in func and shift mode, with +43.4 ps of setup at SS (func) and +9.4 ps of hold at FF. Its worst hold
paths start at the same top inputs (``reg_wdata[0]`` at +9.4 ps on ``reg_clk``, ``desc1_data[98]`` at
+9.6 ps on ``core_clk``), so every path inside a slice keeps at least 9.4 ps there.

Not checked
-----------

No whole sign-off run was made on S6 or T11, only the slack group (both modes, SS, TT and FF). DRC, LVS,
IR drop, power, electrical limits, the clock checks, the gate-level and equivalence checks were not run
on the new layouts, and the top's tap arrivals and skew were read only from the flow's own figures
(4.0 ps tap spread and 19.5 ps skew at SS). The difference between the two extractors was measured
but not explained. The TT corner was not compared path by path. Every path through the register files
rests on their typical-only view and is an estimate.
