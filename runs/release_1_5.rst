Release 1.5 sign-off
====================

Release 1.5 adds the 1.2 GHz speed grade: release 1.4's design, the RTL
with ``eco/status_error.patch`` applied and the same bench, implemented
again for a core clock of 0.833 ns (``make GRADE=1200``). Release 1.4 stays
as it is, and ``make signoff`` now rebuilds and signs off both grades.

Release 1.5 is commit 281b7c2. Its RTL, bench, constraints, flow,
configurations and limits are those of commit f49f5de; the commits between
add this record, the README, the grade's layout pictures, the grade's rows
of ``runs/signoff.csv`` and the wording of two reasons in
``signoff/pending``. Two clean runs were made: the first at f49f5de, which
failed ``record`` at both grade levels for want of the rows (section "First
clean run at f49f5de"), and the release run at 281b7c2 on a replaced
machine, after the rows were committed (section "Release run at 281b7c2").

Release run at 281b7c2
----------------------

One ``make signoff THREADS=8`` ran from a fresh clone of commit 281b7c2 with
an empty ``build/`` and an empty ``HOME``, on a replaced machine of the same
kind (15 cores, 48 GiB), while CI ran on another clone for its first 32
minutes. The step count closed at 22 passed and 0 failed in 62 minutes::

   flow_part                    PASS                2.8 min
   flow_top                     PASS                3.2 min
   eco                          PASS                2.0 min
   status_eco                   PASS                1.6 min
   scan_part                    PASS                0.0 min
   scan_top                     PASS                0.1 min
   xcheck                       PASS                0.0 min
   signoff_part                 PASS               10.2 min
   signoff_top                  PASS               15.5 min
   checks                       PASS                0.8 min
   port_budgets                 PASS                0.3 min
   designs_1200                 PASS                0.0 min
   flow_part_1200               PASS                1.7 min
   flow_top_1200                PASS                2.3 min
   enable_1200                  PASS                0.2 min
   equiv_1200                   PASS                0.3 min
   scan_part_1200               PASS                0.0 min
   scan_top_1200                PASS                0.1 min
   signoff_part_1200            PASS                8.8 min
   signoff_top_1200             PASS               11.0 min
   checks_1200                  PASS                0.8 min
   port_budgets_1200            PASS                0.3 min

The last lines of the four sign-off runs:

.. code-block:: text

   SIGNOFF PASS dwu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dwu_top: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF OPEN dwu_part_1200 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN dwu_top_1200 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: lock, frozen, antenna, rebuilt, faults

A SIGNOFF OPEN run exits 0, so the step passes; the grade is not signed
off. Every open check comes from the bench's ``core_reset`` race (section
"First clean run at f49f5de", "The 1.2 GHz grade"), and ``record`` passed
at all four levels. Every figure that the four runs print equals the first
clean run's (and, at 1.1 GHz, release 1.4's record):

.. code-block:: text

   dwu_part       synth_cells=42118 cell_area_um2=8343.1 power_mw=78.21 period_ns=0.909 setup_slack_ns=0.01855 hold_slack_ns=0.009617
   dwu_top        synth_cells=15671 cell_area_um2=5379.1 power_mw=324.38 period_ns=0.909 setup_slack_ns=0.006103 hold_slack_ns=0.011397
   dwu_part_1200  synth_cells=42647 cell_area_um2=8248.4 power_mw=85.05 period_ns=0.833 setup_slack_ns=0.018406 hold_slack_ns=0.005442
   dwu_top_1200   synth_cells=15304 cell_area_um2=5501.7 power_mw=353.56 period_ns=0.833 setup_slack_ns=0.01836 hold_slack_ns=0.010476

``make checks CHECK_STAGE=route`` passed 64 of 64 targets at each grade,
with the figures of the table below (drop 0.86% / 0.77% partition, 1.71% /
1.97% top, SLVT 6.4% / 15.2%, skew 55.2 / 58.8 / 61.5 ps, ``scan_en`` hold
+17.8 ps flat at FF); ``make port-budgets`` passed with 7.2 ps least
headroom at 1.1 GHz and ``make GRADE=1200 port-budgets`` with 4.9 ps in all
four contexts. The routed DEF of both levels of both grades, and the
grade's placed DEF, came out byte for byte the same as in the CI run beside
it, whose flows ran at 7 threads.

``signoff run --release`` on the same build, the partition of the grade
first:

.. code-block:: text

   SIGNOFF FAIL dwu_part_1200 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL dwu_top_1200 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: lock, frozen, antenna, rebuilt, faults

