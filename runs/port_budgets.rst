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

``make port-budgets`` with ``THREADS=4`` and ``CHECKS_BUILD`` in a scratch
folder. The sign-off command's extraction of both levels did not exist yet,
so the contexts come from the flow's routed netlists and parasitics
(``build/top/final.v`` and ``final.spef``, ``build/part/final.v`` and
``final.spef``), and every figure below rests on them. The four sessions
(``func`` and ``shift`` at SS and FF) took about 8 s each. The method is in
the specification, section "Constraints and budgets", subsection "Partition
port budgets".

Against the uniform budgets the check failed on 15 contexts in ``func``:

.. code-block:: text

   u_part_se/act_data[7] func slow: max context 312.9 ps over the act_in budget 272.7 ps
   u_part_ne/grad_data[95] func slow: max context 351.6 ps over the grad_in budget 272.7 ps
   u_part_sw/drain_slot func slow: max context 341.1 ps over the drain_slot budget 272.7 ps
   u_part_sw/drain_data[123] func fast: min context -41.2 ps under the drain_out budget 0.0 ps
   u_part_sw/stat_idle func slow: max context 342.0 ps over the stat_out budget 272.7 ps
   u_part_nw/scan_out[5] func slow: max context 528.2 ps over the scan_out budget 272.7 ps

The late misses mean that the partition was allowed more time at those
ports than the top leaves it. The drain outputs are the early case. The
drain taps are clocked late against the partitions at FF, so a drain output
must hold about 41 ps past the mean clock arrival, while the constraints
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
sign-off configuration now state one entry for each group, ahead of the
``"*"`` entry, which keeps only the driver and load. ``scan_en`` is held by
case analysis in both sign-off modes, has no context, and keeps 273 ps and
15 ps for the flow's repair.

With the new budgets the check passes with 15.4 ps least headroom. The
sign-off command's ``sdc`` check alone (``--only sdc``, on the routed
partition of the main build) holds the constraints to the configuration and
passes in both modes:

.. code-block:: text

   RESULT port_budgets PASS 0 over budget, least headroom 15.4 ps, source flow
   PASS  sdc          20 of 20 items passed, 579 s

The partition closes
--------------------

We rebuilt the partition from synthesis with the new constraints
(``make part-place part-final part-views`` with ``PART_BUILD`` in a scratch
folder and ``THREADS=4``). The reference is the last routed partition of the
main build, made with the uniform budgets from the same sources apart from
the constraints. Slack is from the flow's final reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Uniform budgets
     - Group budgets
   * - Setup WNS, func, SS
     - +25.1 ps
     - +16.7 ps
   * - Setup WNS, func, FF
     - +332.8 ps
     - +162.3 ps
   * - Hold WNS, func, FF
     - +6.7 ps
     - +5.7 ps
   * - Hold WNS, func, SS
     - +18.8 ps
     - +15.8 ps
   * - TNS, setup and hold
     - 0
     - 0
   * - Router DRC violations
     - 0
     - 0
   * - Cells, of which hold buffers
     - 54,054, 5,913
     - 54,996, 6,555
   * - Design area after routing
     - 10,993 um2 (76%)
     - 11,054 um2 (77%)

The worst setup path at SS is inside the derivative engines in both builds,
so the smaller figure is a difference between two placements rather than a
port path. The worst FF setup paths now start at ``scan_in`` with its
635 ps budget. The extra hold buffers go mostly to the drain outputs, whose
early budget moved from -15 ps to -60 ps, while the inputs' early budgets
rose from 15 ps to between 35 ps and 100 ps.

Port paths alone, from a short session on each final netlist with its own
constraints (worst slack over each group's ports, ``func``):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS, before
     - Setup at SS, after
     - Hold at FF, before
     - Hold at FF, after
   * - ``rst_n``
     - +85.4
     - +81.4
     - +21.2
     - +67.2
   * - activation in
     - +407.2
     - +380.4
     - +12.1
     - +17.2
   * - ``act_credit``
     - +317.2
     - +482.8
     - +47.9
     - +31.3
   * - gradient in
     - +415.1
     - +344.9
     - +11.5
     - +16.5
   * - ``grad_credit``
     - +341.7
     - +448.5
     - +42.2
     - +32.3
   * - ``drain_slot``
     - +261.4
     - +172.4
     - +14.2
     - +58.7
   * - drain out
     - +205.1
     - +180.4
     - +11.6
     - +13.0
   * - status
     - +309.7
     - +300.1
     - +43.9
     - +30.4
   * - ``scan_in``
     - +383.2
     - +75.5
     - +13.5
     - +66.7
   * - ``scan_out``
     - +284.9
     - +58.6
     - +22.9
     - +24.2

Seen to fail
------------

With the drain outputs' early budget overridden to -30 ps
(``BUDGET_OVERRIDE="drain_out:func:min=-30" make port-budgets``), the check
failed as it should, and the script exited 1:

.. code-block:: text

   u_part_nw/drain_data[123] func fast: min context -39.8 ps under the drain_out budget -30.0 ps
   u_part_sw/drain_data[123] func fast: min context -41.2 ps under the drain_out budget -30.0 ps
   u_part_ne/drain_data[107] func fast: min context -35.2 ps under the drain_out budget -30.0 ps
   u_part_se/drain_data[84] func fast: min context -30.3 ps under the drain_out budget -30.0 ps
   RESULT port_budgets FAIL 4 over budget, least headroom -11.2 ps, source flow

A missing netlist stops the session, and an unreadable context line or a
missing session file stops the script, each with exit 1.

Not checked
-----------

* The contexts rest on the flow's extraction, which gives one parasitic set
  for both corners. They must be measured again on the sign-off command's SS
  and FF extraction once both levels have it. ``make port-budgets`` then
  reads those files by itself.
* The top was not rebuilt around the new partition, and no flat timing was
  run with it. The contexts depend on the top's wiring and clock tree and on
  the partition's clock latency, which moved with the rebuild.
* ``scan_en`` has no context in either sign-off mode, and its budget was not
  measured.
* The whole sign-off run of the partition was not repeated with the new
  constraints.
