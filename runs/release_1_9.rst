Release 1.9 repairs
===================

Release 1.9 mends one fault of release 1.8 in the clear crossing and lays
out both grades' tops again. The partition's RTL did not change, and its
layouts came out byte-equal to release 1.8's.

A CMD write just after a fabric reset
-------------------------------------

Release 1.8 held a CMD write that ended in the first cycles after a fabric
reset and stepped the clear count only at the 10th or 11th ``hclk`` edge
after ``hresetn`` rose. A token taken at the 4th ``clk`` edge after the
write's data phase then carried no clear, and it was accumulated onto the
token before it instead of starting the tile again.

The cause was ``clear_live``, the level that gates the marker in the core.
The register reset cleared a wait count that started only when the reset
ended, and ``clear_live`` rose when it reached six. That wait let the core
see the count's return to zero after a long reset, but the return came two
cycles after ``clear_live`` fell, long before a long reset ends, and a short
reset did not return the count at all.

``clear_live`` now follows the synchronized fabric reset itself. It falls
one cycle ahead of the register reset and rises at the edge at which the
register block leaves reset, so the first write after a reset steps the
count at the end of its own data phase. The count returns to zero only in a
reset that holds ``clear_live`` low for two cycles, at least one cycle
before ``clear_live`` rises. The STATUS echo of the marker keeps the old
wait of seven edges (``clear_echo_live``), because a marker that the reset
drops takes that long to come back as zero. A fabric reset still drops a
pending clear, two CMD writes before a token still make one marker, and a
write that reaches the core after the take still makes a new one.

The new case ``reset_clear`` of ``+test=repairs`` gives 28 two-token tiles.
Each takes token A, holds ``hresetn`` low at 1 to 7 ``hclk`` edges, makes a
CMD write, and offers token B so that its first beat is taken at the 4th
``clk`` edge after the write's data phase ends. On release 1.8's RTL (commit
db0cd08, the bench of commit 11c2b22) the run fails 26 of the tiles, and
the four older cases of the run pass::

  17401.525 ns: case reset_clear: 56 tokens, 28 tiles
  17986.605 ns: hresetn low at 1 hclk edges, CMD write ended at edge 6 after the rise, first beat at clk edge 4 after it
  ERROR 19253.325 ns: tile 0 drained with 1024 of its 1024 beats wrong
  29148.665 ns: hresetn low at 7 hclk edges, CMD write ended at edge 6 after the rise, first beat at clk edge 4 after it
  ERROR 30415.385 ns: tile 6 drained with 1024 of its 1024 beats wrong
  30996.875 ns: hresetn low at 1 hclk edges, CMD write ended at edge 4 after the rise, first beat at clk edge 4 after it
  ERROR 32264.505 ns: tile 7 drained with 1024 of its 1024 beats wrong
  53256.385 ns: hresetn low at 1 hclk edges, CMD write ended at edge 9 after the rise, first beat at clk edge 4 after it
  ERROR 54523.105 ns: tile 19 drained with 1024 of its 1024 beats wrong
  55116.425 ns: hresetn low at 1 hclk edges, CMD write ended at edge 10 after the rise, first beat at clk edge 4 after it
  56974.645 ns: hresetn low at 6 hclk edges, CMD write ended at edge 4 after the rise, first beat at clk edge 4 after it
  ERROR 58241.365 ns: tile 21 drained with 1024 of its 1024 beats wrong
  56 tokens, 28 tiles, 26650 errors
  BENCH FAIL

The two tiles that pass there have the write ending at edge 10, where
release 1.8 already stepped the count. With the expected data changed to A
and B accumulated together, release 1.8 drained every tile as expected,
which confirms the cause. On the mended RTL the run passes with every beat
taken at the 4th edge, and all twelve bench runs pass.

Setting the wait to zero alone would not have served. The one-edge cases
then pass, but a write whose data phase is held through a reset of three or
four cycles still steps a cycle late, because ``clear_live`` would rise
only at the edge at which that write completes.

Left open: the orders of ``clear_live`` against a count change one
``hclk`` cycle apart rest on the ``hclk`` period being more than two
``clk`` periods. The simulator has no metastability, so the bench checks
them only with the synchronizers taking the earlier edge.

Chain ends of the 1.2 GHz top
-----------------------------

The first clean ``make signoff THREADS=8`` of this release, at 40ef2c2 from
an empty ``build/`` and ``HOME``, passed 25 of 26 steps. SIGNOFF PASS came
at all four levels, and the 1.2 GHz top's chain check failed::

  check_top_floorplan: chain 41 ends on u_cdc.u_mode_sync.stage1$_DFF_P_, away from the west scan pins
  chains_final_1200            FAIL (exit 2)       0.2 min  build/steps_signoff/chains_final_1200.log