The release bars allow nothing open, so the bench race fails both, as in
the first run's release runs. ``make handoff`` then wrote ``build/handoff``
and ``build/handoff_1200`` in 0.9 minutes; all 7 view checks passed for
each grade (both abstracts against their GDS, 727 and 548 pins, 0 faults;
each timing view within 1.3 ps of its routed level), and the two grades'
pin order files are equal.

CI, ``.ci/run`` on fresh clones of 281b7c2 with an empty ``HOME`` on the
same machine, passed 42 of 42 steps twice: in 32.1 minutes beside the
first half of ``make signoff`` (sum of steps 31.9 minutes), and in 22.5
minutes alone after the hand-off, from the package installs to the count.
The longest steps alone::

   flows                        PASS                4.2 min
   function_status              PASS                4.0 min
   function_top                 PASS                3.9 min
   function_part                PASS                1.7 min
   eco_top                      PASS                1.5 min
   status_eco                   PASS                1.1 min

The worst points of the grade partition's drop, read from the sign-off
run's voltage files: VDD 5.99 mV (0.86%) at ``clkbuf_leaf_136_clk``
(116.5, 49.7 um), VSS 5.39 mV (0.77%) at ``clkbuf_leaf_75_clk`` (46.3,
50.0 um). Both lie in the top 3.2 um of the 51.84 um high partition, at
clock leaf buffers by the row ends beside the east edges of accumulator
register files (``u_acc_up_1`` and ``u_acc_up_0``), which stand flush with
the north edge from 18.24 um up. In every lower 5.4 um band of rows the
drop stays at or under 2.7 mV on VDD and 2.6 mV on VSS, so the hot spots
are the top rows of the channels between the register files; the margin
there is 0.14 points on VDD. Read from the routed DEF's supply wires: the
core grid's M5 straps (5.4 um pitch) stop at the register files' halo, so
the row ends between a macro's halo and the next full-height strap are fed
from one side through the M1 and M2 rails. East of ``u_acc_up_1`` (macro
edge 113.82 um, halo to 114.82 um) the nearest full-height VDD strap is at
x = 119.29 um, and the highest VDD strap on M6 at y = 48.03 um lies 1.65 um
below the worst point. A strap beside each macro's halo would shorten that
feed; it was not tried.

First clean run at f49f5de
--------------------------

One ``make signoff THREADS=8`` ran from a fresh clone of commit f49f5de with
an empty ``build/`` and an empty ``HOME``, on the earlier build
machine, while two CI runs shared the machine for its first 100
minutes. Release 1.4's partition DEF came out
byte for byte as in the working tree, and the grade's partition and top DEF
byte for byte as in the grade's run D (record "Partition port budgets of the
1.2 GHz grade"). The step count closed at 20 passed and 2 failed in 154
minutes::

   flow_part                    PASS                6.3 min
   flow_top                     PASS                6.4 min
   eco                          PASS                4.1 min
   status_eco                   PASS                3.4 min
   scan_part                    PASS                0.2 min
   scan_top                     PASS                0.4 min
   xcheck                       PASS                0.0 min
   signoff_part                 PASS               24.0 min
   signoff_top                  PASS               42.0 min
   checks                       PASS                2.6 min
   port_budgets                 PASS                0.9 min
   designs_1200                 PASS                0.0 min
   flow_part_1200               PASS                5.6 min
   flow_top_1200                PASS                6.9 min
   enable_1200                  PASS                0.8 min
   equiv_1200                   PASS                1.1 min
   scan_part_1200               PASS                0.1 min
   scan_top_1200                PASS                0.3 min
   signoff_part_1200            FAIL (exit 1)      18.5 min
   signoff_top_1200             FAIL (exit 1)      27.9 min
   checks_1200                  PASS                1.9 min
   port_budgets_1200            PASS                0.7 min

Release 1.4's grade
~~~~~~~~~~~~~~~~~~~

SIGNOFF PASS for ``dwu_part`` (28 passed) and for the released top on
``signoff/dwu_top_status.toml`` (30 passed). Every figure read from both
report files equals release 1.4's record: setup +18.55 / +6.10 ps, hold
+9.62 / +11.40 ps, 78.21 / 324.38 mW, drop 0.94% / 1.81%. ``make checks
CHECK_STAGE=route`` passed 64 of 64 targets and ``make port-budgets`` passed
with 7.2 ps least headroom.

The 1.2 GHz grade
~~~~~~~~~~~~~~~~~

.. code-block:: text

   SIGNOFF FAIL dwu_part_1200 (not signed off): 23 passed; failed: record; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL dwu_top_1200 (not signed off): 23 passed; failed: record; open: bench, coverage, mutants, gatesim, levels; not applicable: lock, frozen, antenna, rebuilt, faults
   error run: runs/signoff.csv has no row for dwu_part_1200: run once with --record, and commit it

