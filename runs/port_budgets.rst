Partition port budgets from the placed contexts
===============================================

Until this run every partition port had the same budget: 30% of the period
(273 ps) late and 15 ps early, from the wirelength estimates made before
layout, and the partition's sign-off configuration held the constraints to
30% and 1.7% of the period for every port. We measured what the routed top
actually leaves each port, at all four instances, and set one budget for
each port group from that.

What was run
------------

``make port-budgets`` with ``CHECKS_BUILD`` in a scratch folder, four
sessions (``func`` and ``shift`` at SS and FF) of about 8 s each. The first
run read the flow's routed netlists and parasitics of both levels, because
the sign-off command had not yet extracted them, and gave a first set of
budgets (commit c337a89). Once the sign-off runs of both levels had written
their netlists and parasitics, the same target read those, and the budgets
were derived again from them. The figures below are from the sign-off
extraction unless marked. The method is in the specification, section
"Constraints and budgets", subsection "Partition port budgets".

Against the uniform budgets the check failed on 17 contexts in ``func``,
for example:

.. code-block:: text

   u_part_se/act_data[7] func slow: max context 305.1 ps over the act_in budget 272.7 ps
   u_part_ne/grad_data[95] func slow: max context 343.8 ps over the grad_in budget 272.7 ps
   u_part_sw/drain_slot func slow: max context 331.0 ps over the drain_slot budget 272.7 ps
   u_part_ne/drain_tile[3] func slow: max context 274.3 ps over the drain_out budget 272.7 ps
   u_part_sw/drain_data[123] func fast: min context -38.9 ps under the drain_out budget 0.0 ps
   u_part_sw/stat_idle func slow: max context 337.5 ps over the stat_out budget 272.7 ps
   u_part_nw/scan_out[5] func slow: max context 514.4 ps over the scan_out budget 272.7 ps
   RESULT port_budgets FAIL 37 over budget, least headroom -241.7 ps, source signoff

The late misses mean that the partition was allowed more time at those
ports than the top leaves it. The drain outputs are the early case. The
drain taps are clocked late against the partitions at FF, so a drain output
must hold about 39 ps past the mean clock arrival, while the constraints
asked for 15 ps. The partition's own clock-to-output delay can still cover
that in the flat design, but nothing in its constraints required it. Of the
20 misses in ``shift``, four repeat the drain outputs, and 16 are early
input contexts against 1.7% of 10 ns (170 ps) in the sign-off
configuration, a figure that the constraints (15 ps) never stated.

Budgets
-------

Each group's budget is its worst context plus 25 ps late and less 15 ps
early, rounded outward to 5 ps. The table of budgets against the worst
contexts is in the specification's subsection. The constraints and the
sign-off configuration state one entry for each group, ahead of the ``"*"``
entry, which keeps only the driver and load. ``scan_en`` is held by case
analysis in both sign-off modes, has no context, and keeps 273 ps and 15 ps
for the flow's repair. In the flow's own mode, where ``scan_en`` is free, it
reaches the partitions 1.3 to 2.3 ns after their mean clock arrival at SS
and 0.35 to 0.77 ns after it at FF (``scripts/port_contexts.tcl`` with
``MODE=flow``), so its 15 ps early budget is safe and its late budget, on a
static signal, only sets how hard the flow repairs it.

The worst contexts of the two extractions on the same layout:

.. list-table::
   :header-rows: 1

   * - Group
     - Late, flow (ps)
     - Late, sign-off (ps)
     - Early, flow (ps)
     - Early, sign-off (ps)
   * - ``rst_n``
     - 235.3
     - 226.7
     - 66.2
     - 62.1
   * - activation in
     - 312.9
     - 305.1
     - 55.4
     - 52.2
   * - ``act_credit``
     - 173.6
     - 174.5
     - 5.4
     - 7.5
   * - gradient in
     - 351.6
     - 343.8
     - 54.1
     - 50.6
   * - ``grad_credit``
     - 200.9
     - 201.0
     - 6.8
     - 6.9
   * - ``drain_slot``
     - 341.1
     - 331.0
     - 71.7
     - 68.2
   * - drain out
     - 272.1
     - 274.3
     - -41.2
     - -38.9
   * - status
     - 342.0
     - 337.5
     - 1.5
     - 2.9
   * - ``scan_in`` (``shift``)
     - 605.5
     - 605.5
     - 115.6
     - 112.6
   * - ``scan_out``
     - 528.2
     - 514.4
     - 1.5
     - 0.3

The second derivation moved six late budgets down by 5 to 15 ps, four
early budgets down by 5 ps, and the drain outputs' early budget up from
-60 to -55 ps. With the final budgets the check passes on the
sign-off extraction, and the sign-off command's ``sdc`` check alone
(``--only sdc``, on the routed partition of the main build) holds the
constraints to the configuration in both modes:

