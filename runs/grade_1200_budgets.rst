Partition port budgets of the 1.2 GHz grade
===========================================

The first routed top of the grade failed ``make port-budgets`` on one drain
context (410.0 ps against 300 ps; record "First layouts at 0.833 ns"). We
derived the late budgets again and rebuilt both levels three times, each
time from synthesis, since the budgets are in the partition's constraints.
Each top was then checked with ``make GRADE=1200 BUDGET_SOURCE=flow
port-budgets`` on the flow's routed netlists and extraction, in all four
placed contexts at SS and FF, in ``func`` and ``shift``. Runs B and C used
7 threads and run D 8; a release 1.4 build at 7 threads gave the same
partition DEF as at 8, byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - Late budgets from
     - Partition SS / FF (ps)
     - Top SS / FF (ps)
     - Port budgets
   * - B
     - the first top, worst context + 25 ps
     - +11.8 / +8.6
     - +7.4 / +12.1
     - FAIL, 8 over, least headroom -24.0 ps
   * - C
     - the first two tops
     - +12.3 / +7.9
     - +5.3 / +10.9
     - FAIL, 2 over, least headroom -8.1 ps
   * - D
     - the first three tops, and 50 ps more for the top in groups where the
       partition keeps over 150 ps
     - +13.9 / +6.7
     - +10.3 / +11.6
     - PASS, 0 over

Slack figures are the flow's own, in ``func``. The misses of B and C:

.. code-block:: text

   B: u_part_ne/scan_out[0] func slow: max context 509.0 ps over the scan_out budget 485.0 ps
   B: u_part_sw/drain_slot func slow: max context 368.5 ps over the drain_slot budget 355.0 ps
   C: u_part_se/grad_data[2] func slow: max context 348.1 ps over the grad_in budget 340.0 ps

Cause. Each rebuilt partition gives the top new timing views, and the top's
repair spends whatever slack they show at a port: gradient in at
``u_part_se`` went from 266.0 ps in B to 348.1 ps in C, and ``scan_out`` of
``u_part_ne`` from 457.0 ps in A to 509.0 ps in B. A budget taken from one
top therefore does not hold for the next. The partition's side has far more
room than the top's in six groups (activation in, ``act_credit``, gradient
in, ``grad_credit``, ``drain_slot``, status: 153 to 332 ps of slack in C),
so run D gives the top a further 50 ps there. The four tight groups
(``rst_n``, drain out, ``scan_in``, ``scan_out``: 12.6 to 52.3 ps in C) keep
the plain rule. The table of budgets is in the specification, section "Speed
grade 1.2 GHz", subsection "Partition port budgets of the grade".

Run D's worst contexts against the budgets (ps):

.. code-block:: text

   group        budget max   worst   budget min   worst
   rst_n             245.0   213.2         25.0    50.4
   act_in            370.0   351.1         15.0    48.1
   act_credit        240.0   150.9        -10.0     4.4
   grad_in           425.0   355.1         20.0    45.3
   grad_credit       285.0   189.9        -10.0    28.9
   drain_slot        445.0   329.7         35.0    73.3
   drain_out         440.0   297.7        -55.0   -32.3
   stat_out          290.0   188.2        -15.0     2.6
   scan_in (shift)   630.0   551.8         80.0    86.7
   scan_out          535.0   473.8        -15.0    39.9
   RESULT port_budgets PASS 0 over budget, least headroom 6.7 ps, source flow

``scan_en`` on the same tops, top alone at FF against its 27.3 ps target,
and flat at FF and SS:

.. list-table::
   :header-rows: 1

   * - Run
     - Top alone, FF (ps)
     - Flat, FF (ps)
     - Flat, SS (ps)
   * - B
     - +42.1
     - +24.5
     - +89.1
   * - C
     - +41.1
     - +21.6
     - +93.6
   * - D
     - +43.6
     - +18.4
     - +83.4

Not done: the budgets still rest on three builds of one flow. A top built
by another flow could move the contexts further, which the integration
notes say.
