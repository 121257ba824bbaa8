Release 1.2 sign-off
====================

One ``make signoff THREADS=8`` ran from a fresh clone of commit af92284
with an empty ``build/`` and an empty ``HOME``. The routed layouts are those
of releases 1.0 and 1.1. What changed since release 1.1:

* the partition's limits add no power to the register files (they count at
  their model's own power, about 6.05 mW each), so the partition's power and
  drop checks run; the two partition rows of ``signoff/pending`` are gone;
* the top sets no partition power, so each partition counts with the power
  of the partition's own sign-off run;
* ``make ir-sum`` takes the partition's share from its sign-off drop check
  and checks that the top's power counts every partition at that run's
  power; our own routed drop run is printed beside it, not judged;
* every layout stage from the grid on joins open supply pins before it
  saves its database, and the top's scan swap joins its new flops;
* flat timing has two more sessions that time ``scan_en`` from the last
  shift edge to the capture edge;
* ``runs/signoff.csv`` holds the partition's power.

The step count closed at 8 passed and 1 failed::

   flow_part                    PASS                2.2 min
   flow_top                     PASS                2.4 min
   scan_part                    PASS                0.0 min
   scan_top                     PASS                0.1 min
   xcheck                       PASS                0.0 min
   signoff_part                 PASS                9.7 min
   signoff_top                  PASS               13.1 min
   checks                       FAIL (exit 2)       1.0 min
   port_budgets                 PASS                0.3 min

The ``checks`` step fails on one figure, the hold of ``scan_en`` at FF
(below). A first clean run at eaf58be, the commit before, failed the
partition's ``record`` check alone, since ``runs/signoff.csv`` had no
partition power yet, and the top's ``levels`` check behind it; af92284 adds
the figure, written by the command's
``--record`` from a power run on the same layout.

Partition
---------

.. code-block:: text

   PASS  placement, size, structure, grid, bench, macros, design, crossings,
         equiv, coverage, parasitics, electrical, corners, slack, lvs, mutants,
         routing, gatesim, drc, exceptions, constrained, clocks, sdc, power, ir,
         rtl, goals, record
   N/A   lock (no lock folder beside the clone), frozen, rebuilt, antenna,
         levels, faults
   power  total pass 78.21 mW on the run test=workload, mode func, corner TT
   ir     drop/VDD pass 0.94086 % (at most 1), 6.59 mV at clkbuf_7_2__f_clk (46.116, 50.22)
   ir     drop/VSS pass 0.64143 % (at most 1), 4.49 mV at clkbuf_leaf_91_clk (186.84, 50.49)
   slack  setup/func/SS pass 0.01855 ns; hold/func/FF pass 0.009617 ns
   figures: bench_token_cycles=128 synth_cells=42118 die_area_um2=14579 core_area_um2=14427
     cell_area_um2=8343.1 wire_length_um=2.8473e+05 power_mw=78.21 period_ns=0.909
     setup_slack_ns=0.01855 hold_slack_ns=0.009617 timed_endpoints=47520 exceptions=2
   SIGNOFF PASS dwu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top
---

.. code-block:: text

   PASS  size, placement, structure, design, crossings, equiv, bench, coverage,
         parasitics, electrical, slack, corners, rtl, grid, gatesim, macros,
         clocks, constrained, exceptions, sdc, power, lvs, routing, mutants, ir,
         drc, levels, goals, record
   power  total pass 324.4 mW on the run test=workload, mode func, corner TT
          note: each dwu_part counts with the 78.21 mW of its own run
   ir     drop/VDD pass 1.569 % (at most 2), 11 mV at u_part_nw (140.616, 116.161)
   ir     drop/VSS pass 1.8144 % (at most 2), 12.7 mV at u_part_se (433.512, 25.921)
   levels dwu_part pass build/signoff/dwu_part/report.json says PASS
   slack  setup/func/SS pass 0.006103 ns; hold/func/FF pass 0.011397 ns
   figures: bench_token_cycles=128 synth_cells=15599 die_area_um2=82313 core_area_um2=22787
     cell_area_um2=5378.4 wire_length_um=4.9073e+05 power_mw=324.38 period_ns=0.909
     setup_slack_ns=0.006103 hold_slack_ns=0.011397 timed_endpoints=29614 exceptions=12
   SIGNOFF PASS dwu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The mutant draws still count survivors 3, 6 and 96 (partition) and 13, 25
