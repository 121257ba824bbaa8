Release 1.1 sign-off
====================

One ``make signoff THREADS=8`` ran from a fresh clone of commit 21c2eb0
with an empty ``build/`` and an empty ``HOME``. The layouts are those of
release 1.0. What changed is the register-file power of the drop analysis
(the specification now counts the register files at their model's own
power), the top's power setting for its partitions, our own drop run of the
partition, the typical corner and the insertion delays in flat timing, and
the benches. The step count closed at 9 passed and 0 failed::

   flow_part                    PASS                2.0 min
   flow_top                     PASS                2.6 min
   scan_part                    PASS                0.0 min
   scan_top                     PASS                0.1 min
   xcheck                       PASS                0.0 min
   signoff_part                 PASS               10.6 min
   signoff_top                  PASS               15.1 min
   checks                       PASS                0.8 min
   port_budgets                 PASS                0.4 min

The two sign-off steps pass because the command exits 0 on SIGNOFF OPEN.

Partition
---------

.. code-block:: text

   PASS  placement, size, grid, structure, bench, design, macros, crossings,
         coverage, equiv, electrical, parasitics, slack, corners, lvs, routing,
         gatesim, mutants, drc, exceptions, clocks, constrained, sdc, rtl, goals,
         record
   OPEN  power        0 of 1 items passed
           error run: power.macro_mw: fakeregfile_128x64 must be a macro of the
           layout, with a power above zero [open: tool: ...]
   OPEN  ir           0 of 1 items passed
           error run: power.macro_mw: fakeregfile_128x64 must be a macro of the
           layout, with a power above zero [open: tool: ...]
   figures: bench_token_cycles=128 synth_cells=42118 die_area_um2=14579 core_area_um2=14427
     cell_area_um2=8343.1 wire_length_um=2.8473e+05 period_ns=0.909 setup_slack_ns=0.01855
     hold_slack_ns=0.009617 timed_endpoints=47520 exceptions=2
   SIGNOFF OPEN dwu_part (not signed off): 26 passed; open: power, ir; not applicable: lock,
     frozen, antenna, rebuilt, levels, faults

The specification's limits set the register files' added power
(``macro_mw``) to zero, so that they count at their model's own power on the
workload. The command takes no zero there and stops both checks, after its
power analysis has written each instance's power to
``power/instances.tsv``. Both items stand in ``signoff/pending`` with reasons
that start with ``tool:``. The partition's mutant draw caught 28 of 30 over
all modules and 19 of 20 in control logic.

Top
---

