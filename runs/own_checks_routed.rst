Own checks on the routed levels
===============================

``make checks CHECK_STAGE=route`` reads the sign-off runs' final netlists and
extracted parasitics of both levels (the partition's passing run and the
top's run on the layout with the drain FIFO change, commit 8547d67 and later)
and times the top with the partition netlist in all four instances, one
corner a session.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - SS
     - FF
   * - Setup WNS, flat
     - 0
     - +30.8 ps
     - +254.3 ps
   * - Hold WNS, flat
     - 0
     - +27.7 ps
     - +8.8 ps
   * - Core skew across both levels
     - 120 ps
     - 43.9 ps
     - 46.9 ps
   * - West port registers from their mean
     - 45.45 ps
     - 16.4 ps
     - 10.1 ps
   * - East port registers from their mean
     - 45.45 ps
     - 6.2 ps
     - 6.5 ps

.. code-block:: text

   RESULT act_latency_cycles 4 <=6 PASS route
   RESULT act_latency_spread_cycles 0 <=0 PASS route
   RESULT drain_latency_cycles 7 <=7 PASS route
   RESULT part_slvt_pct 0.0 <=35 PASS route
   RESULT top_slvt_pct 0.0 <=35 PASS route
   RESULT part_utilization_pct 63.9 63+-2 PASS floorplan
   RESULT ir_sum_VDD_pct 3.31 <=3 FAIL route,sign-off
   RESULT ir_sum_VSS_pct 5.23 <=3 FAIL route,sign-off

The activation path is four register stages from the port register to the
buffer write at all four instances. The drain path is 6 stages through the
FIFO bypass and 7 through the FIFO, which only holds beats while
``drain_ready`` is low, so the limit of 7 is met by the longest path.

Flat setup and hold are the partition's own worst paths, so the top adds
nothing worse across the boundary at either corner. The flat skew spans both
levels' core registers and the register files' clock pins.

The static drop of both levels together misses the 3% per rail: the top's
share fails on its own (see the top sign-off record), and the partition's
0.71% / 0.63% passes its 1.0% share. It stands open.

Each check failing on a bad input
---------------------------------

Every own check was run once on a bad input, kept out of the repository:

- flat timing: stopped on missing parasitics, reported 4,922 drivers without
  parasitics on a stale SPEF, and failed on 72,250 ps of skew with propagated
  clocks and no tree;
- latency: a register added in front of one partition's ``act_data`` gave a
  spread of 1 cycle, and one in front of ``drain_data`` gave 8 cycles;
- SLVT share: a netlist with its RVT cells renamed to SLVT gave 77.3%;
- utilization: rows twice as wide gave 32.0%;
- IR sum: a report with the partition at 1.4% failed its share and the sum;
- floorplan checks: a macro turned to FS, a flipped ``u_part_sw``, an open
  chain and a pin moved to the north edge each failed;
- scan shift simulations: a cut chain, a flop moved to the other clock, a
  ``scan_out`` gate tied open and a wrong expected length each failed;
- routed gate: the routed top at -5.4 ps and the partition with 15 router
  violations each failed before the fixes in the routing records;
- four-state check: see its own record.
