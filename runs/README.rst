Runs
====

One line a run that decided something. Figures are at the slow corner (SS,
0.63 V, 100 C) in ``func`` unless a column says otherwise. Placement figures
use parasitics estimated from placement and ideal clocks, so they are
estimates. Register-file timing rests on the kit's typical-only view.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `first-synthesis <first_synthesis.rst>`_
     - 025fbc8
     - partition
     - synthesis
     - +14 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 9,167 cells area
   * - `xcheck <xcheck.rst>`_
     - not named in the record
     - top, RTL with the partitions
     - four-state simulation from an unknown start, XCHECK PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `mutants-first <mutants_first.rst>`_
     - not named in the record
     - both
     - sign-off mutant check: partition 25 of 30 (fail), then 28 of 30 and top 27 of 30 after better tests
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `top-reset-bypass <top_reset_bypass.rst>`_
     - a045750
     - top
     - placement
     - -349.6
     - -38,837
     - +31.5
     - n/a
     - n/a
     - n/a
   * - `placement-both <placement_both.rst>`_
     - 8c42d76
     - partition
     - placement
     - +31.8
     - 0
     - +29.9
     - n/a
     - n/a
     - 10,344 (72% of core)
   * - `placement-both <placement_both.rst>`_
     - 8c42d76
     - top
     - placement
     - +64.5
     - 0
     - +32.2
     - n/a
     - n/a
     - 62,885 (76% of the spine core, partitions included)
   * - `part-route <part_route.rst>`_
     - 715b3b2
     - partition
     - routed, first whole sign-off run
     - +27.3
     - 0
     - +9.0 (FF)
     - 0
     - 15 (own report), 0 (sign-off)
     - 51,197 cells, 75.8%
   * - `part-signoff <part_signoff.rst>`_
     - 4cb6a84 and later
     - partition
     - sign-off, SIGNOFF PASS
     - +30.8
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 51,927 cells, 76.2%
   * - `top-clock-tree <top_clock_tree.rst>`_, `top-supply-grid <top_supply_grid.rst>`_, `top-reset-inputs <top_reset_inputs.rst>`_
     - 13108bc
     - top
     - routed, whole sign-off run
     - -534 (rst_n), +41.6 (core clock)
     - -5,177
     - +11.4 (FF)
     - 0
     - 0
     - 41,384 cells
   * - `top-signoff <top_signoff.rst>`_
     - 8547d67 (parent)
     - top
     - sign-off, SIGNOFF FAIL (ir, slack, levels)
     - -17.0
     - -147
     - +12.2 (FF)
     - 0
     - 0
     - 42,367 cells
   * - `top-signoff <top_signoff.rst>`_
     - 8547d67
     - top
     - sign-off, SIGNOFF OPEN (ir)
     - +36.9
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 43,373 cells
   * - `own-checks-routed <own_checks_routed.rst>`_
     - 8547d67 and later
     - both, flat
     - own checks on the sign-off netlists and extraction, ``func`` (IR sum fails)
     - +30.8
     - not recorded
     - +8.8 (FF)
     - n/a
     - n/a
     - n/a
   * - `lane-placement <lane_placement.rst>`_
     - 3e1184b
     - partition
     - routed, the placer's own lane placement (kept)
     - +25.1
     - 0
     - +6.7 (FF)
     - n/a
     - 0
     - n/a
   * - `lane-placement <lane_placement.rst>`_
     - 3e1184b
     - partition
     - detailed route, lanes held to their side (trial A), stopped at extraction
     - -63.5 (placed)
     - -369.4 (placed)
     - +33.4 (placed)
     - n/a
     - 369
     - n/a
   * - `lane-placement <lane_placement.rst>`_
     - 3e1184b
     - partition
     - routed, lanes held to their side at first placement only (trial B, fill 0.75)
     - +21.9
     - 0
     - +6.3 (FF)
     - n/a
     - 0
     - n/a
   * - `top-eco-scan-en <top_eco_scan_en.rst>`_
     - trial, not committed
     - top
     - routed, ECO repair of a trial scan_en tree with a 100 um trunk step, final
     - -47.9 routed, +9.0 at the final stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `top-eco-scan-en <top_eco_scan_en.rst>`_
     - c7400fe
     - top
     - routed, ECO with no edit, final
     - +35.1
     - 0
     - +10.2 (FF)
     - n/a
     - 0
     - 63,962
   * - `flat-timing <flat_timing.rst>`_
     - 369b43a, layouts of 3e1184b
     - both, flat
     - flat timing of the sign-off netlists and extraction, ``func``
     - +30.8
     - 0
     - +8.8 (FF)
     - n/a
     - n/a
     - n/a
   * - `flat-timing <flat_timing.rst>`_
     - 369b43a, layouts of 3e1184b
     - both, flat
     - flat timing of the sign-off netlists and extraction, ``shift``
     - +5,213.7
     - 0
     - +8.8 (FF)
     - n/a
     - n/a
     - n/a
   * - `port-budgets <port_budgets.rst>`_
     - 7fb322f
     - partition
     - routed with the final port budgets (build 3)
     - +20.0
     - 0
     - +9.0 (FF)
     - n/a
     - 0
     - 11,020 (54,527 cells)
   * - `port-budgets <port_budgets.rst>`_
     - 7fb322f
     - top
     - routed around build 3 (top C), port budgets pass with 1.6 ps to spare
     - +37.5
     - 0
     - +7.2 (FF)
     - n/a
     - 0
     - n/a
   * - `top-supply-drop <top_ir_closure.rst>`_
     - aa83c20
     - top
     - routed, drop check only
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
   * - `clean-signoff <clean_signoff.rst>`_
     - 5a3d2fd
     - both, and flat
     - clean ``make signoff``: partition SIGNOFF PASS, top SIGNOFF OPEN on its VSS drop share
     - +18.6 partition, +6.1 top, +9.0 flat
     - 0
     - +9.6 partition, +11.4 top, +9.6 flat (FF)
     - n/a
     - 0
     - 8,343 partition, 5,378 top (cell area)
   * - `top-bench-simulator <top_bench_simulator.rst>`_
     - f85cb6d
     - top, RTL with the partitions
     - top testbench in the project's simulator: all 11 runs stopped at time 0 before the fix, all 11 pass after it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `mutants-survivors <mutants_survivors.rst>`_
     - 0cde697, then 549d21f
     - both
     - sign-off mutant check: top 27 then 28 of 30, partition 28 of 30, control logic 19 of 20 at both
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `top-supply-drop <top_ir_closure.rst>`_ (register-file model power)
     - 0cde697 layouts, f9e8de3 settings
     - both
     - drop checks at the register files' model power: top 1.57% VDD, 1.81% VSS; partition 0.99%, 0.86% (own routed run)
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
   * - `release-1.1 <release_1_1.rst>`_
     - 21c2eb0
     - both, and flat
     - clean ``make signoff``: partition SIGNOFF OPEN on power and ir (stopped on the limits' register-file power of zero; see the record's correction), top SIGNOFF OPEN on levels
     - +18.6 partition, +6.1 top, +9.0 flat
     - 0
     - +9.6 partition, +11.4 top, +9.6 flat (FF)
     - n/a
     - 0
     - 8,343 partition, 5,378 top (cell area)
   * - `release-1.2 <release_1_2.rst>`_
     - af92284
     - both, and flat
     - clean ``make signoff``: SIGNOFF PASS at both levels, also with ``--release``; own checks all pass but ``scan_en`` hold at FF (-0.4 ps)
     - +18.6 partition, +6.1 top, +9.0 flat
     - 0
     - +9.6 partition, +11.4 top, +9.6 flat (FF)
     - n/a
     - 0
     - 8,343 partition, 5,378 top (cell area)
   * - `scan-en-hold-eco <scan_en_hold_eco.rst>`_
     - 427e5c8
     - top, and flat
     - ``make eco`` on the frozen top of release 1.2: one buffer at the root of the ``scan_en`` tree, 2 nets routed again, frozen check PASS; ``scan_en`` hold at FF from +0.5 to +11.7 ps (flat, flow extraction)
     - +5.4 top (flow extraction, unchanged)
     - 0
     - +11.5 top (FF, flow extraction, unchanged)
     - n/a
     - 0
     - 5,378 top (cell area)
   * - `release-1.3 <release_1_3.rst>`_
     - d2105ef
     - both, and flat
     - clean ``make signoff``: 10 of 10 steps pass; SIGNOFF PASS at both levels (the top with the ECO); own checks all pass, ``scan_en`` hold at FF +10.7 ps
     - +18.6 partition, +6.1 top, +9.0 flat
     - 0
     - +9.6 partition, +11.4 top, +9.6 flat (FF)
     - n/a
     - 0
     - 8,343 partition, 5,378 top (cell area)
   * - `status-error-eco <release_1_4.rst>`_
     - 12b26bc
     - top
     - ``make status-eco`` on release 1.3's released top: 4 gates for ``STATUS[3]``, 16 nets routed again, 0 router violations; netlist equal to the patched RTL, not equal to release 1.3's (``ahb_hrdata[3]``); frozen check PASS
     - +5.4 top (flow extraction, unchanged); ``ahb_hrdata[3]`` +593.3
     - 0
     - +11.5 top (FF, flow extraction, unchanged)
     - n/a
     - 0
     - 5,379 top (cell area)
   * - `release-1.4 <release_1_4.rst>`_
     - c250bfb
     - both, and flat
     - clean ``make signoff``: 11 of 11 steps pass; SIGNOFF PASS at both levels (the top with both ECOs); own checks all pass
     - +18.6 partition, +6.1 top, +9.0 flat
     - 0
     - +9.6 partition, +11.4 top, +9.6 flat (FF)
     - n/a
     - 0
     - 8,343 partition, 5,379 top (cell area)
   * - `grade-1200-first <grade_1200_first.rst>`_ (run A)
     - e8c82a7 (flow as committed there, release 1.4's port budgets)
     - partition and top, 1.2 GHz
     - routed, views; port budgets FAIL (1 drain context)
     - +4.1 partition, +9.9 top (flow); +8.5 partition (sign-off, partial)
     - 0
     - +5.1 partition, +12.4 top (flow); +7.1 partition (sign-off)
     - n/a
     - 0
     - 11,128 partition, 63,708 top (design area)
   * - `grade-1200-budgets <grade_1200_budgets.rst>`_ (run D)
     - e8c82a7
     - partition and top, 1.2 GHz
     - routed, views; port budgets PASS in all four contexts
     - +13.9 partition, +10.3 top (flow)
     - 0
     - +6.7 partition, +11.6 top (flow)
     - n/a
     - 0
     - n/a
   * - `release-1.5 <release_1_5.rst>`_
     - 281b7c2 (first run at f49f5de)
     - both grades, both levels, and flat
     - clean ``make signoff`` at 281b7c2: 22 of 22 steps pass; 1.1 GHz SIGNOFF PASS at both levels; 1.2 GHz SIGNOFF OPEN at both levels, with the bench race open (at f49f5de 20 of 22: ``record`` failed, no row yet); own checks all pass at both grades
     - 1.2 GHz: +18.4 partition, +18.4 top, +17.6 flat
     - 0
     - 1.2 GHz: +5.4 partition, +10.5 top, +5.4 flat (FF)
     - n/a
     - 0
     - 1.2 GHz: 8,248 partition, 5,502 top (cell area)
   * - `release-1.6 <release_1_6.rst>`_
     - 4dbf398
     - both grades, both levels, and flat
     - clean ``make signoff`` at 4dbf398: 22 of 22 steps pass; SIGNOFF PASS at both levels of both grades, also in the four release runs; the bench's AHB manager race fixed, bench, coverage, mutants and gate-level runs passing at 0.833 ns; the own checks of ``make signoff`` all pass; ``make bench-sweep`` 175 of 176 (pending)
     - 1.1 GHz: +18.6 partition, +6.1 top; 1.2 GHz: +18.4, +18.4, +17.6 flat
     - 0
     - 1.1 GHz: +9.6, +11.4; 1.2 GHz: +5.4, +10.5, +5.4 flat (FF)
     - n/a
     - 0
     - as release 1.5 (cell area)
   * - `spare-trial <spare_trial.rst>`_
     - work tree on the layouts of 52c5686
     - scratch copies of all four levels
     - trial metal-only ECO: an inverter pair from spares and a spare flop on a leaf clock net; 0 cells added, moved or removed, base layers unchanged, no other net rerouted; sign-off equiv, lvs and drc (sampled windows) pass on its GDS
     - n/a
     - n/a
     - leaf FF hold 22.9, 18.2, 56.8, 15.7 after the edit
     - n/a
     - 0
     - unchanged
   * - `release-1.7 <release_1_7.rst>`_
     - d6ad2ce
     - both grades, both levels, with spares
     - first release run: clean ``make signoff`` at d6ad2ce: 25 of 27 steps pass; SIGNOFF PASS at all four levels, also in the four release runs; spare coverage misses 20 um at the 1.1 GHz partition (29.40 um) and the 1.2 GHz top (22.55 um); hand-off without DEF
     - 1.1 GHz: +18.6 partition, +5.4 top; 1.2 GHz: +18.4, +19.3
     - 0
     - 1.1 GHz: +9.6, +11.4; 1.2 GHz: +5.4, +10.4 (FF)
     - n/a
     - 0
     - spares: 124.4, 106.9, 133.6, 103.3 um2
   * - `release-1.7 <release_1_7.rst>`_
     - a53038f
     - both grades, both levels, with spares
     - release 1.7: clean ``make signoff`` at a53038f: 25 of 27 steps pass; SIGNOFF PASS at all four levels, also in the four release runs; the same spare coverage misses; ``make handoff`` with DEF passes its view checks
     - 1.1 GHz: +18.6 partition, +5.4 top; 1.2 GHz: +18.4, +19.3
     - 0
     - 1.1 GHz: +9.6, +11.4; 1.2 GHz: +5.4, +10.4 (FF)
     - n/a
     - 0
     - spares: 124.4, 106.9, 133.6, 103.3 um2
   * - `release-1.8 <release_1_8.rst>`_
     - 4ea30ec
     - both grades, both levels, repaired RTL
     - first layouts of the repaired RTL, ``signoff run --record``: 1.2 GHz partition drop 1.15% of VDD (fail, leaf buffers off the straps); 1.1 GHz top's spare stage stopped on three tie-net violations until the tie-cell swap; 1.2 GHz partition spare reach 43.36 um until the kept sites
     - n/a
     - 0
     - n/a
     - n/a
     - 0
     - n/a
   * - `release-1.8 <release_1_8.rst>`_
     - db0cd08
     - both grades, both levels, with spares
     - release 1.8: clean ``make signoff`` at db0cd08: 26 of 26 steps pass in 80 minutes; SIGNOFF PASS at all four levels, also in the four release runs
     - 1.1 GHz: +28.6 partition, +18.2 top; 1.2 GHz: +17.9, +10.7
     - 0
     - 1.1 GHz: +6.4, +14.2; 1.2 GHz: +7.5, +9.5 (FF)
     - n/a
     - 0
     - spares: 124.4, 104.5, 124.4, 103.3 um2
   * - `release-1.9 <release_1_9.rst>`_
     - 3f7ee15, 11c2b22
     - both grades, both levels, mended clear crossing
     - tops of the mended RTL laid out again, ``signoff run --record``: SIGNOFF PASS at all four levels; partitions byte-equal to release 1.8's
     - 1.1 GHz top +85.1; 1.2 GHz top +11.2
     - 0
     - 1.1 GHz top +8.9; 1.2 GHz top +9.3 (FF)
     - n/a
     - 0
     - n/a
   * - `release-1.9 <release_1_9.rst>`_
     - 40ef2c2
     - both grades, both levels, with spares
     - first clean ``make signoff``: 25 of 26 steps pass, SIGNOFF PASS at all four levels; the 1.2 GHz top's chain 41 ends on a synchronizer's first stage 30.7 um from the west edge (fail)
     - 1.1 GHz: +28.6 partition, +85.1 top; 1.2 GHz: +17.9, +11.2
     - 0
     - 1.1 GHz: +6.4, +8.9; 1.2 GHz: +7.5, +9.3 (FF)
     - n/a
     - 0
     - n/a
   * - `release-1.9 <release_1_9.rst>`_
     - e332976
     - both grades, both levels, with spares
     - release 1.9: clean ``make signoff`` at e332976: 24 of 26 steps pass; the 1.2 GHz top's sign-off step, killed for memory, and the grade's checks pass when run again; SIGNOFF PASS at all four levels, also in the four release runs
     - 1.1 GHz: +28.6 partition, +85.1 top; 1.2 GHz: +17.9, +17.6
     - 0
     - 1.1 GHz: +6.4, +8.9; 1.2 GHz: +7.5, +10.2 (FF)
     - n/a
     - 0
     - spares: 124.4, 105.7, 124.4, 108.1 um2

Three records share the row at 13108bc: the top's clock tree, supply grid
and reset inputs. The drop figures of the supply grid and the arrival
figures of the clock tree do not fit these columns and stand in their
records.

Some figures of this table are not quoted in their record: the WNS and TNS of
first-synthesis, the hold of top-reset-bypass, the areas of placement-both,
every figure of the row at 13108bc but -534 ps, and the TNS and cell counts
of both top-signoff rows. They are kept as they were entered. The
own-checks-routed row also covers skew, port-register arrival, latencies,
SLVT share, utilization and the IR sum, which its record gives.

The two top-supply-drop rows ran the drop checks alone. The first row's
figures (top 1.94% VDD and 2.24% VSS, partition 0.94% and 0.64%) and the
second's, at the register files' model power, stand in the record.

The clean-signoff row is the run of release 1.0, the release-1.1 row that
of release 1.1, the release-1.2 row that of release 1.2, the release-1.3
row that of release 1.3, the release-1.4 row that of release 1.4, the
release-1.5 row that of release 1.5, the release-1.8 row at db0cd08 that of release 1.8, the release-1.9 row at e332976 that of release 1.9 and the release-1.6 row that of release
1.6. Their drop,
skew, latency and port-budget figures stand in their records.