The stitch takes each chain's head and tail from the free registers nearest
to its scan pins, once placement has spread the cells. On the new 1.2 GHz
top it took the first stage of the mode synchronizer at 25.5 um from the
west edge, and legalization moved it to 30.7 um, past the 30 um that the
floorplan check allows. It was also a synchronizer's first stage, which the
plan keeps off the chain ends and which the check did not look for.

The stitch now takes ends only from registers within 22 um of the edge, and
never a first stage, and the check fails a chain that ends on one (seen on
the layout of 40ef2c2, where it gave a second line for chain 41). On the
1.1 GHz top every end had been taken within 20.2 um and none on a first
stage, so its layout did not change (its final DEF equals the first clean
run's). The 1.2 GHz top was stitched and laid out again, with 898 spares and
182 tie nets (858 and 174 before), and its figures were recorded again at
6945dab.

Release 1.9 sign-off
--------------------

One clean ``make signoff THREADS=8`` ran at e332976 from an empty
``build/`` and ``HOME`` and passed 24 of 26 steps in 72 minutes. Its sign-off
run of the 1.2 GHz top stopped after five minutes with exit 137, when the
kernel's out-of-memory killer took it while the release runs of the grade's
partition and top ran beside it, and ``make GRADE=1200 checks
CHECK_STAGE=route``, which reads that run, failed with it::

  signoff_top_1200             FAIL (exit 137)     5.0 min  build/steps_signoff/signoff_top_1200.log
  Out of memory: Killed process 21920 (python3) total-vm:13237216kB, anon-rss:8145208kB

Both steps were then run again in the same clone with nothing else beside
them. The sign-off run said SIGNOFF PASS with 30 passed, its recorded
figures compared equal, and the checks passed 64 of 64. ``signoff run
--release`` ran on each level in the same clone, each into a folder of its
own.

======================  ==================  ==================
Level                   Clean run           ``--release``
======================  ==================  ==================
``dwu_part``            PASS, 29 passed     PASS, 29 passed
``dwu_top``             PASS, 30 passed     PASS, 30 passed
``dwu_part_1200``       PASS, 29 passed     PASS, 29 passed
``dwu_top_1200``        PASS, 30 passed     PASS, 30 passed
                        (run again)
======================  ==================  ==================

Our own checks passed 64 of 64 at each grade, with the spare coverage, the
chain checks on the final layouts and the port budgets. The four final DEFs
equal those of the flow runs from which the pictures, the fill lists and
``make handoff`` (7 of 7 view checks at each grade) were made. Against
release 1.8's clean run:

===============================  =================  =================  =================  =================
Figure                           1.1 GHz, 1.8       1.1 GHz, 1.9       1.2 GHz, 1.8       1.2 GHz, 1.9
===============================  =================  =================  =================  =================
Setup, partition / top (SS)      +28.6 / +18.2 ps   +28.6 / +85.1 ps   +17.9 / +10.7 ps   +17.9 / +17.6 ps
Hold, partition / top (FF)       +6.4 / +14.2 ps    +6.4 / +8.9 ps     +7.5 / +9.5 ps     +7.5 / +10.2 ps
Flat setup (SS), hold (FF)       +13.6, +10.1 ps    +28.5, +8.9 ps     +17.7, +7.5 ps     +17.7, +7.5 ps
Core skew (SS, flat)             31.4 ps            48.9 ps            50.1 ps            47.5 ps
Scan enable hold, flat FF        +17.2 ps           +6.8 ps            +21.0 ps           +20.9 ps
Drop VDD, partition / top        0.38 / 1.58%       0.38 / 1.58%       0.46 / 1.71%       0.46 / 1.71%
Drop VSS, partition / top        0.33 / 1.83%       0.33 / 1.83%       0.35 / 1.98%       0.35 / 1.98%
Power, partition / top           78.87 / 327.10 mW  78.87 / 327.07 mW  85.36 / 354.80 mW  85.36 / 354.97 mW
Spare reach, partition / top     18.52 / 19.93 um   18.52 / 19.60 um   18.44 / 19.95 um   18.44 / 19.87 um
Spares, partition / top          972 / 868          972 / 878          972 / 858          972 / 898
===============================  =================  =================  =================  =================

The partitions' figures are release 1.8's, since their layouts did not
change. We did not trace the 1.1 GHz top's setup gain, or its larger flat
skew, to one change of the top's RTL.

Not run for this release: ``make spare-trial``, ``make status-mutants`` and
the probes of releases 1.3 to 1.7's ECOs, which run at earlier commits.
