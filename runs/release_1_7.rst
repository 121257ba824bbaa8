Release 1.7 sign-off
====================

Release 1.7 puts spare clusters into every level of both speed grades, so
that a later functional fix can be made in the metal and via layers alone
(specification, section "Spare cells"). No cell of release 1.6 moved, and
no wire of its routed layouts changed.

Release 1.7 is commit a53038f. One clean ``make signoff THREADS=8`` ran
there, then ``signoff run --release`` on ``dwu_part``, ``dwu_top_spare``,
``dwu_part_1200`` and ``dwu_top_1200``, ``make handoff`` for both grades and
CI alone on the machine (section "Release run at a53038f"). All four
release runs say SIGNOFF PASS, with every figure equal to the clean run's.
The release misses our own spare coverage check at one level of each grade
(``signoff/pending``).

A first release run at d6ad2ce passed the same way (section "First release
run at d6ad2ce"), but its hand-off folders held no DEF of either level,
which a metal-only fix on the spares starts from. Commit 9543f8b adds each
level's DEF to the hand-off, f6c20d7 streams the trial's layouts to GDS and
a53038f records the trial's layout checks; none of them changes a file that
a step of ``make signoff`` reads.

The spare stage
---------------

The stage (``flow/spare.tcl``) reads each level's routed database after its
ECO stage. It finds rows, cells, routed shapes and tracks by query, places
each cluster at the clear sites nearest its grid point, ties every input,
and routes only the tie nets. Every other net is made special for that route,
with its shapes copied as special wires, and handed back afterwards. A first
route without that hold moved the wires of neighbouring nets at the
partition, and the stage now fails on any wire of the routed database that
changed.

In development runs of the stage on the 1.1 GHz partition in the work tree,
a first placement rule with plain M2 spacing around the cells' M2 shapes
left 44 router violations (end-of-line and corner spacing
on M2 beside scan flops and XOR gates). Keeping M2 shapes two pitches clear
at their line ends took that to 14, and keeping line ends off the tracks
beside them to 0. The 1.1 GHz top's flow, run again on the partition's new
views, then came out different from release 1.6's, because
the tie wires move the partition's extraction by a few femtofarads. The tops'
flows now read the partition's views from before the spares
(``build/part/base``), which equal release 1.6's byte for byte, and the
released tops (``build/top``, ``build/eco``, ``build/status``) and the 1.2
GHz top up to its ECO stage rebuilt byte for byte as release 1.6's.

Plan against the built figures
------------------------------

The plan asked for about 1.5% of each level's standard-cell area and every
cell within about 20 um of a cluster holding every type. The figures come
from the spare stage's reports and ``make spare-coverage`` in the work tree
at 52c5686 and again in the release run.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Clusters
     - Spares, area
     - Worst cell
     - Clear-site bound
   * - Partition 1.1 GHz
     - about 125 um2
     - 54
     - 972, 124.4 um2 (1.49%)
     - 29.40 um (2,356 cells over 20 um)
     - 26.57 um (scan flop)
   * - Partition 1.2 GHz
     - about 125 um2
     - 58
     - 1,044, 133.6 um2 (1.62%)
     - 19.84 um
     - 18.93 um
   * - Top 1.1 GHz
     - about 80 um2, 58 clusters
     - 90
     - 888, 106.9 um2 (1.99%)
     - 19.98 um
     - 14.58 um
   * - Top 1.2 GHz
     - about 80 um2, 58 clusters
     - 87
     - 858, 103.3 um2 (1.88%)
     - 22.55 um (99 cells over 20 um)
     - 20.30 um

At the tops the plan's 58 clusters leave cells about 23 um away, so the tops
take 76 grid clusters for the reach and go over the area budget.
At the 1.1 GHz partition and the 1.2 GHz top no cell may move and the
routed layout has no clear site for a scan flop near enough. Both misses
stand in ``signoff/pending`` (``spare_coverage_part``,
``spare_coverage_top_1200``).

Frozen figures
--------------

Each level's configuration holds the final layout to the routed layout before
the spare stage::

   level          cells_added  removed  resized  moved  nets_rerouted  tie nets
   dwu_part               972        0        0      0            108       108
   dwu_part_1200         1044        0        0      0            116       116
   dwu_top (spare)        888        0        0      0            180       180
   dwu_top_1200           858        0        0      0            174       174

Placement, ports, pins, pin order and outline show no change, and the clock
tree none but the spare flops, which its ``except`` names. The frozen check
leaves fill out, so the fill taken out under the top's spares (627 cells at
1.1 GHz, 617 at 1.2 GHz) is listed by name in ``runs/spare_fill_top.txt``
and ``runs/spare_fill_top_1200.txt``.

Release run at a53038f
----------------------

