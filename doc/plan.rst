Tolima-OCT implementation plan
==============================

Tolima-OCT is the receive ordered-completion tracker of an AI-fabric NIC. It sees header descriptors, counts the
bytes that each message has received, and releases messages to the host queue engine in sequence order within
each of 512 ordering domains. It is built in ASAP7 for a core clock of 1.06 GHz (943 ps) as one top level,
``oct_top``, holding a shared spine and eight instances of one hardened partition, ``oct_slice``. Slice ``i``
serves the 64 domains with ``domain[2:0] = i`` and owns 128 message contexts. What is seen at the ports and
registers is specified in the interface document (*Tolima-OCT interface*). This plan covers how the block is
built and why its sizes are what they are.

Names
-----

============================== ============================================================================
item                           names
============================== ============================================================================
levels                         ``oct_top``, ``oct_slice`` (instances ``u_slice0`` to ``u_slice7``)
clocks                         ``core_clk`` (943 ps), ``reg_clk`` (10 ns, asynchronous to ``core_clk``)
modes                          ``func``, ``shift`` (every clock at 10 ns, ``scan_en`` = 1)
resets                         ``core_rst_n``, ``reg_rst_n`` at the top, ``rst_n`` at the slice
top port prefixes              ``desc0_``, ``desc1_`` and ``scan_`` (south), ``cmpl0_``, ``cmpl1_`` and
                               ``reg_`` (north)
slice port prefixes            ``in_``, ``out_``, ``cfg_``, ``scan_``, plus ``core_clk``, ``rst_n``, ``busy``
sizing parameter               ``WINDOW``, messages per domain window, 32 to 64
============================== ============================================================================

Slice
-----

Each slice holds three tables in four 1R1W register-file macros, each behind the wrapper ``oct_sram_1r1w``.

============== ====================== ========== ================================================================
instance       macro                  words      content
============== ====================== ========== ================================================================
``u_ctx_lo``   ``fakeregfile_128x64`` 128 x 64   message context by slot, first half
``u_ctx_hi``   ``fakeregfile_128x64`` 128 x 64   message context by slot, second half
``u_score``    ``fakeregfile_64x64``  64 x 64    domain scoreboard: ``next_seq``, open count, error flag
``u_done``     ``fakeregfile_64x64``  64 x 64    done window, bit ``i`` is message ``next_seq + i``
============== ====================== ========== ================================================================

A context holds the open flag, the required flag, whether the end is known, the local domain, the sequence number,
the byte count, the end and the cookie. The byte count field holds the bytes received until the last packet is
seen, and the bytes still missing after that, so that done is a compare with the packet length and never needs an
add behind the read data. The kit ships only a typical timing view of these macros (read data 218 ps after the
clock, 50 ps setup and hold), so they carry a 10% derate, and every figure that depends on them is an estimate.
The shipped behavioural model has other ports, so ``macros/`` holds models with the abstract's pins.

Pipeline
~~~~~~~~

The pipeline takes one descriptor or maintenance operation a cycle and never stalls inside.

========== =====================================================================================================
stage      work
========== =====================================================================================================
port       ``in_valid`` and ``in_desc`` are registered at the pins
queue      8 entries, bypassed when empty. A credit returns on ``in_credit`` for every descriptor that leaves it
P0         decode and the malformed check, read addresses for all three tables, bypass compares against P1,
           values that depend on the descriptor alone (its end, its local window limits)
P1         read data, bypass select, tag match, byte count and done, window position, done-window update, run
           length, scoreboard update. All three tables are written at the end of P1
P2         the release record, the command results and the drop counters are registered
out queue  records wait here for a credit and leave on ``out_valid`` and ``out_rec``
========== =====================================================================================================

Every table is read at the end of P0 and written at the end of P1, so each read-modify-write takes one cycle. The
operation in P1 writes on the same edge as the next one reads, and the macro then returns the old word. One bypass
register per table holds the P1 operation's address and the word it leaves there, and the next operation selects
it when the addresses match. The register is loaded in every cycle, whether the table is written or not, so that
a later operation never picks up a word of another address. The address compares use registered fields and are
finished before the read data arrives, so only a 2:1 select stands on the read path.

A release can only happen when the operation completes or flushes the message at position 0. The run length is
then one plus the number of consecutive done bits from position 1 of the stored word, and the new done word is the
stored word shifted right by the run. Both come from the read data alone, in parallel with the byte logic, and a
late select on the done result picks between them and the plain update that sets one bit.

P1 budget
~~~~~~~~~

================================================= ==========
item                                              ps
================================================= ==========
period                                            943
setup uncertainty                                 -28
macro read data, 218 ps with 10% derate           -240
macro setup at the write, 50 ps with 10% derate   -55
left for logic and wire                           620
================================================= ==========

The 5% on-chip derate applies to the logic inside those 620 ps, so about 590 ps of nominal logic fit.

Spine
-----

