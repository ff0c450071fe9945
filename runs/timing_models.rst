Timing models against flat timing
=================================

Chip integration times ``oct_top`` by its Liberty model (``oct_top_ss.lib``, ``_tt``, ``_ff``), and the top
was laid out and signed off against the slice's model. Both are written by the layout tool from the routed
netlists and SPEF, one corner a session, from the functional constraints without ``set_driving_cell``
(*Integration notes*, "Hand-off views"). Until this run the slice's model had been compared with flat timing
through three pins and the top's model not at all.

Run V1 compared both on the build of release run M2, at SS and FF, for setup and hold. The command was
``make check-timing-models`` with the build's netlists, SPEF and hand-off views named through the make
variables (``TIMING_VIEWS_TOP``, ``TIMING_VIEWS_SLICE``, ``TOP_FINAL_NET`` and the other routed inputs). The
same run with the slice views that the top layout read (``build/oct_slice/views``) gave the same slice figures.

How the comparison works
------------------------

Each corner has three sessions in the layout tool, with the same constraints:

- flat: the top netlist with the slice netlist in all eight copies, the top SPEF and the slice SPEF for each
  copy, read as the flat timing check reads them;
- the top's model in a netlist that holds one copy of it;
- the routed top netlist and SPEF with the slice's model in every copy.

Every session writes the worst setup and hold slack through each top port and through each pin of ``u_slice0``.
Flat, the slack through a slice pin is the worst slack at the leaf pins that its net reaches on the far side.
The difference is model slack minus flat slack, so a positive difference means the model is optimistic.
Clock pins are left out, and a check that one side has and the other lacks counts as a miss.

The constraints are ``checks/timing_models.sdc``: the top's ``func.sdc`` with the port budgets at the clock
ports (a model has no registers to take a mean clock arrival from), and with the resets timed against their
clocks, as explained below. The slack values are therefore not sign-off figures. Only their differences count.

A model may be 3 ps optimistic and 10 ps pessimistic. Where the model is right, the differences come from
interpolation in its 8 by 8 tables and the slew that it sees at its pins. At the top's outputs and at every
slice pin they stay at 2.4 ps or less, so 3 ps leaves a little room and is well below the 8 ps hold uncertainty
that the chip keeps. Pessimism hides no violation, but 10 ps is more than any table can explain.

Results
-------

Largest difference in ps, optimistic / pessimistic, run V1. A dash means that the group has no such check
(scan data is checked for hold only, and the resets for setup only).

.. list-table:: ``oct_top`` model, 612 ports less the two clocks
   :header-rows: 1
   :widths: 16 10 8 16 16 16 16

   * - group
     - direction
     - ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``desc*``
     - input
     - 258
     - 0.0 / 9.1
     - **7.4** / 0.0
     - 0.0 / 5.7
     - **4.8** / 0.0
   * - ``desc*_ready``
     - output
     - 2
     - 0.0 / 0.8
     - 0.0 / 0.1
     - 0.0 / 0.4
     - 0.0 / 0.3
   * - ``cmpl*_ready``
     - input
     - 2
     - 0.0 / 1.2
     - 1.0 / 0.0
     - 0.0 / 1.3
     - 1.1 / 0.0
   * - ``cmpl*``
     - output
     - 194
     - 0.0 / 1.2
     - 0.2 / 0.4
     - 0.0 / 0.6
     - 0.0 / 0.4
   * - ``reg_*``
     - input
     - 46
     - 1.3 / 2.5
     - 0.0 / 1.7
     - 1.6 / 0.8
     - 0.0 / 1.9
   * - ``reg_*``
     - output
     - 33
     - 0.0 / 2.4
     - 1.4 / 0.0
     - 0.0 / 2.4
     - 1.7 / 0.0
   * - ``scan_en``, ``scan_in``
     - input
     - 37
     - ``-``
     - 1.9 / 1.5
     - ``-``
     - 1.9 / 1.8
   * - ``scan_out``
     - output
     - 36
     - ``-``
     - 1.1 / 1.4
     - ``-``
     - 1.5 / 0.7
   * - resets
     - input
     - 2
     - 1.0 / 0.3
     - ``-``
     - 1.4 / 0.2
     - ``-``

.. list-table:: ``oct_slice`` model at ``u_slice0``, 309 pins less the clock
   :header-rows: 1
   :widths: 16 10 8 16 16 16 16

   * - group
     - direction
     - pins
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``in_desc``, ``in_valid``
     - input
     - 126
     - 0.4 / 0.0
     - 0.0 / 0.6
     - 0.3 / 0.0
     - 0.0 / 0.5
   * - ``in_credit``
     - output
     - 1
     - 0.0 / 1.3
     - 0.5 / 0.0
     - 0.0 / 0.7
     - 0.3 / 0.0
   * - ``out_rec``, ``out_valid``
     - output
     - 94
     - 0.0 / 1.6
     - 0.8 / 0.0
     - 0.0 / 0.8
     - 0.4 / 0.0
   * - ``out_credit``
     - input
     - 1
     - 0.4 / 0.0
     - 0.0 / 0.6
     - 0.3 / 0.0
     - 0.0 / 0.5
   * - ``cfg_*``
     - input
     - 42
     - 0.4 / 0.0
     - 0.0 / 0.6
     - 0.3 / 0.0
     - 0.0 / 0.5
   * - ``cfg_*``
     - output
     - 33
     - 0.0 / 1.4
     - 1.0 / 0.0
     - 0.0 / 0.7
     - 0.5 / 0.0
   * - ``rst_n``
     - input
     - 1
     - 0.4 / 0.0
     - 0.0 / 0.6
     - 0.3 / 0.0
     - 0.0 / 0.5
   * - ``busy``
     - output
     - 1
     - 0.0 / 1.0
     - 0.6 / 0.0
     - 0.0 / 0.7
     - 0.3 / 0.0
   * - ``scan_en``, ``scan_in``
     - input
     - 5
     - ``-``
     - 0.0 / 0.6
     - ``-``
     - 0.0 / 0.5
   * - ``scan_out``
     - output
     - 4
     - ``-``
     - 0.7 / 0.0
     - ``-``
     - 0.3 / 0.0

