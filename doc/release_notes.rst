Release notes
=============

Each release of Sulphurbottom-DWU is one commit at which a clean ``make
signoff`` ran from an empty ``build/`` and an empty ``HOME``. A grade is
signed off when that run gives SIGNOFF PASS at both of its levels and our own
checks pass. Each release has a run record, named below by its title. The RTL
of releases 1.0 to 1.3 is frozen (specification, section "RTL freeze"), and
release 1.4's change is a patch on it, which the RTL of release 1.8 holds.

Release 1.9
-----------

Release 1.9 is commit e332976 (records "Release 1.9 repairs" and
"Release 1.9 sign-off"). It mends the clear crossing of release 1.8, which
held a CMD write made in the first cycles after a fabric reset until the
10th or 11th ``hclk`` edge after ``hresetn`` rose. Such a write now takes
effect from the end of its own data phase, as any other CMD write does. The
partition is unchanged, and both grades' tops are laid out again by the same
flow. The stitch no longer ends a chain on a synchronizer's first stage or
more than 22 um from the west edge, which the first clean run at 40ef2c2
showed on the 1.2 GHz top. SIGNOFF PASS at every level of both grades in
the clean run, where the 1.2 GHz top's step was run again after an
out-of-memory kill, and in the four release runs, and our own checks pass,
so both grades are signed off.

Release 1.8
-----------

