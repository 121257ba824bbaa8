Clean sign-off
==============

One ``make signoff THREADS=8`` ran from a fresh clone of commit 5a3d2fd
with an empty ``build/`` and an empty ``HOME``. It built both levels from
the RTL to GDS, ran the scan shift simulations and the four-state check,
the sign-off command on the partition and then on the top, our own checks on
the sign-off netlists and extraction, and the port budgets. The step count
closed at 8 passed and 1 failed::

   flow_part                    PASS                2.1 min
   flow_top                     PASS                2.8 min
   scan_part                    PASS                0.0 min
   scan_top                     PASS                0.1 min
   xcheck                       PASS                0.0 min
   signoff_part                 PASS                9.5 min
   signoff_top                  PASS               12.7 min
   checks                       FAIL (exit 2)       0.5 min
   port_budgets                 PASS                0.3 min

The ``signoff_top`` step passes because the sign-off command exits 0 on
SIGNOFF OPEN. The ``checks`` step fails on the top's VSS share of the drop
alone.

Two runs came before it. The first, at e6c50c9, failed the port budgets at
the south-west ``stat_idle`` (record "Partition port budgets from the placed
contexts", section "The south-west status tap") and the sign-off record
check, whose figures were those of the older top. The second, at 236164b,
had every figure of this run, and its top figures were written to
``runs/signoff.csv`` with the sign-off command's record option.

Partition
---------

.. code-block:: text

   PASS  placement, size, structure, grid, macros, bench, design, crossings,
         equiv, coverage, electrical, parasitics, corners, slack, lvs, routing,
         drc, mutants, gatesim, exceptions, constrained, clocks, sdc, power,
         ir, rtl, goals, record
   figures: bench_token_cycles=128 synth_cells=42118 die_area_um2=14579 core_area_um2=14427
     cell_area_um2=8343.1 wire_length_um=2.8473e+05 power_mw=96.61 period_ns=0.909
     setup_slack_ns=0.01855 hold_slack_ns=0.009617 timed_endpoints=47520 exceptions=2
   SIGNOFF PASS dwu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top
---

.. code-block:: text

   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 2.2407 % (at most 2), 15.7 mV at u_part_se (433.512, 25.921)
   PASS  placement, size, structure, crossings, equiv, bench, design, electrical,
         parasitics, corners, slack, coverage, rtl, grid, gatesim, macros, clocks,
         constrained, exceptions, sdc, power, lvs, routing, mutants, drc, levels,
         goals, record
   figures: bench_token_cycles=128 synth_cells=15599 die_area_um2=82313 core_area_um2=22787
     cell_area_um2=5378.4 wire_length_um=4.9073e+05 power_mw=397.98 period_ns=0.909
     setup_slack_ns=0.006103 hold_slack_ns=0.011397 timed_endpoints=29614 exceptions=12
   SIGNOFF OPEN dwu_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The VDD drop of the top is 1.94%. The top's mutant draw caught 27 of 30 over
all modules and 19 of 20 in control logic. Its survivors are the three that
record "First mutant draw" explains and the test-mode fabric reset select,
which stays listed there.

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
   RESULT ir_part_VDD_pct 0.94 <=1 PASS route,sign-off
   RESULT ir_top_VDD_pct 1.94 <=2 PASS route,sign-off
   RESULT ir_sum_VDD_pct 2.88 <=3 PASS route,sign-off
   RESULT ir_part_VSS_pct 0.64 <=1 PASS route,sign-off
   RESULT ir_top_VSS_pct 2.24 <=2 FAIL route,sign-off
   RESULT ir_sum_VSS_pct 2.88 <=3 PASS route,sign-off
   RESULT port_budgets PASS 0 over budget, least headroom 7.2 ps, source signoff

The TNS and failed-figure lines of each flat session read 0 and pass, and
are left out above. The flat sessions read both levels' sign-off netlists
and their extraction at each corner.

Flat timing
-----------

Worst setup ends of the core clock, ``func`` at SS (ps):

.. code-block:: text

                                        Required Actual
   Endpoint                              Delay  Delay  Slack
   ---------------------------------------------------------
   u_ingress.act_ready_q$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1424.0 1415.1    9.0 (MET)
   u_part_ne/u_deriv.g_engine[0].u_engine.u_add.s2_sum[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1499.0 1481.3   17.8 (MET)
   u_part_se/u_deriv.g_engine[0].u_engine.u_add.s2_sum[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1499.1 1481.3   17.8 (MET)
   u_part_sw/u_deriv.g_engine[0].u_engine.u_add.s2_sum[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1491.2 1473.5   17.8 (MET)
   u_part_nw/u_deriv.g_engine[0].u_engine.u_add.s2_sum[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1491.5 1473.7   17.8 (MET)
   u_part_nw/u_deriv.g_engine[1].u_engine.u_add.s1_shift[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1455.8 1432.8   22.9 (MET)
   u_part_sw/u_deriv.g_engine[1].u_engine.u_add.s1_shift[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1455.5 1432.6   22.9 (MET)
   u_part_se/u_deriv.g_engine[1].u_engine.u_add.s1_shift[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1463.3 1440.4   22.9 (MET)

Worst hold ends of the core clock, ``func`` at FF (ps):

.. code-block:: text


                                        Required Actual
   Endpoint                              Delay  Delay  Slack
   ---------------------------------------------------------
   u_part_sw/u_col_seq.g_raw_slot[1].g_raw_beat[1].beat[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  355.7  365.3    9.6 (MET)
   u_part_nw/u_col_seq.g_raw_slot[1].g_raw_beat[1].beat[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  355.8  365.4    9.6 (MET)
   u_part_ne/u_col_seq.g_raw_slot[1].g_raw_beat[1].beat[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  362.2  371.8    9.6 (MET)
   u_part_se/u_col_seq.g_raw_slot[1].g_raw_beat[1].beat[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  362.2  371.8    9.6 (MET)
   u_part_sw/u_deriv.g_engine[0].u_engine.u_r2.g_entry[6].value[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  361.2  371.0    9.8 (MET)
   u_part_nw/u_deriv.g_engine[0].u_engine.u_r2.g_entry[6].value[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  361.3  371.1    9.8 (MET)
   u_part_ne/u_deriv.g_engine[0].u_engine.u_r2.g_entry[6].value[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  367.7  377.5    9.8 (MET)
   u_part_se/u_deriv.g_engine[0].u_engine.u_r2.g_entry[6].value[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  367.7  377.5    9.8 (MET)
   u_part_ne/u_deriv.g_engine[0].u_engine.u_r2.g_entry[1].value[22]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  367.9  378.1   10.3 (MET)
   u_part_sw/u_deriv.g_engine[0].u_engine.u_r2.g_entry[1].value[22]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  361.4  371.6   10.3 (MET)

The core sinks of both levels arrive between 594.2 and 630.7 ps at SS and
between 342.2 and 386.1 ps at FF. ``shift`` has the same hold ends, and its
setup slack is over 5 ns, since the shift clock is slower.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Last whole runs (3e1184b, 8547d67)
     - This run (5a3d2fd)
   * - Top setup slack, func, SS
     - +36.9 ps
     - +6.1 ps
   * - Top hold slack, func, FF
     - +9.3 ps
     - +11.4 ps
   * - Partition setup and hold slack
     - +30.8 ps, +8.8 ps
     - +18.6 ps, +9.6 ps
   * - Flat setup, SS, and hold, FF
     - +30.8 ps, +8.8 ps
     - +9.0 ps, +9.6 ps
   * - Top drop, VDD and VSS
     - 2.61%, 4.60%
     - 1.94%, 2.24%
   * - Summed drop, VDD and VSS
     - 3.31%, 5.23%
     - 2.88%, 2.88%
   * - Port budgets, least headroom
     - not run on those layouts
     - 7.2 ps

The partition's setup slack fell between its runs at 3e1184b and 2d1ec18,
which brought both the group port budgets and the wider M6 supply pins. The
top's fell across the reworked grid and the rebuilt tap regions. The two
causes were not separated at either level. Both levels keep positive slack
at every corner.

Release runs
------------

After the clean run, the sign-off command ran with ``--release`` on each
level in the same build, the partition first:

.. code-block:: text

   SIGNOFF PASS dwu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.2407 % (at most 2), 15.7 mV at u_part_se (433.512, 25.921)
   SIGNOFF FAIL dwu_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The release bars allow no open item, so the top's VSS share fails there,
and nothing else does. Release 1.0 is commit 5a3d2fd with that item open.

Hand-off views
--------------

``make handoff THREADS=4`` then wrote the views from the same build in
45 s, since every stage was current, and checked them:

.. code-block:: text

   PASS abstract dwu_top.lef against dwu_top.gds: outline 574.128 x 143.370 um, 727 pins, 0 faults
   PASS abstract dwu_part.lef against dwu_part.gds: outline 281.232 x 51.840 um, 548 pins, 0 faults
   PASS timing dwu_top_slow.lib against the routed level: 7 paths, 0 off
   PASS timing dwu_top_fast.lib against the routed level: 7 paths, 0 off
   PASS timing dwu_part_slow.lib against the routed level: 5 paths, 0 off
   PASS timing dwu_part_typ.lib against the routed level: 5 paths, 0 off
   PASS timing dwu_part_fast.lib against the routed level: 5 paths, 0 off

Not run or not met
------------------

* The top's VSS share of the static drop (2.24% against 2.0%) stays open.
  Record "Top supply drop" gives its cause.
* The drc check ran the deck on a sample of windows, as the sign-off command
  does (36 of 174 at the partition, 174 of 870 at the top).
* The typical corner is timed only by each level's own sign-off run, not
  flat.
