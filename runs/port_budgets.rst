Partition port budgets from the placed contexts
===============================================

Until this run every partition port had the same budget: 30% of the period
(273 ps) late and 15 ps early, from the wirelength estimates made before
layout, and the partition's sign-off configuration held the constraints to
30% and 1.7% of the period for every port. We measured what the routed top
actually leaves each port, at all four instances, and set one budget for
each port group from that. The method and the final table are in the
specification, section "Constraints and budgets", subsection "Partition
port budgets".

What was run
------------

``make port-budgets`` with ``CHECKS_BUILD`` in a scratch folder, four
sessions (``func`` and ``shift`` at SS and FF) of about 8 s each, on four
layouts:

.. list-table::
   :header-rows: 1

   * - Top
     - Built from
     - Parasitics
   * - Main, flow
     - the main build's routed top and partition (uniform budgets)
     - the flow's extraction
   * - Main, sign-off
     - the same layout
     - the sign-off command's extraction of both levels
   * - Rebuilt B
     - the current top flow around partition build 2 (below)
     - the flow's extraction
   * - Rebuilt C
     - the current top flow around partition build 3, the final budgets
     - the flow's extraction

The rebuilt tops were made with ``make top-place top-final``, with
``TOP_BUILD`` and ``PART_VIEWS`` in scratch folders and ``THREADS=4``, and
checked with ``BUDGET_SOURCE=flow``.

Against the uniform budgets the main top failed on 17 contexts in ``func``,
for example:

.. code-block:: text

   u_part_se/act_data[7] func slow: max context 305.1 ps over the act_in budget 272.7 ps
   u_part_ne/grad_data[95] func slow: max context 343.8 ps over the grad_in budget 272.7 ps
   u_part_sw/drain_slot func slow: max context 331.0 ps over the drain_slot budget 272.7 ps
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

Contexts found
--------------

Worst context of each group over the four instances, in ps (``scan_in`` in
``shift``, the rest in ``func``):

.. list-table::
   :header-rows: 1

   * - Group
     - Late, main flow
     - Late, main sign-off
     - Late, B
     - Late, C
     - Early, main flow
     - Early, main sign-off
     - Early, B
     - Early, C
   * - ``rst_n``
     - 235.3
     - 226.7
     - 223.2
     - 231.7
     - 66.2
     - 62.1
     - 40.4
     - 49.3
   * - activation in
     - 312.9
     - 305.1
     - 272.4
     - 301.8
     - 55.4
     - 52.2
     - 33.6
     - 43.6
   * - ``act_credit``
     - 173.6
     - 174.5
     - 178.7
     - 175.2
     - 5.4
     - 7.5
     - 33.6
     - 2.1
   * - gradient in
     - 351.6
     - 343.8
     - 407.3
     - 372.3
     - 54.1
     - 50.6
     - 35.3
     - 45.3
   * - ``grad_credit``
     - 200.9
     - 201.0
     - 177.5
     - 199.3
     - 6.8
     - 6.9
     - 30.0
     - 19.6
   * - ``drain_slot``
     - 341.1
     - 331.0
     - 306.6
     - 339.7
     - 71.7
     - 68.2
     - 51.6
     - 67.5
   * - drain out
     - 272.1
     - 274.3
     - 236.8
     - 170.0
     - -41.2
     - -38.9
     - -28.3
     - -40.9
   * - status
     - 342.0
     - 337.5
     - 364.7
     - 367.9
     - 1.5
     - 2.9
     - 30.0
     - -0.8
   * - ``scan_in``
     - 605.5
     - 605.5
     - 653.2
     - 627.0
     - 115.6
     - 112.6
     - 98.9
     - 122.4
   * - ``scan_out``
     - 528.2
     - 514.4
     - 541.6
     - 568.4
     - 1.5
     - 0.3
     - 17.1
     - 38.1

The two extractions of the main top differ by at most 14 ps, and the flow's
is never more than 4.1 ps on the optimistic side. Rebuilding the top moves
far more. The top's repair works against the partition's timing views,
which leave the input registers and the scan ends a lot of slack, so
nothing keeps a rebuilt top near the old contexts. Gradient in at
``u_part_se`` went from 325.5 to 407.3 ps in B, and ``scan_out`` of
``u_part_sw`` rose from 464.3 ps to 541.6 and then 568.4 ps over the two
rebuilds.