The slice's model passes at both corners. The top's model passes everywhere but at the descriptor inputs, where
hold is optimistic, so ``make check-timing-models`` fails on release 1.0::

   over: desc input hold optimistic by 7.4 ps at desc0_data[31], limit 3
   FAIL timing_models oct_top SS: 1 differences over the limits, such as desc input hold optimistic by 7.4 ps at desc0_data[31], limit 3
   PASS timing_models oct_slice SS at u_slice0: within 3 ps optimistic and 10 ps pessimistic

Causes and fixes
----------------

Neither trap of the layout tool's model writer is present. Both levels write one corner a session (the hand-off
session reads one corner's libraries, and the slice's own view session one ``SLICE_CORNER``), and both read
constraints without ``set_driving_cell``. We wrote the top's SS model again from ``build/views/oct_top/model.sdc``
and got the hand-off file byte for byte. A model written with the driving cell on the data inputs only (not on
the clocks) was identical too, so the writer does not use the data inputs' driver at all. A driver counted into
the clock arcs would have shown as about 25 ps at every output, and the outputs agree within 2.4 ps.

Derate. The first sessions left the models without derate, on the view that they carry the block's derate. They read
every output optimistic for setup and hold at once, by 26.2 to 35.0 ps at the top and 16.8 to 19.7 ps at the
slice (SS), which is 5% of the clock-to-output delay. The models keep the derate in their setup and hold
arcs only, and the clock-to-output arcs must be derated by the chip like any cell's. The comparison now applies
the constraints' derate to the models, and the integration notes say so.

Resets. With the block constraints as they are, the top's model read ``core_rst_n`` 308.9 ps optimistic at SS
(175.7 ps at FF) and ``reg_rst_n`` 71.1 ps (44.0 ps). The constraints bound each reset to 943 ps from its pin
with ``-ignore_clock_latency``. Flat, the path of ``core_rst_n`` takes 275 ps to its synchronizer and meets the
bound by 694.8 ps at SS. The model gives the same path as a setup arc of -66 ps to ``core_clk``, with the clock
latency inside it, and a bound that ignores latency passes that latency as slack. Liberty has no arc that holds a
delay apart from the clock latency, so the model cannot carry such a bound. A chip must time the resets through
the model against their clocks, which ``checks/timing_models.sdc`` does and the integration notes now ask for.
Timed that way, model and flat agree within 1.4 ps.

Descriptor inputs. ``desc0_data[31]`` reaches its first cell through 14.3 fF of wire inside the top, and the
model gives that wire as the pin capacitance. Flat, the ``BUFx4_ASAP7_75t_R`` driver of the constraints sees
the resistive wire and takes 15.7 ps (min, SS). Through the model it drives the lumped capacitance and takes
22.5 ps. The model's own arc already contains the wire, so the data reaches the first register 6.8 ps late, and
hold reads optimistic by that much. The error grows with the pin capacitance (median 6.3 fF over the 258
descriptor inputs, largest 15.3 fF) and with a weaker chip driver, and setup reads pessimistic by about the same
amount. It does not come from the way the views are written: SDC, corners, driving cell and parasitics are all
as they should be. The cure is a buffer close to each descriptor pin, which changes the layout and is left to a
later release. Until then the integration notes ask for 8 ps of hold margin at those inputs, and the check keeps
failing on them, as it should. The top's sign-off read its worst hold, +8.7 ps at FF, on a descriptor path
(``u_lane1_input.spare_data[98]``), so this margin matters.

=========================================== ===================================== =========================
difference                                  first comparison (SS)                 after (SS)
=========================================== ===================================== =========================
top outputs, setup and hold                 26.2 to 35.0 optimistic (no derate)   2.4 or less
slice outputs, setup and hold               16.8 to 19.7 optimistic (no derate)   1.6 or less
``core_rst_n``, setup                       308.9 optimistic (latency ignored)    1.0 or less
``reg_rst_n``, setup                        71.1 optimistic                       1.0 or less
descriptor inputs, hold                     7.4 optimistic                        7.4 optimistic, open
=========================================== ===================================== =========================

No view-writing script changed, so the hand-off models and the slice views that the top layout read stay as
they are.

The check was seen to fail on a bad model. ``make fault-timing-models`` lowers the SS hold requirement of
``cmpl0_ready`` by 10 ps (``tests/cases/timing_model_shifted.py``), and the check then reports::

   over: cmpl input hold optimistic by 11.0 ps at cmpl0_ready, limit 3

A model file that is missing stops the session with ``FAIL timing_models: cannot read ...``.

What was not compared
---------------------

- TT, and the shift mode. The models are written from the functional constraints only.
- The slice's other seven copies. Their nets at the top differ, but their model is the same file.
- The clock pins themselves, whose latency arcs enter every other figure.
- The models read in another timer than the layout tool. OpenSTA's reading of the layout tool's model was last
  compared through three slice pins (*Integration notes*, "Hand-off views").
- Electrical limits of the models (``max_transition``, ``max_capacitance``), and pin capacitance against the
  layout.
- Release 1.1, whose views do not exist yet. The target takes its netlists, SPEF and views through the same
  variables.