Every layout, timing, power and logic check passed at both levels: design,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals. What is open comes from one cause, the
race in the locked bench's AHB driver, which fails the ``core_reset`` run
at 0.833 ns:

.. code-block:: text

   fail run/test=core_reset: BENCH FAIL, after: ERROR 1268.097 ns: wrong drain beat 0 of group 3 in tile 0 of the run: tag got 0180 expected 0180
   error run: with no mutant on, run test=core_reset of dwu_tb does not pass on the RTL as Yosys reads it
   fail final/test=core_reset: fails from seed1, seed2, seed3, ones

The tag matches and the 256 data bits do not, in every beat after the
reset, because the run after it was computed in the wrong mode. The bench's
``ahb_write`` and ``ahb_read`` fill its one transfer slot before
``ahb_run`` takes ``ahb_busy``. After the core reset the activation stream
reruns the token's CTRL write, and one core cycle later the STATUS poll that
the test leaves running calls ``ahb_read`` and overwrites the slot. Where an
``hclk`` edge falls inside that cycle, the write's address phase is already
out and its data phase reads the poll's slot, so the bus carries
``0xBAD00000`` and CTRL selects mode 0 (SwiGLU) where the test expects GELU.
Where no edge falls there, the write is lost, which does no harm because
the mode is already 1. We ran ``core_reset`` alone at 21 periods from 0.800
to 0.920 ns: it fails at 0.810, 0.820, 0.825, 0.830, 0.833, 0.834, 0.842,
0.880 and 0.890 ns and passes at the others, 0.909 ns among them (the bench
rounds 0.833 ns to 0.834 ns at its 1 ps precision). Release 1.3's bench on
release 1.3's RTL fails the same way at 0.833 ns. A scratch copy of the
patched bench that waits for ``ahb_busy`` before it fills the slot passed
all 11 runs at 0.833 and at 0.909 ns on the unchanged RTL. The design took a
correctly framed AHB write and did what it asked. The bench is locked, so
it stays as it is, and ``signoff/pending`` lists every check that it fails.

``record`` failed because ``runs/signoff.csv`` had no row for the new
configuration names. The command refuses ``--record`` together with
``--release``, so the rows come from two whole runs of their own with
``--record`` on the same build after ``make signoff``, each into a folder of
its own:

.. code-block:: text

   SIGNOFF OPEN dwu_part_1200 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dwu_top_1200 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Their figures equal the clean run's, and ``runs/signoff.csv`` holds them.
With the rows in place every failing check of the grade is on the pending
list, so each grade level stands at SIGNOFF OPEN.

``signoff run --release`` on the partition of the grade, after the record
runs, on the same build and with the rows in the clone's copy of
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL dwu_part_1200 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and on the grade's top after it:

.. code-block:: text

   SIGNOFF FAIL dwu_top_1200 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: lock, frozen, antenna, rebuilt, faults

The release bars allow nothing open, so the bench race fails both; record
passed in both. The top's levels check read the clean run's partition
report, which says FAIL.