Budgets
-------

We derived the budgets three times with the same rule (worst context plus
25 ps late, less 15 ps early, rounded outward to 5 ps):

1. from the main top with the flow's extraction, while the sign-off
   command's was not yet there (commit c337a89);
2. from the main top with the sign-off extraction (commit b81d545), which
   moved six late budgets down by 5 to 15 ps;
3. from the worst of the main top (sign-off) and rebuilt top B
   (commit 7fb322f), after B failed the second set on 14 contexts, at most
   37.3 ps over (gradient in, 407.3 against 370 ps).

The constraints and the sign-off configuration state one entry for each
group, ahead of the ``"*"`` entry, which keeps only the driver and load.
``scan_en`` is held by case analysis in both sign-off modes, has no
context, and keeps 273 ps and 15 ps for the flow's repair. In the flow's
own mode, where ``scan_en`` is free, it reaches the partitions 1.3 to
2.3 ns after their mean clock arrival at SS and 0.35 to 0.77 ns after it at
FF (``scripts/port_contexts.tcl`` with ``MODE=flow`` on the main top), so
its 15 ps early budget is safe and its late budget, on a static signal,
only sets how hard the flow repairs it.

With the final budgets:

.. code-block:: text

   main, sign-off  RESULT port_budgets PASS 0 over budget, least headroom 15.3 ps, source signoff
   rebuilt B       RESULT port_budgets PASS 0 over budget, least headroom 15.3 ps, source flow
   rebuilt C       RESULT port_budgets PASS 0 over budget, least headroom 1.6 ps, source flow
   sign-off sdc    PASS  sdc          20 of 20 items passed

Top C was built around the partition with the final budgets and was not
used to set them. It passes, but ``scan_out`` of ``u_part_sw`` leaves only
1.6 ps, and the status outputs 22 ps.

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
     - Uniform
     - Build 1
     - Build 2
     - Build 3 (final)
   * - Setup WNS, func, SS (ps)
     - +25.1
     - +16.7
     - +19.1
     - +20.0
   * - Setup WNS, func, FF (ps)
     - +332.8
     - +162.3
     - +162.3
     - +113.7
   * - Hold WNS, func, FF (ps)
     - +6.7
     - +5.7
     - +8.4
     - +9.0
   * - Hold WNS, func, SS (ps)
     - +18.8
     - +15.8
     - +19.9
     - +17.6
   * - TNS, setup and hold
     - 0
     - 0
     - 0
     - 0
   * - Router DRC violations
     - 0
     - 0
     - 0
     - 0
   * - Cells
     - 54,054
     - 54,996
     - 53,818
     - 54,527
   * - Hold buffers
     - 5,913
     - 6,555
     - 5,551
     - 6,234
   * - Design area after routing (um2)
     - 10,993
     - 11,054
     - 10,967
     - 11,020

The worst setup path at SS is inside the derivative engines or the lane
arrays in every build, so those differences come from placement rather than
from a port. The worst FF setup paths start at ``scan_in``. The hold buffer
count moves by about 1,000 between builds whose early budgets differ by
only 5 ps, so we read it as placement noise too.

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
     - +70.4
     - +21.2
     - +43.0
   * - activation in
     - +407.2
     - +330.1
     - +12.1
     - +15.2
   * - ``act_credit``
     - +317.2
     - +400.3
     - +47.9
     - +47.5
   * - gradient in
     - +415.1
     - +265.6
     - +11.5
     - +13.2
   * - ``grad_credit``
     - +341.7
     - +411.5
     - +42.2
     - +35.5
   * - ``drain_slot``
     - +261.4
     - +164.9
     - +14.2
     - +39.9
   * - drain out
     - +205.1
     - +175.1
     - +11.6
     - +16.1
   * - status
     - +309.7
     - +199.7
     - +43.9
     - +25.4
   * - ``scan_in``
     - +383.2
     - +30.8
     - +13.5
     - +49.1
   * - ``scan_out``
     - +284.9
     - +61.0
     - +22.9
     - +18.7

The rebuilt tops
----------------

Both rebuilt tops route without router violations and meet timing in the
flow's reports and in the flat timing of both levels (``make flat-timing``
with ``CHECK_STAGE=route`` on their own netlists and the flow's
parasitics):