.. code-block:: text

   RESULT port_budgets PASS 0 over budget, least headroom 15.3 ps, source signoff
   PASS  sdc          20 of 20 items passed

The partition closes
--------------------

We rebuilt the partition from synthesis with each set of constraints
(``make part-place part-final part-views`` with ``PART_BUILD`` in a scratch
folder and ``THREADS=4``). The reference is the last routed partition of the
main build, made with the uniform budgets from the same sources apart from
the constraints. Slack is from the flow's final reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Uniform budgets
     - First set (flow)
     - Final set (sign-off)
   * - Setup WNS, func, SS
     - +25.1 ps
     - +16.7 ps
     - +19.1 ps
   * - Setup WNS, func, FF
     - +332.8 ps
     - +162.3 ps
     - +162.3 ps
   * - Hold WNS, func, FF
     - +6.7 ps
     - +5.7 ps
     - +8.4 ps
   * - Hold WNS, func, SS
     - +18.8 ps
     - +15.8 ps
     - +19.9 ps
   * - TNS, setup and hold
     - 0
     - 0
     - 0
   * - Router DRC violations
     - 0
     - 0
     - 0
   * - Cells, of which hold buffers
     - 54,054, 5,913
     - 54,996, 6,555
     - 53,818, 5,551
   * - Design area after routing
     - 10,993 um2
     - 11,054 um2
     - 10,967 um2

The worst setup path at SS is inside the derivative engines in every build,
so those differences come from placement rather than from a port. The worst
FF setup paths now start at ``scan_in`` with its 635 ps budget. The hold
buffer count moves by about 1,000 between builds whose early budgets differ
by only 5 ps, so we read it as placement noise too.

Port paths alone, from a short session on each final netlist with its own
constraints (worst slack in ps over each group's ports, ``func``):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS, uniform
     - Setup at SS, final
     - Hold at FF, uniform
     - Hold at FF, final
   * - ``rst_n``
     - +85.4
     - +92.9
     - +21.2
     - +57.3
   * - activation in
     - +407.2
     - +376.9
     - +12.1
     - +20.1
   * - ``act_credit``
     - +317.2
     - +441.4
     - +47.9
     - +32.8
   * - gradient in
     - +415.1
     - +341.1
     - +11.5
     - +25.0
   * - ``grad_credit``
     - +341.7
     - +429.3
     - +42.2
     - +34.0
   * - ``drain_slot``
     - +261.4
     - +172.7
     - +14.2
     - +56.9
   * - drain out
     - +205.1
     - +223.6
     - +11.6
     - +12.8
   * - status
     - +309.7
     - +276.9
     - +43.9
     - +30.3
   * - ``scan_in``
     - +383.2
     - +72.7
     - +13.5
     - +59.9
   * - ``scan_out``
     - +284.9
     - +66.0
     - +22.9
     - +18.0

The rebuilt partition's mean clock arrival is 7.7 ps later at SS and 5.6 ps
later at FF than that of the partition inside the measured top (328.9
against 321.2 ps, and 179.0 against 173.4 ps). Until the top is rebuilt
around it, that shift moves every context by as much, inside the margins.

Seen to fail
------------

With one budget overridden at a time, the check failed as it should, and
the script exited 1 (make reports Error 1):

.. code-block:: text

   $ BUDGET_OVERRIDE="drain_out:func:min=-30" make port-budgets
   u_part_nw/drain_data[123] func fast: min context -37.6 ps under the drain_out budget -30.0 ps
   u_part_sw/drain_data[123] func fast: min context -38.9 ps under the drain_out budget -30.0 ps
   u_part_ne/drain_data[107] func fast: min context -33.7 ps under the drain_out budget -30.0 ps
   RESULT port_budgets FAIL 3 over budget, least headroom -8.9 ps, source signoff

   $ BUDGET_OVERRIDE="stat_out:shift:max=300" make port-budgets
   u_part_sw/stat_idle shift slow: max context 337.5 ps over the stat_out budget 300.0 ps
   RESULT port_budgets FAIL 1 over budget, least headroom -37.5 ps, source signoff

A missing netlist stops the session, and an unreadable context line or a
missing session file stops the script, each with exit 1.

Not checked
-----------

* The top was not rebuilt around the new partition, and no flat timing was
  run with it.
* ``scan_en`` has no context in either sign-off mode, and its late budget
  was not derived.
* The whole sign-off run of the partition was not repeated with the new
  constraints. Only its ``sdc`` check ran, on the main build's layout.
* The sign-off extraction read here came from the sign-off runs under way at
  the time. The top's run had written its parasitics but not its report, so
  it is not known whether that run passed.
