First layouts at 0.833 ns
=========================

The first build of the 1.2 GHz grade: both levels from the patched copy of
release 1.4's RTL, with the core clock at 0.833 ns, SLVT added to the
layout's libraries, the scan flops freed for sizing and Vt swaps, two slow
buffers at the root of the top's ``scan_en`` tree, and release 1.4's
partition port budgets unchanged. Run as ``make GRADE=1200 THREADS=7
part-floorplan part-place part-final part-views top-place top-final`` at
the commit that added the grade's flow (run A).

Placement
---------

Synthesis gave 42,993 cells (release 1.4: 42,128) and 9,254 um2 of cell
area. The partition's placement met 0.833 ns on estimated wires and ideal
clocks, with the same derivative-pipeline adder paths on top as at 1.1 GHz:

.. code-block:: text

   worst slack max 30.5
   worst slack min 26.0
   u_deriv.g_engine[1].u_engine.u_add.s1_large[9]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  773.44  742.90   30.53 (MET)
   u_deriv.g_engine[0].u_engine.u_add.s1_exp[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  761.33  728.00   33.33 (MET)
   u_deriv.g_engine[0].u_engine.u_add.s1_shift[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  775.61  740.72   34.89 (MET)

The Vt mix of the placed partition (45,795 cells, taps left out) was 11.0%
SLVT, 19.2% LVT and 69.8% RVT. Repair had put SLVT on the critical cones
and on some of their scan flops. The top's placement read +70.6 ps.

Drop at the grade's power, on the placed layouts, from our own estimate
(``make GRADE=1200 CHECK_STAGE=place ir-sum``):

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Share
   * - partition
     - 1.02%
     - 1.08%
     - 1.0%
   * - top
     - 0.78%
     - 1.05%
     - 2.0%
   * - sum
     - 1.80%
     - 2.13%
     - 3.0%

The estimate put the partition just over its share, as the scaling in the
review had foretold (about 1.03%). The sign-off command's power and drop
checks on the routed partition of this run (``--only
slack,clocks,electrical,power,ir``) then read 85.85 mW (release 1.4:
78.21 mW) and 0.715% static drop, against 1.0%. We kept the grids of
release 1.4 and let the sign-off runs decide; the release record has the
figures of both levels.

Routed
------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold FF (ps)
     - Note
   * - partition, flow
     - +4.1
     - +5.1
     - worst at ``scan_out[5]``
   * - partition, sign-off partial run
     - +8.5
     - +7.1
     - skew 31.5 ps, SLVT 6.2% (3,336 of 53,436 cells)
   * - top, flow
     - +9.9
     - +12.4
     - worst at ``u_ingress.bcast_data``
   * - ``scan_en`` top alone, FF
     - n/a
     - +39.7
     - target 27.3 ps
   * - ``scan_en`` flat, FF and SS
     - n/a
     - +13.3, +83.8
     -

Both levels met 0.833 ns at the first try, and both netlists were proved
equal to the patched RTL. The scan shift simulations passed (16 chains of
704 to 705 registers in the partition, 64 core chains and the ``hclk`` chain
at the top).

What failed
-----------

The final stage of the partition stopped once on ``No fillers found for
SLVTN``: its filler list named RVT and LVT fillers only. SLVT fillers were
added.

``make GRADE=1200 BUDGET_SOURCE=flow port-budgets`` failed on one context:

.. code-block:: text

   u_part_ne/drain_data[204] func slow: max context 410.0 ps over the drain_out budget 300.0 ps
   RESULT port_budgets FAIL 2 over budget, least headroom -110.0 ps, source flow

The path runs from the partition pin through eleven buffers to
``u_drain_merge.tap_data[716]``. The top read +87.9 ps on it, because the
partition's timing view shows the drain output early, so nothing in the top
kept the wire short. The partition's drain outputs had +106.3 ps against
their 300 ps budget, so the drain group's budget moved to the top, and every
late budget was derived again from this top's contexts ("Partition port
budgets of the grade" in the specification, and the budget record of the
grade).

The bench's ``core_reset`` run failed at this period, from a race in the
bench's AHB driver; see the release record and the pending list.