.. list-table::
   :header-rows: 1

   * - Top
     - Flow setup WNS (ps)
     - Flow hold WNS (ps)
     - Flat setup WNS, func, SS (ps)
     - Flat hold WNS, func, FF (ps)
   * - B, around build 2
     - +13.6
     - +12.9
     - +10.4
     - +8.4
   * - C, around build 3
     - +37.5
     - +7.2
     - +20.0
     - +7.2

Build 2's mean clock arrival is 7.7 ps later at SS and 5.6 ps later at FF
than that of the partition in the main top (328.9 against 321.2 ps, and
179.0 against 173.4 ps), so a partition rebuild alone moves every context
by that much until the top is rebuilt around it.

The south-west status tap
-------------------------

The clean ``make signoff`` at e6c50c9 failed the check on one port:

.. code-block:: text

   u_part_sw/stat_idle func slow: max context 394.9 ps over the stat_out budget 390.0 ps
   RESULT port_budgets FAIL 2 over budget, least headroom -4.9 ps, source signoff

The other three ``stat_idle`` contexts were 179 to 200 ps. The register that
takes the south-west ``stat_idle`` (``idle_tap[1]``) stood at x = 393 um, in
the tap region of the south-east partition. The tap search follows one cell
from each partition pin, and it stepped from one input of that cell to its
other inputs. Through the OR gate that forms ``core_busy`` from all four
``idle_tap`` outputs and a south-east pin, the south-east partition claimed
``idle_tap[1]`` to ``idle_tap[3]``, and, as the last partition searched, took
them into its region. The search now only crosses a cell from input to
output or from output to input (commit 87535ed). Each partition then has 512
taps, where it had 516 to 518.

The rebuilt top also lost the ``drain_ready`` input buffer to setup repair,
which the sign-off electrical check found. The wire from each port to its
buffer is now kept out of repair (commit 236164b).

.. list-table::
   :header-rows: 1

   * - Figure
     - e6c50c9
     - 236164b
   * - ``stat_out`` worst max context (south-west)
     - 394.9 ps
     - 195.1 ps (flow extraction)
   * - Least headroom, every group
     - -4.9 ps (sign-off)
     - +8.0 ps (flow extraction)
   * - Top setup slack, func, SS (sign-off)
     - +10.0 ps
     - +6.1 ps
   * - Top hold slack, func, FF (sign-off)
     - +10.6 ps
     - +11.4 ps

The figures at 236164b come from ``make port-budgets BUDGET_SOURCE=flow`` and
``signoff run --only slack,electrical,clocks,placement,sdc`` on the main build.
The clean run of the record "Clean sign-off" gives them from the sign-off
extraction.

Seen to fail
------------

With one budget overridden at a time on the main top, the check failed as
it should, and the script exited 1 (make reports Error 1):

.. code-block:: text

   $ BUDGET_OVERRIDE="drain_out:func:min=-30" make port-budgets
   u_part_nw/drain_data[123] func fast: min context -37.6 ps under the drain_out budget -30.0 ps
   u_part_sw/drain_data[123] func fast: min context -38.9 ps under the drain_out budget -30.0 ps
   u_part_ne/drain_data[107] func fast: min context -33.7 ps under the drain_out budget -30.0 ps
   RESULT port_budgets FAIL 3 over budget, least headroom -8.9 ps, source signoff

   $ BUDGET_OVERRIDE="stat_out:shift:max=300" make port-budgets
   u_part_sw/stat_idle shift slow: max context 337.5 ps over the stat_out budget 300.0 ps
   RESULT port_budgets FAIL 1 over budget, least headroom -37.5 ps, source signoff

Rebuilt top B against the second set failed on 14 real contexts in the same
way. A missing netlist stops the session, and an unreadable context line, a
missing session file or a group without contexts stops the script, each
with exit 1.

Not checked
-----------

* Nothing in the top's flow holds the partition pins to these budgets, so
  each rebuilt top must pass ``make port-budgets``. Top C shows that the
  late scan and status budgets may be used up by the next rebuild.
* The rebuilt tops were checked on the flow's extraction only, and not by
  the sign-off command.
* ``scan_en`` has no context in either sign-off mode, and its late budget
  was not derived.
* The whole sign-off run of the partition was not repeated with the new
  constraints. Only its ``sdc`` check ran, on the main build's layout.
* The sign-off extraction read here came from the sign-off runs under way at
  the time. The top's run had written its parasitics but not yet its
  report, so it is not known whether that run passed.
