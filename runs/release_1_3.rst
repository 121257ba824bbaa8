Release 1.3 sign-off
====================

One ``make signoff THREADS=8`` ran from a fresh clone of commit d2105ef
with an empty ``build/`` and an empty ``HOME``. The RTL, the flow scripts
and both routed layouts of release 1.2 are unchanged: the flow rebuilt the
partition's and the frozen top's DEF byte for byte as in release 1.2's
clean run. What changed since release 1.2:

* the released top is the frozen routed top with the scan enable hold ECO
  (``make eco``, record "Scan enable hold at FF: diagnosis and ECO"): one
  ``BUFx2_ASAP7_75t_R`` between the ``scan_en`` port and the root of its
  tree, two nets routed again;
* ``make signoff`` builds the ECO after the top's flow and signs off the
  partition and the released top (``signoff/dwu_top_eco.toml``, under the
  top's name and locked limits, with a ``[frozen]`` table on the frozen top
  and goals on the frozen check's figures); the scan shift simulation, the
  port budgets and our flat timing read the released top;
* flat timing's ``enable`` sessions report the five worst ``SE`` pins in
  full and count the pins under 10 ps of hold;
* ``runs/signoff.csv`` holds the released top's figures, written by the
  command's ``--record`` on the same layouts before this run.

The step count closed at 10 passed and 0 failed::

   flow_part                    PASS                2.5 min
   flow_top                     PASS                2.7 min
   eco                          PASS                2.2 min
   scan_part                    PASS                0.0 min
   scan_top                     PASS                0.1 min
   xcheck                       PASS                0.0 min
   signoff_part                 PASS               11.8 min
   signoff_top                  PASS               14.2 min
   checks                       PASS                0.9 min
   port_budgets                 PASS                0.4 min

The whole run took 34.8 minutes. The ECO step::

   frozen scan_en hold at FF (flat): 0.5 ps; margin 10.0 ps; delay needed 9.5 ps
   root: scan_en_trunk_0/A
   buffers added: 1
     scan_en_hold_039381 BUFx2_ASAP7_75t_R at 23.598 66.420 um
   nets routed again: 2
     scan_en
     scan_en_hold_038736
   delay added at the root's output at FF: 11.1 ps estimated from the placement, 11.3 ps extracted
   router violations: 0; nets without wire: 0; wiring faults: 0; supply pins open: 0

Partition
---------

.. code-block:: text

   PASS  placement, size, structure, grid, macros, crossings, bench, design,
         equiv, coverage, parasitics, electrical, slack, corners, lvs, routing,
         mutants, drc, gatesim, exceptions, constrained, clocks, sdc, power, ir,
         rtl, goals, record
   N/A   rebuilt, frozen, lock (no lock folder beside the clone), antenna,
         levels, faults
   power  total pass 78.21 mW on the run test=workload, mode func, corner TT
   ir     drop/VDD pass 0.94086 % (at most 1), 6.59 mV at clkbuf_7_2__f_clk (46.116, 50.22)
   ir     drop/VSS pass 0.64143 % (at most 1), 4.49 mV at clkbuf_leaf_91_clk (186.84, 50.49)
   slack  setup/func/SS pass 0.01855 ns; hold/func/FF pass 0.009617 ns
   SIGNOFF PASS dwu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top (released, with the ECO)
----------------------------

.. code-block:: text

   PASS  size, structure, placement, crossings, bench, equiv, design,
         parasitics, electrical, slack, corners, rtl, coverage, frozen, grid,
         macros, gatesim, exceptions, clocks, constrained, power, sdc,
         routing, lvs, mutants, ir, drc, levels, goals, record
   N/A   rebuilt, lock (no lock folder beside the clone), antenna, faults
   frozen ports, pins, pin_order, outline, clock_tree, logic, placement: 0 changes each
   goals  cells_added 1 (at most 4), cells_removed 0 (at most 0),
          cells_resized 0 (at most 0), cells_moved 0 (at most 0),
          nets_rerouted_beyond_split 1 (at most 1)
   power  total pass 324.4 mW on the run test=workload, mode func, corner TT
   ir     drop/VDD pass 1.569 % (at most 2), 11 mV at u_part_nw (140.616, 116.161)
   ir     drop/VSS pass 1.8144 % (at most 2), 12.7 mV at u_part_se (433.512, 25.921)
   levels dwu_part pass
   slack  setup/func/SS pass 0.006103 ns; hold/func/FF pass 0.011397 ns
   figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2
   SIGNOFF PASS dwu_top: 30 passed; not applicable: lock, antenna, rebuilt, faults

Our own checks
--------------

``make checks CHECK_STAGE=route``: 64 targets, 0 not passed. ``make
port-budgets``: all four contexts pass, 7.2 ps least headroom.

Before and after
----------------

"Before" is the frozen top of release 1.2's clean run (record "Release 1.2
sign-off"), whose layouts the flow rebuilds unchanged; "after" is this run.
Sign-off figures are the command's; flat figures are ``make checks`` on the
sign-off netlists and extraction of both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (1.2)
     - After (1.3)
   * - ``scan_en`` hold at the ``SE`` pins, FF (flat)
     - **-0.4 ps**
     - +10.7 ps
   * - ``SE`` pins under 10 ps of hold, FF (flat)
     - 234, on 11 tree nets
     - 0
   * - ``scan_en`` hold at the ``SE`` pins, SS (flat)
     - +39.3 ps
     - +64.6 ps
   * - ``scan_en`` setup at the ``SE`` pins, SS / FF (flat)
     - +4,905.8 / +5,385.0 ps
     - +4,879.5 / +5,372.1 ps
   * - Gated scan outputs, setup and hold at SS (flat)
     - +1,003.8 / +125.0 ps
     - +977.0 / +147.3 ps
   * - Gated scan outputs, setup and hold at FF (flat)
     - +1,440.5 / +53.9 ps
     - +1,427.7 / +64.9 ps
   * - Latest tree delay at SS, top / partition
     - 608.6 / 873.3 ps
     - 637.7 / 899.6 ps
   * - Partition, ``func`` setup SS / hold FF (sign-off)
     - +18.6 / +9.6 ps
     - +18.6 / +9.6 ps
   * - Partition, ``shift`` setup SS / hold FF (sign-off)
     - +9,109.6 / +9.6 ps
     - +9,109.6 / +9.6 ps
   * - Top, ``func`` setup SS / hold FF (sign-off)
     - +6.1 / +11.4 ps
     - +6.1 / +11.4 ps
   * - Top, ``func`` hold SS / setup FF (sign-off)
     - +39.0 / +222.2 ps
     - +39.0 / +222.2 ps
   * - Top, ``shift`` setup SS / hold FF (sign-off)
     - +5,327.5 / +11.4 ps
     - +5,327.5 / +11.4 ps
   * - Flat ``func``: setup SS / hold FF / setup TT / hold TT
     - +9.0 / +9.6 / +158.4 / +19.2 ps
     - +9.0 / +9.6 / +158.4 / +19.2 ps
   * - Flat ``shift``: setup SS / hold SS
     - +5,330.6 / +24.0 ps
     - +5,330.6 / +24.0 ps
   * - Static drop, partition VDD / VSS (limit 1.0%)
     - 0.94% / 0.64%
     - 0.94% / 0.64%
   * - Static drop, top VDD / VSS (limit 2.0%)
     - 1.57% / 1.81%
     - 1.57% / 1.81%
   * - Static drop, both levels VDD / VSS (limit 3%)
     - 2.51% / 2.46%
     - 2.51% / 2.46%
   * - Power on the workload, partition / top
     - 78.21 / 324.38 mW
     - 78.21 / 324.38 mW
   * - Cells added, removed, resized, moved (frozen check)
     - (no ECO)
     - 1, 0, 0, 0
   * - Nets routed again (frozen check)
     - (no ECO)
     - 2 (``scan_en`` and the new net)

Every other figure of ``make checks`` is unchanged: skew 36.5, 39.2 and
43.9 ps at SS, TT and FF, port registers within 7.9 ps of their mean, the
latencies (4 and 7 cycles), 0% SLVT, and the partition's starting
utilization of 63.8%. The sign-off modes hold ``scan_en`` constant, so the
ECO cannot move their slack, and none moved.

Release runs and hand-off
-------------------------

On the same build, after a copy of the clean run's ``build/signoff`` was
kept (this version of the command writes ``--release`` runs there too):

.. code-block:: text

   signoff run signoff/dwu_part.toml --release      (11.1 min)
   SIGNOFF PASS dwu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff run signoff/dwu_top_eco.toml --release   (15.3 min)
   SIGNOFF PASS dwu_top: 30 passed; not applicable: lock, antenna, rebuilt, faults

Their figures equal the clean run's but for the simulator's run time. ``make handoff`` then wrote the
integrator's views in 34 s, the top's from the released top (its netlist
and GDS equal ``build/eco``'s), and every view check passed::

   PASS abstract dwu_top.lef against dwu_top.gds: outline 574.128 x 143.370 um, 727 pins, 0 faults
   PASS abstract dwu_part.lef against dwu_part.gds: outline 281.232 x 51.840 um, 548 pins, 0 faults
   PASS timing dwu_top_slow.lib against the routed level: 7 paths, 0 off
   PASS timing dwu_top_fast.lib against the routed level: 7 paths, 0 off
   PASS timing dwu_part_slow.lib against the routed level: 5 paths, 0 off
   PASS timing dwu_part_typ.lib against the routed level: 5 paths, 0 off
   PASS timing dwu_part_fast.lib against the routed level: 5 paths, 0 off

CI
--

``.ci/run`` on a fresh clone of d2105ef with an empty ``HOME``: 21 steps
passed, 0 failed, in 21.0 minutes, with the release runs going on beside
it. Its new steps: ``eco_top`` (the ECO with its flat ``scan_en``
timing, 2.8 min), ``routed_eco`` (router violations and slack of the
released top), ``equiv_eco`` (the released top's netlist equal to the RTL,
0.2 min) and ``scan_top`` on the released top.

Not run or not judged
---------------------

* The lock check is not applicable in a clone without a lock folder beside
  it; ``signoff lock`` passed in the working tree.
* The register files' timing and power rest on their typical-only model.
* The frozen top's whole sign-off configuration (``signoff/dwu_top.toml``)
  was not run in this release; its figures stand in release 1.2's record.
* The ECO aims at 10 ps on the flow's extraction, on which the frozen top
  reads 0.9 ps better than on the sign-off extraction; the result is
  judged on the latter (+10.7 ps).