.. code-block:: text

   PASS  size, structure, placement, crossings, design, equiv, bench, coverage,
         electrical, parasitics, slack, corners, rtl, grid, gatesim, power, macros,
         clocks, constrained, exceptions, sdc, routing, lvs, mutants, ir, drc, goals,
         record
   OPEN  levels       0 of 1 items passed
           fail dwu_part: build/signoff/dwu_part/report.json says OPEN [open: listed
           at the block's level]
   drop/VDD pass 1.569 % (at most 2), 11 mV at u_part_nw (140.616, 116.161)
   drop/VSS pass 1.8144 % (at most 2), 12.7 mV at u_part_se (433.512, 25.921)
   figures: bench_token_cycles=128 synth_cells=15599 die_area_um2=82313 core_area_um2=22787
     cell_area_um2=5378.4 wire_length_um=4.9073e+05 power_mw=324.38 period_ns=0.909
     setup_slack_ns=0.006103 hold_slack_ns=0.011397 timed_endpoints=29614 exceptions=12
   SIGNOFF OPEN dwu_top (not signed off): 28 passed; open: levels; not applicable: lock,
     frozen, antenna, rebuilt, faults

The top gives each partition 78.21 mW (``macro_mw.dwu_part``), the sum of
the partition's instance powers in its run. The top's mutant draw caught 28
of 30 over all modules and 19 of 20 in control logic. Its survivors (13, 25
and 94) and those of the partition (3, 6 and 96) are caught by unit benches
(record "Mutant survivors of release 1.0").

Own checks
----------

.. code-block:: text

   RESULT func_slow_setup_wns_ps 9.0 >=0 PASS route
   RESULT func_slow_hold_wns_ps 24.0 >=0 PASS route
   RESULT func_slow_core_skew_ps 36.5 <=120.0 PASS route
   RESULT func_slow_west_port_offset_ps 5.6 <=45.45 PASS route
   RESULT func_slow_east_port_offset_ps 5.6 <=45.45 PASS route
   RESULT func_fast_setup_wns_ps 239.0 >=0 PASS route
   RESULT func_fast_hold_wns_ps 9.6 >=0 PASS route
   RESULT func_fast_core_skew_ps 43.9 <=120.0 PASS route
   RESULT func_fast_west_port_offset_ps 7.9 <=45.45 PASS route
   RESULT func_fast_east_port_offset_ps 6.0 <=45.45 PASS route
   RESULT func_typical_setup_wns_ps 158.4 >=0 PASS route
   RESULT func_typical_hold_wns_ps 19.2 >=0 PASS route
   RESULT func_typical_core_skew_ps 39.2 <=120.0 PASS route
   RESULT func_typical_west_port_offset_ps 7.1 <=45.45 PASS route
   RESULT func_typical_east_port_offset_ps 6.3 <=45.45 PASS route
   RESULT shift_slow_setup_wns_ps 5330.6 >=0 PASS route
   RESULT shift_slow_hold_wns_ps 24.0 >=0 PASS route
   RESULT shift_fast_setup_wns_ps 5643.2 >=0 PASS route
   RESULT shift_fast_hold_wns_ps 9.6 >=0 PASS route
   RESULT flat_timing_failed_sessions 0 <=0 PASS route
   RESULT act_latency_cycles 4 <=6 PASS route
   RESULT act_latency_spread_cycles 0 <=0 PASS route
   RESULT drain_latency_cycles 7 <=7 PASS route
   RESULT part_slvt_pct 0.0 <=35 PASS route
   RESULT top_slvt_pct 0.0 <=35 PASS route
   RESULT part_utilization_pct 63.8 63+-2 PASS floorplan
   RESULT ir_part_VDD_pct 0.99 <=1 PASS route,own-routed
   RESULT ir_top_VDD_pct 1.57 <=2 PASS route,sign-off
   RESULT ir_sum_VDD_pct 2.56 <=3 PASS route,own-routed+sign-off
   RESULT ir_part_VSS_pct 0.86 <=1 PASS route,own-routed
   RESULT ir_top_VSS_pct 1.81 <=2 PASS route,sign-off
   RESULT ir_sum_VSS_pct 2.67 <=3 PASS route,own-routed+sign-off
   RESULT top_part_power_mw 78.21 >=78.21 PASS route,sign-off
   RESULT port_budgets PASS 0 over budget, least headroom 7.2 ps, source signoff

The TNS and failed-figure lines of each flat session read 0 and pass, and
are left out above. The ``ir_part`` rows come from our own drop run on the
routed partition, which stands in for the partition's sign-off drop check.

Clock insertion delay
---------------------

Each flat session reports the arrival at every register and register-file
clock pin from the clock's port, taken midway between early and late:

.. code-block:: text

   SS  clk insertion delay: 51794 sinks, min 594.2 ps, mean 612.1 ps, max 630.7 ps
   SS  hclk insertion delay: 221 sinks, min 83.4 ps, mean 84.4 ps, max 85.6 ps
   TT  clk insertion delay: 51794 sinks, min 435.4 ps, mean 449.8 ps, max 474.6 ps
   TT  hclk insertion delay: 221 sinks, min 60.1 ps, mean 61.3 ps, max 62.4 ps
   FF  clk insertion delay: 51794 sinks, min 342.2 ps, mean 357.8 ps, max 386.1 ps
   FF  hclk insertion delay: 221 sinks, min 46.9 ps, mean 48.2 ps, max 49.3 ps

At TT the worst core-clock setup end is the same as at SS,
``u_ingress.act_ready_q`` (+158.4 ps against +9.0 ps). The worst flat paths
at SS and FF are those of record "Clean sign-off", since the layouts did
not change.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (5a3d2fd)
     - Release 1.1 (21c2eb0)
   * - Partition verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (power, ir: the command cannot run them)
   * - Top verdict
     - SIGNOFF OPEN (ir)
     - SIGNOFF OPEN (levels, after the partition)
   * - Partition power
     - 96.61 mW
     - 78.21 mW (sum of the command's instance powers)
   * - Top power
     - 397.98 mW
     - 324.38 mW
   * - Partition drop, VDD / VSS
     - 0.94% / 0.64% (sign-off)
     - 0.99% / 0.86% (own routed run)
   * - Top drop, VDD / VSS
     - 1.94% / 2.24%
     - 1.57% / 1.81%
   * - Sum, VDD / VSS
     - 2.88% / 2.88%
     - 2.56% / 2.67%
   * - Top mutants (all, control)
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Flat timing at TT
     - not run
     - setup +158.4 ps, hold +19.2 ps

Timing, cells, area and wire length are unchanged.

Release runs
------------

Both levels were then run with ``--release`` at the same commit, on the same
build, into ``build/release/``:

.. code-block:: text

   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   SIGNOFF FAIL dwu_part (not signed off): 26 passed; failed: power, ir; not applicable:
     lock, frozen, antenna, rebuilt, levels, faults

   FAIL  levels       0 of 1 items passed
           fail dwu_part: build/release/dwu_part/report.json says FAIL
   SIGNOFF FAIL dwu_top (not signed off): 28 passed; failed: levels; not applicable: lock,
     frozen, antenna, rebuilt, faults

A release run allows nothing open, so the two items that the command cannot
run fail the partition, and the top fails on the partition alone.

Hand-off
--------

``make handoff`` on the same build wrote the views of both levels (GDS, LEF,
Liberty at each corner, netlist, SPEF, SDC by mode, pin orders) and its
checks passed:

.. code-block:: text

   PASS abstract dwu_top.lef against dwu_top.gds: outline 574.128 x 143.370 um, 727 pins, 0 faults
   PASS abstract dwu_part.lef against dwu_part.gds: outline 281.232 x 51.840 um, 548 pins, 0 faults
   PASS timing dwu_top_slow.lib against the routed level: 7 paths, 0 off
   PASS timing dwu_top_fast.lib against the routed level: 7 paths, 0 off
   PASS timing dwu_part_slow.lib against the routed level: 5 paths, 0 off
   PASS timing dwu_part_typ.lib against the routed level: 5 paths, 0 off
   PASS timing dwu_part_fast.lib against the routed level: 5 paths, 0 off

Not run or not judged
---------------------

* The partition's power and drop checks of the sign-off command, as above.
* The DRC check of the top ran on 174 of its 870 windows, as the command
  draws them.
* Our own pre-route drop estimate (``make ir-estimate``, which ``make
  checks`` runs at its default stage, ``place``) stops at the top with
  ``7071 cells have a supply pin on no net``: the top's scan swap leaves the
  swapped flops without supply connections until the clock tree stage
  connects them. It runs from ``CHECK_STAGE=cts`` on, and the routed checks
  above do not use it.

Correction
----------

The cause given above for the partition's open power and drop checks was
wrong. The locked partition limits of this release set the register-file
power setting to zero, and that value, not the sign-off command, was at
fault: the command adds that setting to each instance of the named macro on
top of its model's own power, so it must be above zero where it is given,
and a macro that it does not name gets nothing added. The corrected limits
give no such setting, the register files then count at their model's own
power as the specification intends, and the two rows of ``signoff/pending``
whose reasons began ``tool:`` were untrue and are removed. The figures above
stand as measured. Release 1.2 (record "Release 1.2 sign-off") runs both
levels under the corrected limits. The pre-route drop estimate's stop at the
placed top is mended there too.