Figures of the grade
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz (release 1.4)
     - 1.2 GHz
   * - Partition, ``func`` setup / hold, SS
     - +18.6 / +23.9 ps
     - +18.4 / +19.1 ps
   * - Partition, ``func`` setup / hold, TT
     - +95.4 / +19.3 ps
     - +70.2 / +11.5 ps
   * - Partition, ``func`` setup / hold, FF
     - +123.4 / +9.6 ps
     - +97.7 / +5.4 ps
   * - Partition, ``shift`` setup, SS / hold, FF
     - +9,109.6 / +9.6 ps
     - +9,185.4 / +5.4 ps
   * - Top, ``func`` setup / hold, SS
     - +6.1 / +39.1 ps
     - +18.4 / +26.0 ps
   * - Top, ``func`` setup / hold, TT
     - +146.8 / +22.5 ps
     - +125.4 / +21.2 ps
   * - Top, ``func`` setup / hold, FF
     - +222.2 / +11.4 ps
     - +181.8 / +11.0 ps
   * - Top, ``shift`` setup, SS / hold, FF
     - +5,327.5 / +11.4 ps
     - +5,295.8 / +10.5 ps
   * - Flat, ``func`` setup SS / hold FF
     - +9.0 / +9.6 ps
     - +17.6 / +5.4 ps
   * - Flat, ``func`` setup / hold, TT
     - +158.4 / +19.2 ps
     - +134.9 / +11.4 ps
   * - Flat, ``shift`` setup SS / hold FF
     - +5,330.6 / +9.6 ps
     - +5,311.0 / +5.4 ps
   * - Flat ``scan_en``, hold SS / FF
     - +64.6 / +10.7 ps
     - +81.3 / +17.8 ps
   * - ``scan_en`` top alone, hold FF
     - (release 1.3's ECO)
     - +43.6 ps against 27.3 ps
   * - Core skew, flat SS / TT / FF
     - 36.5 / 39.2 / 43.9 ps
     - 55.2 / 61.5 ps at SS / FF, 58.8 ps TT
   * - Port registers from their mean, flat SS
     - west 5.6, east 5.6 ps
     - west 9.8, east 11.7 ps
   * - Partition clock latency / skew (sign-off)
     - 321.3 / 23.9 ps
     - 290.0 / 19.4 ps
   * - Latencies (cycles)
     - 4 and 7
     - 4 and 7
   * - SLVT share, partition / top
     - 0% / 0%
     - 6.4% / 15.2%
   * - Cells, synthesized (partition / top)
     - 42,118 / 15,671
     - 42,647 / 15,304
   * - Cell area, partition / top
     - 8,343 / 5,379 um2
     - 8,248 / 5,502 um2
   * - Starting utilization
     - 63.8%
     - 64.4%
   * - Power, partition / top
     - 78.21 / 324.38 mW
     - 85.05 / 353.56 mW
   * - Drop, partition VDD / VSS
     - 0.94% / 0.64%
     - 0.86% / 0.77%
   * - Drop, top VDD / VSS
     - 1.57% / 1.81%
     - 1.71% / 1.97%
   * - Drop, both levels VDD / VSS
     - 2.51% / 2.46%
     - 2.56% / 2.74%
   * - Port budgets, least headroom
     - 7.2 ps
     - 4.9 ps
   * - Router violations, DRC
     - 0, 0
     - 0, 0
   * - CI, steps
     - 29 steps, 35 to 39 minutes (release 1.4's record)
     - 42 steps, 64 and 66 minutes beside ``make signoff`` on the earlier build machine; 22.5 minutes alone and 32.1 beside ``make signoff`` on the machine of the release run

The top's VSS drop at the grade, 1.97%, is what the review's scaling
foretold (about 1.98%): it follows the partitions' power, which rose by
6.84 mW each. The partition's own drop fell, to 0.86% against the 1.03%
that the scaling foretold, on a rebuilt layout with a shorter clock tree
(290.0 ps of latency against 321.3 ps); its worst points now lie in the
top rows of the channels between the register files (section "Release
run at 281b7c2"). Our own estimate on the first placed layouts had read 1.02%
and 1.08% for the partition (record "First layouts at 0.833 ns"), so it was
pessimistic by about a fifth. The grids of release 1.4 are kept.

Both grade netlists were proved equal to the patched RTL by the project's
equivalence check (``make GRADE=1200 part-equiv top-equiv``) and by the
command's equiv check. The scan shift simulations passed (16 partition
chains of 704 to 705 registers, 64 core chains of 806 to 808 and the
``hclk`` chain of 113 at the top), and the grade's top kept release 1.4's
outline, pins and pin order: its DEF has the same 727 pins, with the same
layers, shapes and places, as the released top of release 1.4.

Hand-off in the first run
-------------------------

``make GRADE=1200 handoff`` on the grade's run D build, whose layouts equal
the release run's, wrote ``build/handoff_1200`` in 1.8 minutes, and all its
checks passed: both abstracts against their GDS (727 and 548 pins, 0
faults) and each timing view against its routed level at every corner (at
most 1.3 ps apart). Its pin order files equal release 1.4's.

Not run or not judged
---------------------

* Release 1.4's release runs stand in its own record and were not
  repeated.
* The grade's record rows come from runs after the first clean run, on its
  build; that run itself failed ``record`` on the missing rows. The release
  run at 281b7c2 passed ``record`` at every level with those rows.
* The release run's layouts were compared byte for byte with the CI run
  beside it, not with the first run's, which was on the earlier build machine; the
  figures of the two runs are equal. The pictures in the README are the
  first run's.
* CI was run alone only on the machine of the release run (22.5 minutes);
  on the earlier build machine, only beside ``make signoff`` (64 and 66 minutes).
* The grade partition's drop hot spots (the top rows of the channels
  between the register files) were read from the voltage files. The
  partition's grid and the placement of its clock leaf buffers were kept
  as release 1.4's and not improved at the hot spots, since the sign-off
  drop of the first routed grade partition read 0.715% and the release run
  0.86% / 0.77%, against 1.0%; our own estimate on the first placed layout
  had read 1.02% / 1.08%.
