Release 1.7 sign-off
====================

Release 1.7 puts spare clusters into every level of both speed grades, so
that a later functional fix can be made in the metal and via layers alone
(specification, section "Spare cells"). No cell of release 1.6 moved, and
no wire of its routed layouts changed.

Release 1.7 is commit d6ad2ce. One clean ``make signoff THREADS=8`` ran
there, then ``signoff run --release`` on ``dwu_part``, ``dwu_top_spare``,
``dwu_part_1200`` and ``dwu_top_1200``, and ``make handoff`` for both grades
(section "Release run at d6ad2ce"). The release runs had not finished when
this record was written.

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
take 76 grid clusters and go over the area budget, and we kept the reach.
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

Release run at d6ad2ce
----------------------

One ``make signoff THREADS=8`` ran from a fresh clone of commit d6ad2ce
with an empty ``build/`` and an empty ``HOME``, on the machine of release
1.6's run (15 cores, 47 GiB). Its first 25 minutes ran beside CI at
66b32d6. The step count closed at 25 passed and 2 failed in 74 minutes::

   flow_part                    PASS                2.3 min
   spare_top                    PASS                3.2 min
   scan_top                     PASS                2.1 min
   signoff_part                 PASS               11.0 min
   signoff_top                  PASS               13.9 min
   checks                       PASS                0.8 min
   spare_coverage               FAIL (exit 2)       0.1 min
   chains_final                 PASS                0.1 min
   port_budgets                 PASS                0.3 min
   signoff_part_1200            PASS                9.7 min
   signoff_top_1200             PASS               14.8 min
   checks_1200                  PASS                0.9 min
   spare_coverage_1200          FAIL (exit 2)       0.1 min
   chains_final_1200            PASS                0.1 min
   port_budgets_1200            PASS                0.3 min
   25 passed, 2 failed

The last lines of the four sign-off runs (``lock`` has nothing to compare in
a clone; in the work tree it passes)::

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
tops. The four final DEFs of the clone equal those of the work tree, on
which the first sign-off runs, ``make handoff`` (7 of 7 view checks at each
grade, the top's LEF and pin order files byte for byte release 1.6's) and
the trial ran.

CI (``.ci/run`` from a fresh clone with an empty ``HOME``) passed 47 of 47
steps in 34.4 minutes at 66b32d6, beside this run. That commit differs from
d6ad2ce only in the steps of ``make signoff``, which CI does not run. CI was
not run alone on this machine for this release.

``signoff run --release`` on the four configurations was started in the
clone after the clean run and had not finished when this record was written,
so the release runs of 1.7 are not recorded here; they stand open.

Before and after
----------------

Release 1.6 is the clean run at 4dbf398, release 1.7 the clean run at
d6ad2ce.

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
  cells") ran once in the work tree and is not part of ``make signoff``. It
  wrote no GDS, so DRC and LVS of the trial were not run.
* The kit's technology LEF has no antenna rules, so the sign-off antenna
  check is not applicable and a layer jump for antennas was never tried.
* A functional metal-only fix with a patch and equivalence against it is the
  next release.