and 94 (top), which the unit benches catch (record "Mutant survivors of
release 1.0").

Own checks
----------

``make checks CHECK_STAGE=route`` on the sign-off runs' netlists and
extraction: 64 result lines, 3 not passed, all from one figure.

.. code-block:: text

   RESULT func_slow_setup_wns_ps 9.0 >=0 PASS route
   RESULT func_fast_hold_wns_ps 9.6 >=0 PASS route
   RESULT func_typical_setup_wns_ps 158.4 >=0 PASS route
   RESULT func_typical_hold_wns_ps 19.2 >=0 PASS route
   RESULT func_slow_core_skew_ps 36.5 <=120.0 PASS route
   RESULT func_fast_core_skew_ps 43.9 <=120.0 PASS route
   RESULT func_slow_west_port_offset_ps 5.6 <=45.45 PASS route
   RESULT func_slow_east_port_offset_ps 5.6 <=45.45 PASS route
   RESULT shift_slow_setup_wns_ps 5330.6 >=0 PASS route
   RESULT shift_fast_hold_wns_ps 9.6 >=0 PASS route
   RESULT enable_slow_setup_wns_ps 4905.8 >=0 PASS route
   RESULT enable_slow_hold_wns_ps 39.3 >=0 PASS route
   RESULT enable_slow_scan_out_setup_wns_ps 1003.8 >=0 PASS route
   RESULT enable_slow_scan_out_hold_wns_ps 125.0 >=0 PASS route
   RESULT enable_fast_setup_wns_ps 5385.0 >=0 PASS route
   RESULT enable_fast_hold_wns_ps -0.4 >=0 FAIL route
   RESULT enable_fast_scan_out_setup_wns_ps 1440.5 >=0 PASS route
   RESULT enable_fast_scan_out_hold_wns_ps 53.9 >=0 PASS route
   RESULT flat_timing_failed_sessions 1 <=0 FAIL route
   RESULT act_latency_cycles 4 <=6 PASS route
   RESULT drain_latency_cycles 7 <=7 PASS route
   RESULT part_slvt_pct 0.0 <=35 PASS route
   RESULT top_slvt_pct 0.0 <=35 PASS route
   RESULT part_utilization_pct 63.8 63+-2 PASS floorplan
   RESULT ir_part_VDD_pct 0.94 <=1 PASS route,sign-off
   RESULT ir_top_VDD_pct 1.57 <=2 PASS route,sign-off
   RESULT ir_sum_VDD_pct 2.51 <=3 PASS route,sign-off
   RESULT ir_part_VSS_pct 0.64 <=1 PASS route,sign-off
   RESULT ir_top_VSS_pct 1.81 <=2 PASS route,sign-off
   RESULT ir_sum_VSS_pct 2.46 <=3 PASS route,sign-off
   RESULT top_part_power_mw 78.21 >=78.21 PASS route,sign-off
   CROSS-CHECK ir_part_VDD_pct 0.99 (own-routed) against 0.94 (route), not judged
   CROSS-CHECK ir_part_VSS_pct 0.86 (own-routed) against 0.64 (route), not judged
   RESULT port_budgets PASS 0 over budget, least headroom 7.2 ps, source signoff

Insertion delay, both levels flat, earliest, mean and latest: ``clk`` 594.2,
612.1 and 630.7 ps at SS, 435.4, 449.8 and 474.6 ps at TT, 342.2, 357.8 and
386.1 ps at FF; ``hclk`` 83.4, 84.4 and 85.6 ps at SS, 60.1, 61.3 and
62.4 ps at TT, 46.9, 48.2 and 49.3 ps at FF.

Scan enable
-----------

The two ``enable`` sessions read the shift constraints with ``scan_en``
free and its budget of 0 to 4.0 ns from each shift clock's mean arrival:

.. code-block:: text

   scan_en tree at slow, top level: 6689 enable pins, latest 608.6 ps at
     u_drain_merge.g_entry[0].entry[59]$_DFF_P_/SE, earliest 146.5 ps at u_ingress.gdist_data[84]$_DFF_P_/SE
   scan_en tree at slow, partition level: 45592 enable pins, latest 873.3 ps at
     u_part_ne/u_lane_array.g_lane[1].u_up_lane.s2_big[17]$_DFF_P_/SE, earliest 344.8 ps at
     u_part_sw/u_col_seq.g_raw_slot[1].g_raw_beat[1].beat[57]$_DFF_P_/SE
   scan_en tree at fast, top level: 6689 enable pins, latest 365.3 ps at
     u_drain_merge.g_entry[0].entry[59]$_DFF_P_/SE, earliest 77.5 ps at u_ingress.bcast_data[19]$_DFF_P_/SE
   scan_en tree at fast, partition level: 45592 enable pins, latest 497.7 ps at
     u_part_ne/u_lane_array.gate_coefficients[118]$_DFF_P_/SE, earliest 188.6 ps at
     u_part_sw/u_col_seq.g_raw_slot[1].g_raw_beat[1].beat[57]$_DFF_P_/SE

The hold miss at FF, worst path:

.. code-block:: text

   332.9  332.9   clock network delay (propagated)
     0.0  332.9 v input external delay
     6.1  339.0 v scan_en (in)
    19.3  358.4 v scan_en_trunk_0/Y (BUFx12f_ASAP7_75t_R)
    23.0  381.3 v scan_en_branch_0/Y (BUFx8_ASAP7_75t_R)
    26.6  407.9 v scan_en_leaf_8/Y (BUFx6f_ASAP7_75t_R)
     3.7  411.6 v u_ingress.bcast_data[70]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
   398.1  398.1   clock network delay (propagated)
     8.0  406.1   clock uncertainty
     5.9  412.0   library hold time
          -0.4   slack (VIOLATED)

Five ``SE`` pins of ``u_ingress`` miss, by 0.2 to 0.4 ps. With ``scan_en``
changing at the mean core clock arrival (the budget's early bound), their
clock arrives 65.2 ps after the reference register's, late against early,
while the tree gives 78.7 ps. The layout was not changed (the RTL and the
layout are frozen for this release); the miss stands in the README's and the
integration notes' open items, and the tester must change ``scan_en`` at
least 0.4 ps after the mean core clock arrival.

Supply connection
-----------------

Before the change, the top's placed databases held 13,358 supply pins on no
net after the scan swap (6,679 flops), 13,616 after stitching and 14,142
after placement, and none from the clock tree stage on; the partition's
held none. Now every stage from the grid on joins them, and the pre-route
drop estimate ran on the placed top (``make ir-estimate CHECK_STAGE=place``:
top 0.798% VDD, 0.770% VSS; partition 1.170% and 1.365%, an estimate on the
placed partition). The rebuilt routed layouts are unchanged: ``final.def``,
``final.v`` and ``final.spef`` of both levels are the same files as release
1.1's clean run, and each ``final.gds`` is the same once its dates are
zeroed.

Seen to fail once
-----------------

* The supply join: a scratch session on the placed top that cleared the
  stored connection rules and took one flop's supply pins off their nets
  stopped in ``save_stage`` with ``supplies: bad_supply leaves 2 supply pins
  open``, and wrote no database.
* ``top_part_power_mw``: a partition report with 80.0 mW against the top's
  78.21 mW a partition failed it, and a partition report without power or
  drop figures failed every partition line.
* The ``enable`` sessions: the FF hold above.

Release runs
------------

``signoff run signoff/dwu_part.toml --release``, then the same for the top,
on the same build (26.2 minutes for both):

.. code-block:: text

   SIGNOFF PASS dwu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS dwu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both release runs write into ``build/signoff/``, so the clean run's reports
there were replaced by the release runs' reports. Every figure of the
release runs is the same as in the clean run.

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

* The lock check, in the clone: it has no lock folder beside it, and the
  command says N/A. ``signoff lock`` passed in the working tree.
* The DRC check ran on 36 of the partition's 174 windows and 174 of the
  top's 870, as the command draws them.
* The register files' timing and power rest on their typical-only model.