Release 1.8 is commit db0cd08 (records "Release 1.8 repairs" and "Release
1.8 sign-off"). It mends five faults of release 1.7: a core reset pulse that
spans one clk edge opened the ports at the edge that resets the logic
behind them, TILES and TOKENS read 0 just after a fabric reset alone, a CMD
write made just after a token took the pending clear was merged into it, the
gate slope was far from the derivative for large gate values, and the
crossing synchronizers were off the scan chains. The RTL now holds release
1.4's ``STATUS[3]`` change, and both grades are laid out again from it by one
flow, the 1.1 GHz top included, which no longer carries the ECOs of releases
1.3 and 1.4. The partition keeps its spare sites free from the first
placement on, and its tree buffers sit on the M5 straps. SIGNOFF PASS at every level of both grades in the clean run and in the four release runs, and our own checks pass, so both grades are signed off.

Release 1.7
-----------

Release 1.7 is commit a53038f (record "Release 1.7 sign-off"). It adds spare
clusters to every level of both grades after each level's routed ECO stage,
with no cell or wire of release 1.6 moved (specification, section "Spare
cells"), and hands off each level's DEF with them. SIGNOFF PASS at every
level of both grades in the clean run and in the four release runs. Not
signed off: spare coverage misses 20 um at the 1.1 GHz partition and the
1.2 GHz top (``signoff/pending``). A first release run at d6ad2ce passed the
same way, but its hand-off folders held no DEF.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - 1.1 GHz
     - 1.2 GHz
     - Record
   * - 1.8
     - db0cd08
     - signed off
     - signed off
     - Release 1.8 sign-off
   * - 1.7
     - a53038f
     - not signed off (spare coverage at the partition)
     - not signed off (spare coverage at the top)
     - Release 1.7 sign-off
   * - 1.6
     - 4dbf398
     - signed off
     - signed off
     - Release 1.6 sign-off
   * - 1.5
     - 281b7c2
     - signed off
     - not signed off (SIGNOFF OPEN on the bench race)
     - Release 1.5 sign-off
   * - 1.4
     - c250bfb
     - signed off
     - n/a
     - Release 1.4 sign-off
   * - 1.3
     - d2105ef
     - signed off
     - n/a
     - Release 1.3 sign-off
   * - 1.2
     - af92284
     - not signed off (flat ``scan_en`` hold at FF, -0.4 ps)
     - n/a
     - Release 1.2 sign-off
   * - 1.1
     - 21c2eb0
     - not signed off (SIGNOFF OPEN at both levels)
     - n/a
     - Release 1.1 sign-off
   * - 1.0
     - 5a3d2fd
     - not signed off (top SIGNOFF OPEN on its VSS drop share)
     - n/a
     - Clean sign-off

Release 1.6
-----------

Release 1.6 is commit 4dbf398, and both speed grades are signed off (record
"Release 1.6 sign-off"). It fixes a race in the testbench's AHB manager,
which had kept the 1.2 GHz grade open in release 1.5. The design, the
constraints, the flow settings and the layouts of both grades are release
1.5's.

The bench's ``ahb_write`` and ``ahb_read`` filled a transfer slot before
``ahb_run`` waited for the bus. The STATUS poll that the ``core_reset`` run
leaves running could therefore overwrite a CTRL write on the bus. At
0.833 ns the write went out with data ``0xBAD00000`` and selected the wrong
mode, and at 0.909 ns it went out as a STATUS read and was lost unseen. Every
caller now takes the bus before it fills a slot and gives it back after
reading the results. A guard fails the run when a slot is filled while
another caller holds the bus (specification, section "Verification", and
design review row R28).

One clean ``make signoff THREADS=8`` at 4dbf398 ran all 22 steps in 72
minutes and passed 22:

* 1.1 GHz: SIGNOFF PASS for ``dwu_part`` (28 passed) and for the released
  top on ``signoff/dwu_top_status.toml`` (30 passed), own checks 64 of 64 and
  port budgets passing.
* 1.2 GHz: SIGNOFF PASS for ``dwu_part_1200`` (28 passed) and
  ``dwu_top_1200`` (29 passed), with the bench, coverage, mutant and
  gate-level checks and the top's levels check among them. Own checks passed
  64 of 64, and the port budgets passed in all four contexts with 4.9 ps
  least headroom.
* ``signoff run --release`` said SIGNOFF PASS on ``dwu_part``,
  ``dwu_top_status``, ``dwu_part_1200`` and ``dwu_top_1200``. ``make
  handoff`` wrote both grades' views, and all 7 view checks of each passed.
* Every sign-off figure that release 1.5 recorded equals release 1.6's at
  both grades (``record`` passed at all four levels). Both grades'
  synthesized netlists and routed DEFs are byte for byte those of release
  1.5's sources built on the same machine.
* CI passed 42 of 42 steps in 26.0 minutes, alone on the machine of the
  release run.

Closed in this release:

* the race in the bench's AHB manager. ``core_reset`` passes at 0.833 and
  0.909 ns, and at both periods every other transfer of every run is the
  same in time and data as with release 1.5's bench
* at the 1.2 GHz grade, the bench (11 of 11 runs), coverage (lines 99.1% and
  99.4%, branches 99.0% and 99.4%), mutants (93.3% over all modules and
  95.0% in control logic at both levels) and the gate-level runs (22 of 22
  at both levels), and with them the top's levels check
* SIGNOFF PASS for both grade levels, in the clean run and in the release
  runs

``make bench-sweep`` is new in this release. It runs every bench case at
eight core periods from 0.800 to 0.950 ns outside CI. 175 of 176 runs pass,
and the one miss, the special case's ``ERROR[1]`` sweep at 0.950 ns, stands
in ``signoff/pending`` as ``bench_sweep``.

The layout pictures in ``doc/images/`` come from this run. ``make top-final``
and ``make GRADE=1200 top-final`` drew the routed tops (their
``final.png``), which were scaled down to 900 pixels wide with ImageMagick's
``convert -resize``. The pictures of the routed partitions are 700 pixels
wide. They were not compared pixel for pixel with the earlier pictures.

Release 1.5
-----------

Release 1.5 is commit 281b7c2 (record "Release 1.5 sign-off"). Its 1.1 GHz
grade, release 1.4's design unchanged, is signed off. Its 1.2 GHz grade is
not signed off.

The release adds the 1.2 GHz speed grade (0.833 ns). It is release 1.4's
design, the RTL with ``eco/status_error.patch`` applied and the same bench,
implemented again with sign-off configurations of its own,
``dwu_part_1200`` and ``dwu_top_1200``. The late partition port budgets are
derived again, layout repair may use SLVT, and the top's flow builds in the
delay at the root of the ``scan_en`` tree. The outline, the pins, their
order and release 1.4 itself do not change. ``make GRADE=1200`` builds the
grade in folders of its own, ``make signoff`` and ``make handoff`` cover
both grades, and CI runs both grades' flows side by side at 7 threads each.

The grade's layouts closed every limit. The sign-off command still said
SIGNOFF OPEN at both of its levels, and SIGNOFF FAIL in their release runs,
because the locked bench failed its ``core_reset`` run at 0.833 ns from the
race that release 1.6 fixes. A clean ``make signoff THREADS=8`` at 281b7c2,
on a replaced machine, passed 22 of 22 steps in 62 minutes, since the
command exits 0 on SIGNOFF OPEN. A first clean run at f49f5de passed 20 of
22, because ``record`` failed at both grade levels for want of their rows in
``runs/signoff.csv``. CI passed 42 of 42 steps in 22.5 minutes alone and in
32.1 minutes beside ``make signoff``. On the earlier build machine it had
taken 64 and 66 minutes beside ``make signoff`` at 3c87d9b and a1d0dbf.
Before the grade's steps, CI took 28.7 to 39 minutes on the slower machines
of earlier releases.

Closed in this release:

* the 1.2 GHz grade's timing at both levels and flat, in ``func`` and
  ``shift`` at SS, TT and FF, with SLVT at 6.4% and 15.2%, the skew and
  port-register limits, both latencies and the starting utilization
* the static drop of both rails at both levels at the grade's power (top VSS
  1.97% against 2.0%, as the review's scaling had foretold), with the grids
  of release 1.4
* ``scan_en`` hold with its root delay built into the grade's top flow, on
  the top alone and flat (review finding G2)
* the grade's partition port budgets, derived again group by group, in all
  four placed contexts (G3)
* equivalence of both grade netlists with the patched RTL, in the sign-off
  command and in the project's own proof

The grade partition's drop peaks in the top rows of the channels between
the register files, beside the accumulators' east edges. The core's M5
straps stop at the register files' halo, so the row ends there are fed from
one side. Its grid and leaf-buffer placement were kept as release 1.4's.

Release 1.4
-----------

Release 1.4 is commit c250bfb, and it was signed off (record "Release 1.4
sign-off"). One clean ``make signoff THREADS=8`` passed all 11 steps, with
SIGNOFF PASS for the partition and for the released top, and every one of
our own checks passed (``make checks CHECK_STAGE=route`` with 64 targets,
``make port-budgets``, the scan shift simulations and the four-state reset
check). ``signoff run --release`` gave SIGNOFF PASS at both levels, ``make
handoff`` wrote the integrator's views and their checks passed, and
``signoff/pending`` then listed nothing. CI passed 29 steps in 28.7 minutes.
A repeat on a replaced, slower machine passed 11 of 11 in 74 minutes with
every figure equal, and CI took 35 minutes there.

The release adds ``STATUS[3]`` (``error``), which reads 1 exactly when
ERROR, read in the same transfer, has any flag set (interface note, section
"Registers"). It is a functional ECO on release 1.3's released top. The RTL
and bench change is ``eco/status_error.patch``, which make applies to a copy
in ``build/status/src``, while the checked-out ``rtl/`` and ``tb/`` stay
release 1.3's. ``make status-eco`` adds four gates ahead of the
``ahb_hrdata[3]`` port buffer, placed beside their fan-in without moving any
cell, and routes the 16 nets that they touch again.
``signoff/dwu_top_status.toml`` reads the patched copy and holds the layout
to that edit by its frozen check. The ports, pins, pin order, outline, clock
tree and placement are unchanged, and 4 cells are added with none removed,
resized or moved. The ECO's netlist is proved equal to the patched RTL and
shown to differ from release 1.3's at ``ahb_hrdata[3]``. The partition, the
ports, the pin order and the LEF do not change. The four gates do not show
at the scale of the layout pictures, and ``make status-eco`` draws the
released top as ``build/status/final.png``.

Closed in this release:

* ``STATUS[3]``, checked by the patched top bench and top unit bench against
  each ERROR flag (set, cleared by write-1-to-clear, set and cleared in the
  same cycle, cleared by a fabric reset in mid-traffic, and the first read
  after that reset). Release 1.3's bench fails on the patched RTL at two
  STATUS reads, and the patched bench catches eight hand mutants of the new
  bit (``make status-mutants``).
* ``ahb_hrdata[3]`` keeps +601.3 ps of setup at SS and +69.2 ps of hold at
  FF, and every other sign-off slack, drop and power figure equals release
  1.3's.
* ``make signoff``, CI, the scan shift simulation, the four-state check, the
  port budgets, flat timing and the hand-off all take the new released top.

Release 1.3
-----------

Release 1.3 is commit d2105ef, and the design was signed off there (record
"Release 1.3 sign-off"). One clean ``make signoff`` passed all 10 steps,
with SIGNOFF PASS at both levels, also in the release runs, and every own
check passing.

Its released top is the frozen routed top of release 1.2 with the scan
enable hold ECO (``make eco``). One buffer between the ``scan_en`` port and
the root of its tree makes up the 0.4 ps of hold that ``scan_en`` missed at
FF and leaves 10.7 ps (record "Scan enable hold at FF: diagnosis and ECO").
``signoff/dwu_top_eco.toml`` is its configuration and is kept for this
release. From here ``make signoff`` signs off the released top, and
``signoff/dwu_top.toml``, the frozen top alone, is no longer run whole. The
buffer does not show at the scale of the layout pictures.

Closed in this release:

* the hold of ``scan_en`` at FF from the last shift edge to the capture
  edge, +10.7 ps at the early bound of its budget, by the ECO on the routed
  top. Setup keeps 4.9 ns.

Release 1.2
-----------

Release 1.2 is commit af92284, and it was not signed off (record "Release
1.2 sign-off"). The sign-off command passed at both levels, also in the
release runs, but our flat timing of ``scan_en`` missed hold at FF by
0.4 ps. The README of that release said otherwise until the miss was
listed. The layouts are those of release 1.0.

Closed in this release:

* the partition's power and static drop checks, under corrected limits that
  add no power to the register files (78.21 mW, 0.94% VDD and 0.64% VSS
  against 1.0%), and with them the top's levels check
* each partition counted at the power of its own sign-off run in the top's
  power and drop checks, with no power set by hand
* supply connection in every saved database. The top's scan swap leaves no
  flop off the supply nets, so the pre-route drop estimate runs on the
  placed top, and the routed layouts are unchanged.
* the timing of ``scan_en`` from the last shift edge to the capture edge,
  written in the specification (section "Scan enable timing") and measured
  flat at SS and FF

Release 1.1
-----------

Release 1.1 is commit 21c2eb0, and it was not signed off (record "Release
1.1 sign-off", with its correction). The sign-off command passed every check
but the partition's power and static drop checks, which stopped with an
error on the locked limits' register-file power setting of zero. The
partition and the top said SIGNOFF OPEN, and both failed their release runs.
The layouts are those of release 1.0.

Closed in this release:

* the top's share of the static drop on both rails (1.57% VDD, 1.81% VSS),
  with the register files at their model's power
* the test-mode reset bypass mutant, now caught by the bench at the edge
  that the interface note gives, and unit checks that catch every other
  survivor of release 1.0's draw
* the top bench in the project's simulator, where CI runs every top bench
  run
* flat timing at the typical corner, and each clock's insertion delay at SS,
  TT and FF

Release 1.0
-----------

Release 1.0 is commit 5a3d2fd, the first release of both levels routed at
full size, and it was not signed off (record "Clean sign-off"). The
partition passed the sign-off command. The top was open on its VSS share of
the static drop, 2.24% against 2.0%, with the register files counted at
their model's power plus the specification's estimates.

Closed in this release:

* timing of both levels and flat timing across them, in ``func`` and
  ``shift`` at SS and FF, with skew, port-register arrival and both
  latencies
* the partition's port budgets against all four placed contexts
* routing, DRC, LVS, equivalence, gate-level and scan shift simulation, the
  bench, coverage and mutants at both levels