Descriptors are registered at the south edge in a two-entry skid per lane, steered by ``domain[2:0]`` and sent up
the spine to a station register beside each slice's pins. When both lanes target one slice, a round-robin arbiter
passes one and holds the other. Each slice has a credit counter in the spine. Records come back to a return
station beside the slice, which holds eight records and returns ``out_credit``, and a merge at the north end takes
up to two of the eight stations a cycle, round robin, into the two output skid registers. The merge never takes
two records of one slice in a cycle, and never gives a slice's record to one lane while a record of that slice
still waits in the other lane's skid. One domain's records therefore leave in order across both lanes.
Each lane's round robin passes over a slice that it could take at most seven times before a record of the
slice is taken, and a lane with space takes a record whenever the order rule lets it, so no slice waits on a
lane that could serve it. The specification's *Completion merge* states and derives these rules against its bound
of 16. Release 1.1 added pass counts, urgency and bars to the merge, which broke the second rule. Release 1.2
returns to the round robin.

The register block sits at the north end. Its ``reg_clk`` side holds the request, and its core side runs the
access on the slices' configuration buses. Two-flop synchronizers carry the request and acknowledge levels, and
the address, data and read data are held stable across the crossing. The ``reg_clk`` side forwards a new request
only when the core side reports idle through a synchronized level, so a late acknowledge of an access cut off by a
register reset never answers a later request.

Latency
~~~~~~~

=============================================== ========
step                                            cycles
=============================================== ========
input skid, steering, slice station             3
slice port, P0, P1, P2, out queue, out port     6
return station, merge, output skid              3
total, uncontended head message                 12
after the spine has slept                       14
=============================================== ========

The specification's bound is 16 cycles.

Clocks
------