One ``make signoff THREADS=8`` ran from a fresh clone of commit a53038f
with an empty ``build/`` and an empty ``HOME``, on the machine of release
1.6's run (15 cores, 47 GiB), on 24 December 2026 from 16:39 UTC. The
release runs of the 1.1 GHz grade ran beside its 1.2 GHz steps from 17:19
UTC, which slowed those. The step count closed at 25 passed and 2 failed in
82 minutes::

   flow_part                    PASS                2.1 min
   flow_top                     PASS                1.9 min
   eco                          PASS                1.4 min
   status_eco                   PASS                1.1 min
   spare_top                    PASS                2.7 min
   scan_top                     PASS                0.8 min
   signoff_part                 PASS                8.3 min
   signoff_top                  PASS               11.6 min
   checks                       PASS                0.8 min
   spare_coverage               FAIL (exit 2)       0.1 min
   chains_final                 PASS                0.1 min
   port_budgets                 PASS                0.3 min
   flow_part_1200               PASS                3.1 min
   flow_top_1200                PASS                4.9 min
   scan_top_1200                PASS                2.2 min
   signoff_part_1200            PASS               14.3 min
   signoff_top_1200             PASS               24.0 min
   checks_1200                  PASS                0.8 min
   spare_coverage_1200          FAIL (exit 2)       0.1 min
   chains_final_1200            PASS                0.1 min
   port_budgets_1200            PASS                0.3 min
   25 passed, 2 failed

(Steps under 0.1 minutes and ``enable_1200`` and ``equiv_1200``, all
passing, are left out here.) The last lines of the four sign-off steps
(``lock`` has nothing to compare in a clone; in the work tree it passes)::

   SIGNOFF PASS dwu_part: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dwu_top: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS dwu_part_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dwu_top_1200: 30 passed; not applicable: lock, antenna, rebuilt, faults

The two failing steps are the spare coverage misses::

   RESULT part_spare_distance_um 29.40 <=20 FAIL final
   RESULT top_spare_distance_um 22.55 <=20 FAIL final

Our own checks passed 64 of 64 at each grade, the port budgets with 7.1 ps
and 4.9 ps of least headroom, and the chain checks on the final layouts with
108 and 116 spare flops left out at the partitions and 88 and 85 at the
tops. Every ``RESULT`` line of the checks, coverage, chain, budget and
``enable_1200`` steps, the four sign-off figures lines and the four final
DEFs equal those of the first release run at d6ad2ce and of the work tree.

``signoff run --release`` ran on the four configurations in the same clone,
``dwu_part`` and then ``dwu_top_spare.toml`` from 17:19 UTC, beside the clean
run's 1.2 GHz steps, and ``dwu_part_1200`` and then ``dwu_top_1200`` from
18:01 UTC, after it::

   SIGNOFF PASS dwu_part: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dwu_top: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS dwu_part_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dwu_top_1200: 30 passed; not applicable: lock, antenna, rebuilt, faults

They took 15.8, 23.9, 9.9 and 11.6 minutes. From the 1.2 GHz top's run::

   PASS  frozen       7 of 7 items passed, 115 s
   PASS  lvs          7 of 7 items passed, 410 s
   PASS  routing      6 of 6 items passed, 427 s
   PASS  ir           2 of 2 items passed, 470 s
   PASS  drc          3 of 3 items passed, 696 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... cell_area_um2=5605 wire_length_um=5.0069e+05 power_mw=353.61 period_ns=0.833 setup_slack_ns=0.019284 hold_slack_ns=0.010412 ...

Each figures line equals that of the clean run's sign-off step at the same
level.

``make handoff`` ran in the clone at 18:01 UTC, beside the 1.2 GHz release
runs, and took 82 seconds. It passed 7 of 7 view checks at each grade. The
hand-off folders hold each level's DEF, equal to the final DEF that sign-off
read, with the spares (972 and 888 at 1.1 GHz, 1,044 and 858 at 1.2 GHz,
with their tie nets), beside the netlist, SPEF and GDS. The top's and the
partition's LEF and the pin order files equal those of the first release
run, which are release 1.6's byte for byte.

CI (``.ci/run`` from a fresh clone of a53038f with an empty ``HOME``) ran
alone on the machine from 18:24 UTC, after the release runs, and passed 47
of 47 steps in 28.8 minutes. Its longest steps were both grades' flows side
by side (6.4 minutes) and the function checks of the top and of the patched
copy (3.9 minutes each).

First release run at d6ad2ce
----------------------------

One ``make signoff THREADS=8`` ran from a fresh clone of d6ad2ce with an
empty ``build/`` and an empty ``HOME`` on this machine, its first 25 minutes
beside CI at 66b32d6 (47 of 47 steps in 34.4 minutes). It closed at 25
passed and 2 failed in 74 minutes, the failures being the two spare
coverage misses (29.40 and 22.55 um), with SIGNOFF PASS at all four levels
(29, 30, 29 and 30 passed), our own checks 64 of 64 at each grade, the port
budgets with 7.1 and 4.9 ps of least headroom, and the chain checks on the
final layouts passing with 108 and 116 spare flops left out at the
partitions and 88 and 85 at the tops.

