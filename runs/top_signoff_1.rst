First whole sign-off run of the top
===================================

Run ``signoff run signoff/oct_top.toml -j 4`` on the routed top of run T7 (commit 5b16c3f, with the slice
views of run S5). It took 52 minutes, most of it in mutants and DRC. The verdict was SIGNOFF FAIL, with 22
checks passed, among them bench, coverage, equiv, rtl, lvs, routing, clocks, power (12.2 mW) and ir.

Failures, with what followed:

.. list-table::
   :header-rows: 1

   * - check
     - report
     - cause and fix
   * - crossings
     - 92 crossings with no [[crossing]] entry: core_rst_n to u_request_sync.stage2, u_reg_core.ack_level to u_reg_host.u_core_level_sync.stage1, ...
     - The configuration listed none. Entries for the handshake synchronizers, the held request fields and read data, and both resets were added (commit 0cc580c).
   * - electrical
     - port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], ...
     - The scan inputs run straight into slice pins. The top flow puts a buffer on every port that meets logic (next run).
   * - slack
     - setup/func/SS -277.9 ps, scan_in[31] to u_slice7/scan_in[3]; output_setup/func/SS -597.3 ps, u_slice6/scan_out[3] to scan_out[27]
     - The scan ports had core-clock budgets in functional mode, where they carry nothing. Functional mode now drops their setup check with a written reason, and shift mode times them at 10 ns.
   * - gatesim
     - BENCH FAIL at 0.472 ns, core cycle 1: lane 0 offers a record that the model does not predict
     - The bench judged the release lanes from the first edge, before the reset had acted on a random start state. The bench must judge outputs only once the reset has been asserted.
   * - drc
     - rule/M6.W.2: 241 of 'Max. vertical width of M6 : 640nm' at (153.76, 203.64) and 238 more; stock blocks
       have none
     - The stacks from the slices' M5 supply pins to the M8 straps landed on M6 as tall as the 1.5 um strap.
       They now keep to two rows of cuts, as the spine's did (commit 8387c92).
   * - mutants
     - 70 %, 21 of 30 caught
     - Listed in signoff/pending, bench work.
   * - levels
     - build/signoff/oct_slice/report.json says FAIL, but changed since: rtl/slice/oct_slice.sv, ...
     - Follows the slice's own run.
   * - record
     - runs/signoff.csv has no row for oct_top
     - Written by a passing whole run.

Figures of this run: setup slack -597.3 ps (the scan output above), hold slack +9.8 ps, power 12.2 mW on the
workload, die 75,006 um2, top cell area 7,263.9 um2, 500,010 um of wire, 18 exceptions covering 368
endpoints, synthesized cells 28,084.