``core_clk`` enters at the south edge on the spine's centre line and runs up the spine to a root at the die
centre. Nine clock gates (the kit's ICG cell, test enable on ``scan_en``) sit at the root, one for each slice and
one for the spine's registers, so every branch carries one gate. The registers that must always run, the reset and
request synchronizers, the wake-up capture and the gate enables, hang from a clock buffer at the root sized to the
gate's delay. A gate with its enable tied high passes no edge in static timing, which is why the always-on group
has a buffer and not a tenth gate.

A slice's gate is enabled during reset, while the spine has a descriptor, credit or configuration access on its
way to the slice and while the slice's ``busy`` is high, and for a hold-off of the pipeline depth after the last of
these. The spine's gate is enabled during reset, while any spine register holds a valid entry, while a credit
counter is below full, while the register handshake is not idle, and while any slice is busy or has its gate
enabled. The last condition keeps the spine running until every record and credit of a slice has been delivered.
Before the spine sleeps it drops ``desc_ready``, and a lane valid or a synchronized register request captured in
the always-on group wakes it.

The targets are 595 ps of insertion at most, 100 ps of skew across the domain and the eight taps within 10 ps.
Every slice-boundary path launches and captures on different branches, so we match the branches by construction
and do not leave it to a tree builder.

H-tree
~~~~~~

The floorplan puts the root cells at the die centre in two columns, with the gates of the even slices and the
spine's gate in the west column, the gates of the odd slices and the always-on buffer in the east column, and
the rows in slice order from south to north. From there an H-tree on M6 and M7 carries the eight gated branches
to the slices' clock pins, each at the middle of the slice's spine-facing edge. We call these pins the taps.

The tree is built by a stage of the layout flow of its own (``flow/oct_top/clock.tcl``), which runs between
placement and the repair stage. It finds all that it works on by query. The gates and the
always-on buffer are the cells on the ``core_clk`` port net, each slice's gate is the one whose output reaches
that slice, and the tap is the slice's clock pin, which must be the only other pin on that net. The root is the
middle of the two gate columns. The stage stops unless it finds nine gates and the buffer, four taps in each half
of the die, and taps that lie symmetrically about the root to within 0.5 um. It then adds the buffers, fixes
them in place and marks them and their nets so that no later step sizes, moves or buffers them.

Every slice sees the same chain of cells from the ``core_clk`` pin:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - segment
     - cell
     - placement and wire
   * - trunk
     - ``BUFx12f_ASAP7_75t_L``, one at the south end of the spine and a repeater about every 80 um
     - up the spine's centre line to the root (two buffers in run M2)
   * - root driver
     - ``BUFx12f_ASAP7_75t_L``
     - one row below the gate columns, feeding the nine gates and the always-on buffer
   * - gate
     - ``ICGx1_ASAP7_75t_R``
     - at the root, one per slice
   * - root buffer
     - ``BUFx12f_ASAP7_75t_L``
     - beside its gate, driving a straight M7 wire north or south to its node
   * - node buffer
     - ``BUFx12f_ASAP7_75t_L``
     - at the node of its half, driving the leg to its tap
   * - tap buffer
     - the LVT buffer with the least delay into the tap's load at SS, by its Liberty view
       (``BUFx12f_ASAP7_75t_L`` in run M2)
     - at the slice's pin edge, with a short wire into the pin

We use LVT buffers to keep the insertion delay short. Each H-tree buffer drives about 80 um of M7. The node of each
half lies midway between the half's two rows of taps, so every leg of a half rises or falls by the same height, and
the two nodes stand the same distance from the root. The trunk, the root-to-node wires and the legs carry a rule of
0.16 um width with the wide-metal spacing of 0.072 um on M6 and M7. That is the first width above the minimum in
the layers' width table, and it cuts their resistance to a fifth. The router is asked to keep the root-to-node
wires and the legs on M6 and M7 and to match their lengths within each level. It does not always manage (in run M2
three of the sixteen wires missed the layers or lengths asked for), which is why the taps are checked again after
routing.

Two details keep the branches alike after routing. The west gates and the west H-tree buffers are flipped about the
vertical axis, so that the two sides are mirror images and every gate's output pin faces its root buffer. Without
this the west taps arrived 5 ps after the east ones (run T4). The outer branch of each side also stands one buffer
further from the centre line than the inner one, so that every root-to-node wire has an M7 track of its own, and
the outer branch gives back on its leg the length that it gains there. When two of these wires shared an x
position, one had to jog and its tap came about 7 ps late (run T4). The stage measures each branch from the gate
through its three buffers to the tap and stops if any two differ by more than two rows (0.54 um).

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - figure
     - value
     - run
   * - branch length as placed, gate to tap
     - 136.27 to 136.54 um
     - M2
   * - branch length as routed
     - 133.68 to 136.01 um
     - M2
   * - share of each routed branch on M6 and M7
     - 98.4 to 99.4%
     - M2
   * - tap arrival, latest edge, SS / FF
     - 232.3 to 234.8 / 130.6 to 131.7 ps
     - M2
   * - tap spread, SS / FF
     - 2.5 / 1.1 ps
     - M2

The tap figures come from the project's tap-arrival check on the extracted routed layout.

Trees below the gates
~~~~~~~~~~~~~~~~~~~~~

The same stage then has the clock tree builder build three trees: below the spine's gate, below the always-on
buffer, and for ``reg_clk``. Only these three nets are given to it, so the trunk and the H-tree stay as built.
It uses ``BUFx4_ASAP7_75t_L`` to ``BUFx12f_ASAP7_75t_L`` with a skew bound of 30 ps.

The spine's registers and the always-on group exchange data with the slices and with each other, so both are
brought to the mean clock arrival at the slices' port registers. A chain of ``BUFx2_ASAP7_75t_L`` cells right
behind the spine's gate, and another behind the always-on buffer, adds the delay. The gap is taken as the mean of
the SS and FF gaps, since setup across the boundary is decided at SS and hold at FF, and the H-tree and the
chains do not scale alike between the two. Each round adds half of the buffers that the last round's delay per
buffer asks for, until the gap is under half a buffer. The stage stops if a chain would need more than 60.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - chain (run M2)
     - gap before (ps)
     - buffers
     - gap after (ps)
   * - behind the spine's gate
     - 44.5
     - 4
     - -4.1
   * - behind the always-on buffer
     - 130.8
     - 9
     - 4.2

The insertion delay at SS then adds up as follows, well inside the 595 ps target.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - part of the path
     - SS (ps)
     - run
   * - ``core_clk`` pin to the slice's clock pin, latest
     - 234.8
     - M2
   * - slice's clock pin to its registers, early to late, from the slice's view at the least clock transition
     - 115.9 to 134.6
     - M2
   * - ``core_clk`` pin to any register, routed and extracted
     - 366.7 to 387.8
     - M2

``reg_clk`` enters at the north edge on the centre line and gets its tree from the tree builder alone.

Floorplan
---------

The plan's first outline assumed 22,000 cells per slice. Synthesis of the finished RTL gives far fewer, so
the outline was derived again from the routed cell area of the trial layouts (run records in ``runs/``). The
table compares the first estimate with the build of run M2.

============================================== ============================ ============================
figure                                         first estimate               run M2
============================================== ============================ ============================
slice standard cells, synthesized              22,000 cells, 2,200 um2      10,016 cells, 1,431 um2
slice standard cells, routed without taps      2,530 um2                    1,850 um2 (12,306 cells)
slice macros                                   1,030 um2                    1,030 um2
slice core at 53% utilization                  6,717 um2, about 100 x 67 um 92.556 x 62.100 um
slice die                                      about 100 x 67 um            93.636 x 63.180 um
============================================== ============================ ============================

The slice core is (1,974 + 1,030) um2 / (0.53 - 0.0073), where 1,974 um2 is the routed cell area of a
trial in a core of similar size and 0.73% of the core goes to tap cells. Its width is 1.49 times its height,
the shape that gives the die about 1.2:1 with four slices in each column. Of the width, 65.4 um go to the row
of register files with their pin channels, and the 27.1 um band along the pin edge holds the port registers
and queues. The routed slice of run M2 reaches 50.8%.

The top takes the slice outline from its abstract. Two columns of four slices stand beside a 54 um spine,
the west column mirrored (MY) so that every pin edge faces the spine. Channels between slices are 10.26 um in
run M2, rounded up from 10 so that the slices' M4 pins land on tracks, and the script stops above 12 um. Slices
``2k`` and ``2k+1`` share row ``k`` from the south, the even one on the west, so that a descriptor's row is
``domain[2:1]`` and its side ``domain[0]``.

Sizing
------

``WINDOW`` was to be set between 32 and 64 to come nearest the first estimate of 22,000 cells per slice. It is
64, the largest value, and the slice synthesizes to about 10,000 cells. That estimate is therefore corrected: the
slice's planned size is now 20,000 cells, twice what it synthesizes to at ``WINDOW`` = 64.

================================= ========= ========= =============
build                             cells     registers area (um2)
================================= ========= ========= =============
slice, ``WINDOW`` = 64, trial     9,858     2,810     2,409 (with macros)
slice, ``WINDOW`` = 32, trial     9,245     2,768     2,351 (with macros)
slice, ``WINDOW`` = 64, frozen    10,016    2,867     2,440 (with macros)
top, slices as blocks             28,092    9,484     4,262
================================= ========= ========= =============

The trial rows come from synthesis before registers were kept under their RTL names. The frozen row gives the
sign-off size count and the synthesis summary of the RTL at freeze.

The top's own logic is almost twice its 15,000-cell estimate, mostly in the eight return stations of eight
93-bit records each. The block as placed in run M2 has 8 x 12,306 + 52,643 cells, some 151,000 against the
191,000 planned. Neither level was padded or cut to meet an estimate.

Slice partition ports
---------------------

Every slice input and output is registered at the slice pin, and every spine signal to or from a slice is
registered at a station beside the slice. The slice runs on its own gated branch of ``core_clk``.

=============== ===== ====== ==============================================================================
port            dir   width  protocol
=============== ===== ====== ==============================================================================
``core_clk``    in    1      the slice's gated branch of the core clock
``rst_n``       in    1      synchronous reset, active low, from a spine register
``busy``        out   1      high while the slice clears, holds anything in its queues or pipeline, has an
                             output credit outstanding or has a configuration access open
``in_valid``    in    1      a descriptor in this cycle. The spine sends one only against a credit
``in_desc``     in    125    descriptor bits 127:3, so ``in_desc[5:0]`` is the local domain
``in_credit``   out   1      one-cycle pulse for each descriptor that leaves the input queue, bypassed ones
                             included. After its clear the slice sends eight pulses, its initial credits
``out_valid``   out   1      a record in this cycle. The slice starts with eight credits after reset
``out_rec``     out   93     record without ``domain[2:0]``: [5:0] local domain, [21:6] first_seq,
                             [28:22] count, [35:29] slot, [67:36] bytes, [91:68] cookie, [92] error.
                             It holds the last record until the next one
``out_credit``  in    1      one-cycle pulse for each record that leaves the spine's return station
``cfg_req``     in    1      one-cycle pulse, with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` valid with it.
                             No new request before the acknowledge. The spine holds the fields until its
                             next access
``cfg_we``      in    1      write when high
``cfg_addr``    in    8      register offset in the slice space
``cfg_wdata``   in    32     write data
``cfg_ack``     out   1      one-cycle pulse, with ``cfg_rdata`` valid in the same cycle
``cfg_rdata``   out   32     read data
``scan_en``     in    1      scan shift enable
``scan_in``     in    4      chain inputs
``scan_out``    out   4      chain outputs
=============== ===== ====== ==============================================================================

The spine forms the full record as ``{out_rec[92:6], out_rec[5:0], slice}``, so that ``domain[2:0]`` is the slice
index. Scan ports stand in the RTL with ``scan_out`` tied low. The chains are inserted and stitched in the layout.

Release 2.0: the 1.2 GHz speed grade
------------------------------------

Release 2.0 is a faster speed grade of the same block. It takes the sources of release 1.2 (the 1.0 RTL with the
drop-flag and merge patches) and implements them afresh for a core clock of 1.2 GHz (833 ps). The function, the
testbench and the port list are those of 1.2, and the block is a drop-in for 1.x: a chip floorplan built around a
1.x block takes a 2.0 block without change. What is new is the implementation: synthesis and repair at the new
period with several threshold-voltage flavours, the placement of the critical logic, the power grid below M9 and
scan chains balanced across the two levels. Each level has its own sign-off configuration, ``oct_slice_1200`` and
``oct_top_1200``, and the modules keep their names. Releases 1.0 to 1.2 keep their own flow files and stay
buildable from the same tree.

What stays as in 1.x
~~~~~~~~~~~~~~~~~~~~

These are fixed by the drop-in, or by the specification's limits, which 2.0 keeps:

- the die outline (249.372 x 300.780 um), the slice outline (93.636 x 63.180 um), the slice positions and
  channels, and the register files' positions inside the slice
- every top signal pin with its layer and rectangle, and every slice pin
- the M9 supply straps (below) and the bump array that the mesh is fed from
- the clock structure: the nine root gates, the always-on buffer, the H-tree to the eight taps and the trees
  below the gates, with the same targets of 595 ps insertion, 100 ps skew and 10 ps between taps
- ``reg_clk`` at 10 ns, and shift mode at 10 ns on every clock
- setup uncertainty 28 ps, hold uncertainty 8 ps and 5% OCV, with the register files' 10% derate
- the latency of 12 cycles after acceptance for an uncontended head message, 14 after the spine has slept,
  because no pipeline stage is added (an RTL change is made only where no cell, placement or wiring fix closes
  a path, as a patch after those of 1.2, and must keep the stage count)
- the static drop shares of 2% at the top and 1% in each slice, at most 28% SLVT cells per level, hold buffers
  under 10% of the standard-cell area per level, 53% utilization per slice and channels of 12 um at most
- the planned sizes of 20,000 cells per slice and 30,000 at the top

Port budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~

The receive parsers and the queue engine run on the same core clock as the block, so the logic that they
spend outside it scales with the period. The descriptor budget of 380 ps (parsers adjacent) is all logic and
becomes 380 x 833 / 943 = 336 ps. The completion budget of 470 ps is the parsers' 380 ps plus 90 ps of wire
across the chip to the queue engine. A chip floorplan built for 1.x keeps that wire, and with it the 90 ps, so
only the logic share scales: 336 + 90 = 426 ps. The ready of each lane carries the lane's budget, in the other
direction. The register port is on its own 10 ns clock and keeps 5 ns. Crossings and asynchronous inputs stay
bounded to one core period, now 833 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - interface
     - budget, 1.x (ps)
     - budget, 2.0 (ps)
     - left inside, 1.x (ps)
     - left inside, 2.0 (ps)
   * - descriptor lanes and ``desc*_ready``
     - 380
     - 336
     - 563
     - 497
   * - completion lanes and ``cmpl*_ready``
     - 470
     - 426
     - 473
     - 407
   * - slice pins, in all eight positions
     - 400
     - 353
     - 543
     - 480
   * - register port, on ``reg_clk``
     - 5,000
     - 5,000
     - 5,000
     - 5,000
   * - crossings and asynchronous inputs
     - 943
     - 833
     -
     -

A block that meets the 2.0 budgets also meets those of 1.x, because at 943 ps the chip's share is larger and so
is the time left inside: 563 ps against the 497 ps that 2.0 is built for, and 473 ps against 407 ps. The slice
pins keep their 1.x share of the period, since both ends of every boundary path are registers, a spine station
and the slice's port register: 400 ps of 943 becomes 353 ps of 833. Their minimum delays cover the offset between
clock branches, which does not scale, and stay at 20 ps before and 50 ps after the mean clock arrival.

Slice loop
~~~~~~~~~~

The scoreboard read-modify-write stays one cycle. Its budget at 833 ps:

================================================= ========== ==========
item                                              1.x (ps)   2.0 (ps)
================================================= ========== ==========
period                                            943        833
setup uncertainty                                 -28        -28
macro read data, 218 ps with 10% derate           -240       -240
macro setup at the write, 50 ps with 10% derate   -55        -55
left for logic and wire                           620        510
================================================= ========== ==========

With the 5% on-chip derate, about 485 ps of nominal logic fit, against 590 ps at 943 ps. The slice's worst path
in 1.0 runs from the read port of ``u_score`` through the scoreboard update to its write data, and ends on a
78.9 ps hold cell in front of the register file's write-data pin, at +43.4 ps (flat timing, runs M2 and R5).
At 833 ps the same path would miss by 110 - 43.4 = 66.6 ps. Its logic alone would reach about +12 ps in RVT
cells, so the hold cell is what breaks it. The hold delay that the register file's 50 ps hold time asks for
therefore moves off the shared endpoint, onto the short branches that need it, and the update cone gets LVT
cells. SLVT goes only where LVT leaves a miss. Clock skew cannot help here, since the loop launches and captures
at the same macro.

Ready cone at the top
~~~~~~~~~~~~~~~~~~~~~

The top's worst paths in 1.2 start at ``cmpl0_ready`` and ``cmpl1_ready`` and end at the output queues' backlog
and head registers, at +27.4 ps (run R6). With the 470 ps budget and 28 ps of uncertainty that cone uses
943 - 470 - 28 - 27.4 = 418 ps. At 833 ps, with 426 ps of budget, it has 833 - 426 - 28 = 379 ps, a miss of
about 39 ps as built. The worst of these paths spends 325 ps from the pin to the register's data input, 136 ps
of it in four buffers that carry the ready across the spine, and 9 of its 12 cells are already LVT. Faster cells
alone will therefore not close it. We plan for it from the first layout: the output queue registers are placed
at the north pins next to ``cmpl*_ready``, which takes most of the buffered wire off the cone, and the remaining
cells are swapped to faster flavours. The descriptor lanes to the farthest slice keep their stations, so their
budget is spent only at the south edge, as in 1.x.

Hold
~~~~

Hold does not scale with the period. The uncertainty stays 8 ps, and the boundary budget stays as in 1.x: each
slice meets hold for inputs that change 20 ps before its mean clock arrival and keeps its outputs steady for
50 ps after it, the same in all eight positions, and the top repairs only what flat timing still shows. LVT and
SLVT cells make short paths faster, so more of them need padding at FF. Hold is repaired at FF with the 8 ps
uncertainty included, with RVT hold buffers only. In 1.2 the hold buffers took 3.64% of the slice's and 0.88%
of the top's standard-cell area against the limit of 10% (run R6), and flat hold at FF was +9.4 ps. The 2.0
figures are planned to stay within the same limits and have not been measured yet.

Power and drop
~~~~~~~~~~~~~~

Dynamic power rises with the clock by 943 / 833 = 1.132. The specification's 3 mW per register file becomes
3.4 mW in the power and drop analyses (3 x 943 / 833 = 3.40). The top's power over the workload test was
150.7 mW in 1.2 (run R6), so 2.0 is planned at about 171 mW before the extra leakage of its LVT and SLVT cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 25 15

   * - figure
     - 1.x, measured
     - 2.0, scaled
     - limit
   * - static drop, top, ``VDD``
     - 1.91% (runs M2, E6)
     - about 2.16%
     - 2%
   * - static drop, slice, ``VDD``
     - 0.51% (run M2)
     - about 0.58%
     - 1%
   * - power over the workload test
     - 150.7 mW (run R6)
     - about 171 mW, planned
     -
   * - standard-cell power, ports idle / workload
     - 0.4% (run M2)
     - planned
     - 15%

The slice keeps its grid and stays within its share. The top would pass its share by 0.16%, so the resistance
from the feed points to the slices' supply pins must fall by at least 1 - 2.00 / 2.16 = 7.4%, and by more to
leave a margin. The grid below M9 provides it (next section). Leakage rises with LVT, and the idle power of the
standard cells is measured again on the 2.0 layout. Its figure is planned.

Threshold-voltage flavours
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps the RTL to RVT cells only, at 833 ps with the SS libraries, so that the netlist sets no flavour
that the layout has not asked for. Repair after placement, after the clock tree and after routing may swap a cell
to LVT, and to SLVT only where LVT leaves a miss. Every flavour that repair may use is read at SS, TT and FF in
the flow, as sign-off reads them, so that setup is repaired at SS and hold at FF on the same cells that sign-off
times.

========================================= ====================================================================
cells                                     flavour
========================================= ====================================================================
logic from synthesis                      RVT
repair on setup                           LVT, SLVT only where LVT leaves a miss, at most 28% of cells per level
hold buffers                              RVT
clock tree (H-tree, trees below gates)    LVT, as in 1.x
========================================= ====================================================================

1.2 already used LVT where its repair asked for it: 1,391 of the slice's 12,358 cells and 5,350 of the top's
52,879, with no SLVT (run R6).

Power grid below M9
~~~~~~~~~~~~~~~~~~~

The M9 straps are the block's supply pins, where a 1.x chip lands its bumps with four feed points on each strap
under each pad. They stay exactly as in 1.x: 47 ``VDD`` and 48 ``VSS`` straps, 1.5 um wide, running the full
height of the die, one of each net every 5 um with the nets 2.5 um apart, ``VSS`` first from the west edge
(centre x = 7.936 um). Another pitch or offset would land a bump on the other net or in a gap.

The plan allowed M9 to widen only inside the gap between the nets. That gap is 1.0 um, which is the kit's M9
spacing for shapes 1.0 um wide or more that run side by side for more than 1.8 um. A strap can therefore not
widen at all without breaking the spacing to its neighbours, so M9 stays at 1.5 um. M8 has the same 1.5 um width
and 1.0 um gaps today, and the kit caps its width at 2.0 um, so at most 2.0 um every 6.0 um per net. That is 33%
of the layer for each net against 30% now, about 10% less sheet resistance on M8. The drop is therefore
recovered below M9, in this order:

- the via stacks from M8 to the slices' M5 supply pins, which carry the current of each column of four slices
  (six rows of cuts in 1.x, limited by the M6 landing, which must stay under the deck's 0.64 um maximum width)
- the vias between M8 and M9
- the M8 width and pitch, within the kit's 2.0 um maximum width

The split of the 1.91% between the mesh and the stacks has not been measured, and the gain of each step is
planned. The sign-off ``ir`` check on ``oct_top_1200`` gives the figure, with 3.4 mW for each register file. The
M8 shapes are supply pin shapes in the top's abstract as well, but no chip lands on them, so they may change.

Scan chains
~~~~~~~~~~~

The top's ports stay ``scan_in[35:0]`` and ``scan_out[35:0]``, with chain 35 on ``reg_clk``. In 1.2, 32 slice
chains of 716 to 718 flops and three top chains of about 3,131 share the 35 core-clock ports, so a pattern takes
3,132 shift cycles, 3.4 times what balanced chains need. The 32,337 core-clock scan flops of 1.2 over 35 chains
give a mean of 924, and in 2.0 every core-clock chain is within 10% of the mean, 832 to 1,016 flops.

Each slice chain is extended at the top through about 207 top flops nearest its slice pins, and the remaining
top flops, about 923 each, go to chains 32 to 34. A chain then crosses the slice boundary, as the functional
``in_`` and ``out_`` paths do, and its hops are timed in shift mode and padded for hold at the partition pins
like them. The slice's four chains keep their pins, so the slice's own scan is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - chains
     - 1.2, measured
     - 2.0, planned
   * - 0 to 31, ``core_clk``
     - one slice chain each, 716 to 718 flops
     - a slice chain and about 207 top flops, about 924
   * - 32 to 34, ``core_clk``
     - top flops, 3,130 to 3,132
     - top flops, about 923
   * - 35, ``reg_clk``
     - register port flops, 79
     - register port flops, 79
   * - shift cycles per pattern
     - 3,132 (31.3 us at 100 MHz)
     - at most 1,016 (10.2 us), about 924

The flop counts of 2.0 follow from its own synthesis and may differ by a few flops from 1.2's. The chain
order and lengths of the built layout go to the integration notes.

Release 2.1: spare cells in the 1.2 GHz base
---------------------------------------------

Release 2.0 holds no spare cells, so a fault found in it after tape-out could only be fixed with every mask
again. Release 2.1 lays the 2.0 netlists out afresh with spare cells at both levels, as every later base layout
of the block will. The function, the testbench, the constraints and budgets, the die and slice outlines, the top
signal pins and the M9 straps are those of 2.0, so 2.1 is a drop-in for 2.0 and 1.x. Its timing views, power
and chain contents change. The sign-off configurations are ``oct_slice_spares`` and ``oct_top_spares``, with
the limits of 2.0, and the flow files are in ``flow/oct_slice_spares`` and ``flow/oct_top_spares``.

Spare clusters
~~~~~~~~~~~~~~

A cluster holds 17 cells in two rows: two NAND2, two NOR2, two INV, one each of AND2, OR2, AO21, OA21, AOI21,
OAI21 and XNOR2, a BUFx4, two scan flops and a tie-low cell, about 2 um2. The gates take the smallest size that
repair itself may use, so a spare that a change takes up drives its wires as the flow's own cells do. The mix
was checked against a real change before it was fixed: the 2.2 change (``ERROR_SEEN`` and the register map
revision) was mapped by hand onto the routed 2.0 layouts, and it takes two NAND2, two NOR2, an OR2, an OAI21,
two OA21 and a flop in the slice, and an AND2 and an AO21 at the top, from two or three clusters (run records,
*Trial of the 2.2 change on the routed 2.0 layouts*). The INV, AOI21, XNOR2 and buffer are kept for polarity
and for timing repair with spares.

A grid cell of a by b um leaves its corners sqrt(a^2 + b^2) / 2 from its centre, so a pitch of 20 um keeps
every logic cell within about 14 um of a cluster, inside the reach of 15 um. The grid is cut over the rows'
box of each level, and a cell that is mostly macro, channel or blockage gets no cluster.

=============================== ================================== ==================================
item                            slice                              spine
=============================== ================================== ==================================
grid                            5 x 3 cells of 18.5 x 20.7 um      3 x 14 cells of 16.6 x 20.3 um
grid clusters                   12                                 42
channel clusters                4, one per register file           none
spare cells                     272, 2.1% of 12,970                714, 1.9% of 37,541
farthest logic cell             13.6 um                            14.9 um
spare flops                     32, on the slice tree              84, on the spine gate's output
=============================== ================================== ==================================

The register files' pin channels hold the read-modify-write logic, and the grid cells over them are closed, so
each channel gets a cluster of its own. A channel row holds 5.6 um between its end caps, so the channel cluster
stands in two rows like the others, at mid-height of the part of the channel that the grid clusters leave
beyond 15 um, and 2 um clear of the macro's pin access. In the spine, the root cells' column and each slice's tap
place are closed to clusters, since a cluster there would push a tree buffer off its place.

Clusters are made by a stage of their own after the first global placement (``flow/common/spares.tcl``), by
query from the rows, macros, blockages and regions. Every gate input is tied low through the cluster's tie
cell, gate outputs stay open, and the gates and tie nets are dont_touch, so repair neither sizes, buffers nor
removes them. A slice's spare flops hang on its clock net and join its tree. The spine's are connected to the
spine gate's output when they are made, never to a slice branch, the always-on buffer or ``reg_clk``. The scan
stitch then takes every spare flop into a chain at its place, with its data input on the tie, so a flop that a
change takes up keeps its test. Each slice chain grows by 8 flops and the core-clock chains stay within 1% of
their mean.

Pin buffers
~~~~~~~~~~~

In 2.0 the ECO round adds a buffer at every descriptor, register and scan input and moves the ``cmpl*_ready``
buffers after the tree, into rows that are already full, so they stand 21 to 31 um from their pins. In 2.1 the
floorplan keeps the four rows under each input pin group free. The south edge has about 300 inputs over the
spine's 50 um, and a BUFx4 takes 0.38 um of row, so four rows give each pin about one and a half places beside
it. The placement stage lifts the blockages and puts every buffer at the free site of those rows nearest its
pin, before the tree, and fixes it. The ready inputs' own port buffers stand at their pins too, as BUFx16f,
since they now drive the wire of 80 to 100 um to the merge logic that the chip's driver drove in 2.0.

The ECO round of 2.1 adds no buffer. It repairs setup on the extracted wires where an endpoint is under 10 ps,
so that sign-off's own extraction keeps a margin. 1.x and 2.0 keep a margin of 0, and their rounds are
unchanged.

Release 2.2: a metal-only revision
----------------------------------

Release 2.2 changes 2.1 in metal and via layers alone, on the routed 2.1 layouts of both levels. Every cell of
2.1, fill and spares included, keeps its master and place, and the change is made of spare cells and new wires.
The sign-off configurations are ``oct_slice_metal`` and ``oct_top_metal``, with the limits of 2.0 and frozen
tables that start from the routed 2.1 layouts, with goals of 0 cells added, removed, resized and moved. The top
also holds M6 to M9, where the H-tree, the flights over the slices and the grid run.

============================= ============================================================================
change                        made of
============================= ============================================================================
``SLICE_STATUS`` [3]          9 slice spares on the drop-class, address and write-data registers, one of
``ERROR_SEEN``                them a spare flop that keeps its place on its chain
``ID`` [7:0] = 0x02           2 top spares on the read-state and address registers
record room                   22 slice spares: a second issue enable for descriptors and the command's
                              take term
============================= ============================================================================

The record room change repairs the register port of every earlier release, where each slice command waited
for room in the slice's output queue for a record from every operation in flight. The queue has eight places,
and its count plus the valid stages P0 to P2 is the number that is taken or promised. Both issue enables are
registered, so one more operation can issue in the cycle that computes them. Descriptors issue while that
number is below 5, so traffic alone promises at most 4 + 1 + 1 = 6 places. A ``SLOT_FLUSH`` issues while it is
below 7 and then finds its place within the 8, and the other commands form no record and issue at once. A flush
waits for the hosts only behind an earlier flush's record that they have not taken.

The change is written on named taps, each net shown equal to its RTL term over every value of its registers
(``flow/eco/spare_trial_taps.py``), and ``flow/eco/metal_eco.tcl`` places each gate on the free spare of its
kind that gives the least wire, moves the changed register inputs and routes the touched nets again below M6
while every other net keeps its wires. Sign-off's ``equiv`` and ``rtl`` prove each final netlist against the
synthesis of the patched sources and the patched RTL, and the mask comparison holds the change to V1 to M5.

Release 2.3: the release lanes at two records a cycle
-----------------------------------------------------

Release 2.3 changes the completion merge and the two output queues so that one slice's records can go to both
release lanes, and makes the change as a functional ECO on the routed 2.2 top. The slice is the 2.2 slice. The
sign-off configurations are ``oct_slice_eco3``, with a frozen table that holds the whole 2.2 slice, and
``oct_top_eco3``, whose frozen table keeps the 2.2 top except the patch's cells and nets
(``make eco3-frozen-tables``). Both take the limits of 2.0.

Up to 2.2, a lane takes a slice's record only while the other lane holds none of the slice's records, which
keeps a domain's records in order but caps a slice that the other lane holds at one take every two cycles in
some patterns, and then the descriptor lanes drop ready. In 2.3 either lane may take any waiting record, never
both lanes the same station in a cycle, and the order is kept at the lanes' ports:

============================= ============================================================================
part                          in 2.3
============================= ============================================================================
may take                      any waiting station, and a slice that the other lane holds only while the
                              other lane's host was ready in the cycle before
records to wait for           for a grant of a slice that the other lane holds, the number of records that
                              the other lane holds at the start of the cycle, two bits, carried with the
                              record into the output queue
output queue                  a record waits behind the port until the other lane has transferred that
                              many, and only a record that may leave enters the port register
per-slice counts              take a transfer a cycle late, from registers
============================= ============================================================================

While both hosts have been ready since reset, a record is transferred two cycles after it is taken, and the other
lane's records that it waits for were taken one or two cycles before it, so they are gone by the edge at which it
moves to its port and no record waits. After a hold this state need not come back, which release 2.4 repairs. From
that state, a held host cannot stop the other lane except behind a record of a slice that the held lane holds,
taken in the first cycle of the hold or in the cycle before it. The interface document's *Completion merge* states
the rules, among them the rate rule and the pass bound against the specification's 16.

Host ready arrives 426 ps into the period at the input, at flops that the tree clocks about 60 ps before the port
registers that the budget counts from, and the 2.2 top met timing there by 12 ps. The change therefore keeps
ready out of the merge entirely, and in the output queues ready only selects between next states formed from
registers. The ECO is ``flow/eco/cone_patch.py`` on the 2.2 and 2.3 synthesis, ``flow/eco/top_eco3.tcl`` for the
patch, placement and route with every 2.2 cell locked, and ``flow/eco/top_eco3_repair.tcl`` for a repair round on
the extracted wires (run record *Release lanes at two records a cycle, repaired in release 2.3*).

Release 2.4: the release lanes back in step after a held host
--------------------------------------------------------------

Release 2.4 adds one term to the 2.3 merge and makes the change as a functional ECO on the routed 2.3 top. The
slice is the 2.2 slice. The sign-off configurations are ``oct_slice_eco4`` and ``oct_top_eco4``, whose frozen
table keeps the 2.3 top except the patch's cells and nets (``make eco4-frozen-tables``). Both take the limits of
2.0.

In 2.3, after a host had held ready low, a lane could take a record that waited for a late record of the other
lane, whose own wait had made it late, and the lateness then passed from lane to lane with every take. In 2.4 a
lane takes a slice that the other lane holds only while the other lane is in step:

============================= ============================================================================
part                          in 2.4
============================= ============================================================================
in step                       as the interface document defines it, from the queue backlog, the count of
                              records ahead, the other port's valid and the registered host ready
may take                      any waiting station, and a slice that the other lane holds only while the
                              other lane is in step
records to wait for, output   as in 2.3
queue, per-slice counts
============================= ============================================================================

While both hosts stay ready, a lane in step transfers every record that it holds by the next cycle, so a record
taken behind it waits no longer than in an empty lane. A record that is held back longer puts its lane out of
step, and the other lane then takes none of its slices. PDR proves on the merge and its queues that in every cycle
after four in which both hosts held ready high both lanes are in step (``make merge-proof-2-4``). The term is
formed from registers that the merge already reads, so no port or register is added, and host ready still
reaches no part of the merge.
It lies on the top's worst path, from the count of records ahead through both grants into the slice counts, which
the repair stage on the extracted wires brings to +9.5 ps by the flow's timing. The ECO is
``flow/eco/cone_patch.py`` on the 2.3 and 2.4 synthesis and the two stage scripts of 2.3 on the routed 2.3 top,
with every 2.3 cell locked (run record *Release lanes back in step after a held host, repaired in release 2.4*).