``signoff run --release`` ran on the four configurations in the same clone
on 24 December 2026 from 15:02 UTC, the partition of each grade before its
top and the two grades side by side, with the trial's four GDS streams
beside them from the 3rd to the 7th minute. All four said SIGNOFF PASS,
each with the figures line of the clean run's sign-off step at its level,
in 13.0, 23.2, 15.0 and 23.2 minutes (``dwu_part``, ``dwu_top`` on
``dwu_top_spare``, ``dwu_part_1200``, ``dwu_top_1200``).

``make handoff`` in the clone then took 88 seconds and passed 7 of 7 view
checks at each grade. The LEF and pin order files were byte for byte release
1.6's at both grades, and the netlists held the spares (``dwu_top.v`` names
1,960 ``spare_`` objects at 1.1 GHz and 1,894 at 1.2 GHz). The folders held
no DEF, which is why the release moved to a53038f.

Before and after
----------------

Release 1.6 is the clean run at 4dbf398, release 1.7 the clean run at
a53038f (whose figures equal those of the first release run at d6ad2ce).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz, 1.6
     - 1.1 GHz, 1.7
     - 1.2 GHz, 1.6
     - 1.2 GHz, 1.7
   * - Setup, partition / top (SS)
     - +18.6 / +6.1 ps
     - +18.6 / +5.4 ps
     - +18.4 / +18.4 ps
     - +18.4 / +19.3 ps
   * - Hold, partition / top (FF)
     - +9.6 / +11.4 ps
     - +9.6 / +11.4 ps
     - +5.4 / +10.5 ps
     - +5.4 / +10.4 ps
   * - Drop, partition VDD / VSS
     - 0.94% / 0.64%
     - 0.94% / 0.64%
     - 0.86% / 0.77%
     - 0.86% / 0.73%
   * - Drop, top VDD / VSS
     - 1.57% / 1.81%
     - 1.57% / 1.81%
     - 1.71% / 1.97%
     - 1.71% / 1.97%
   * - Power, partition / top
     - 78.21 / 324.38 mW
     - 78.21 / 324.39 mW
     - 85.05 / 353.56 mW
     - 85.06 / 353.61 mW
   * - Leakage, partition / top
     - 1.305 / 0.0177 mW
     - 1.306 / 0.0184 mW
     - 1.339 / 0.1109 mW
     - 1.349 / 0.1182 mW
   * - Cell area, partition / top
     - 8,343 / 5,379 um2
     - 8,467 / 5,486 um2
     - 8,248 / 5,502 um2
     - 8,382 / 5,605 um2
   * - Utilization, partition
     - 77.1%
     - 77.9%
     - 76.4%
     - 77.3%
   * - Wire length, partition / top
     - 284,730 / 490,777 um
     - 285,579 / 491,532 um
     - 279,070 / 499,886 um
     - 279,975 / 500,689 um

Timing, drop and power stay within noise, the 1.2 GHz top's VSS share among
them (1.97% against 2.0%). The 1.1 GHz top lost 0.7 ps of setup, with no
cell or wire moved, because the partition's views and the top's extraction
differ in their last digits. Cell area, utilization, leakage and wire length
move by the spares and their tie wires. ``record`` passed at every level, so
``runs/signoff.csv`` was not renewed.

What failed or went unchecked
-----------------------------

* Spare coverage misses 20 um at the 1.1 GHz partition (29.40 um) and the
  1.2 GHz top (22.55 um), listed in ``signoff/pending``. The coverage probe
  could run only at the levels that pass (1.1 GHz top, 1.2 GHz partition),
  where taking out one cluster failed the check (27.89 and 33.56 um).
* The tops' spare area is 1.9% to 2.0%, over the plan's 1.5%.
* The trial metal-only ECO (record "Trial metal-only ECO on the spare
  cells") ran once in the work tree and is not part of ``make signoff``.
  The sign-off ``equiv``, ``lvs`` and ``drc`` passed on its GDS, but
  ``drc`` samples windows, and no draw held the 1.2 GHz partition's edit.
* A clean run at f6c20d7, which differs from a53038f only in the trial's
  record, stopped after 38 minutes when the build
  disk filled with the folders of earlier clones (``No space left on
  device`` in the top's sign-off step and the 1.2 GHz flow). Those folders
  were removed, and the run recorded here started from an empty clone of
  a53038f.
* The kit's technology LEF has no antenna rules, so the sign-off antenna
  check is not applicable and a layer jump for antennas was never tried.
* A functional metal-only fix with a patch and equivalence against it is the
  next release.
