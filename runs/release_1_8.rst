Release 1.8 repairs
===================

Release 1.8 mends five faults of release 1.7 and lays out both speed grades
again from one RTL. Each fault has a bench case, model test or check that
fails on release 1.7 and passes now. Release 1.7's RTL here is commit
b599389, which holds release 1.7's patched copy in the checked-out tree.

The top-bench lines below come from the bench and case data of commit
4ea30ec, in which each of the four new cases was a run of its own. The
sign-off design check allows twelve runs, so commit 514540e plays the four
cases one after another in one run, ``+test=repairs``, with both clock
domains reset between them. On the same two copies of release 1.7 that run
fails with the same lines, and every older run passes. For the three faults of the top we ran the bench with release
1.7's ``rtl/top`` and the repaired ``rtl/part`` (every other run passes
then), and for the gate slope with release 1.7's RTL throughout.

One-edge core reset
-------------------

``rst_n`` low at one clk edge alone opened ``act_ready``, ``grad_ready`` and
``drain_valid`` again at edge 5, the edge that resets the logic behind them.
``+test=core_pulse`` on release 1.7's top::

  ERROR 58.695 ns: with rst_n low at clk edge 1 alone, the ports opened at edge 5, expected 6 or 7
  ERROR 519.155 ns: wrong drain beat 0 of group 0 in tile 0 of the run: tag got 0000 expected 0000
  ERROR 522.795 ns: ports opened apart after the short core reset (act_ready 1 grad_ready 0 drain_valid 1)
  7 tokens, 3 tiles, 3846 errors
  BENCH FAIL

The edge copies follow the one synchronizer, so a pulse that it sees at one
edge holds them for one cycle, while the flop resets follow a cycle later.
Two more registers, ``west_rst_late`` and ``east_rst_late``, copy the edge
copies a cycle later and also close the three ports. The ready registers'
release path still loads the released edge copy, so a longer pulse opens
the ports at the same edge as before (``+test=core_reset`` passes
unchanged). In the layout the late copies sit in the edge regions beside
the early ones.

Counts after a fabric reset
---------------------------

TILES and TOKENS read 0 at the 4th and 5th ``hclk`` edge after a fabric
reset alone. ``+test=fabric_counts`` on release 1.7's top::

  ERROR 2775.470 ns: TOKENS read at hclk edge 4 after the fabric reset gave 0x00000000, expected 0x00000003
  ERROR 2803.470 ns: TILES read at hclk edge 5 after the fabric reset gave 0x00000000, expected 0x00000002
  3 tokens, 2 tiles, 4 errors
  BENCH FAIL

The ready hold, the held Gray counts and the TILES and TOKENS registers
took the fabric reset. They take none now.

A clear written after the take
------------------------------

A CMD write 0 to 3 clk cycles after a token took the pending clear was
merged into it. ``+test=clear_taken`` on release 1.7's top::

  ERROR 355.470 ns: register 0x008 reads 0x00000005, expected 0x00000002 under mask 0x00000002
  ERROR 844.935 ns: wrong drain beat 0 of group 0 in tile 0 of the run: tag got 0000 expected 0000
  16 tokens, 4 tiles, 4100 errors
  BENCH FAIL

The four-phase request and acknowledge could not tell a write that reached
the core before the take from one after it. Each CMD write now steps a 3-bit
Gray count on ``hclk`` that the core watches (specification, section "Token
tags"). The core marks a clear on every step it sees, and the next token
takes the marker. A level from the fabric gates the marker, so a fabric
reset still drops a pending clear.

After a fabric reset the crossing holds a CMD write until it sees the count
again. We measured that edge once in a short simulation of the reset block
and the crossing alone, not kept in the tree: for resets of one to five
``hclk`` cycles and a CMD write in any cycle from the 3rd to the 10th after
``hresetn`` rose, the count stepped at the 11th edge, as for a write that
ends at the 10th. The simulator has no metastability, so the interface note
gives the 10th or 11th edge.

Gate slope
----------

``om = s*(-1.0) + 1.0`` cancelled to 2\ :sup:`-24` once the Newton steps
stopped ``s`` at 1 - 2\ :sup:`-24`. ``1 - s`` is now formed as
``(d - 1)*s``, and an overflowing ``g*zp`` is held at FLT_MAX in the special
step, so ``om*v`` is zero wherever ``om`` is. The engines have three
registers a column, all busy in the Newton steps, so ``e`` itself is not
kept. The program grows from 25 to 26 instructions: 216 cycles on one engine
and a token every 107 cycles on the pair (``make unit-deriv``), against 128.

The new model tests, on release 1.7's model (``make model-test``)::

  E   AssertionError: (1, 100.0, 1.015625)
  E   AssertionError: (1, 4096.0, 876.0)
  E   AssertionError: (0, 16777216.0, 2.0)
  E   AssertionError: (0, 2147483648.0, 129.0)
  14 failed, 32 passed

The derivative unit bench with its new tokens at large and infinite gates,
on release 1.7's RTL::

  MISMATCH token 18 mode 1: dgate 6e5b505b445b415c3fe93f8d3f823f81 ... expected 3f803f803f803f803f803f803f803f80 ...
  MISMATCH token 24 mode 0: dgate 000053800000492a7fc07f800000737f ... expected 00003f8000003f8000003f8000003f80 ...
  BENCH FAIL: 1210 errors

A first form of the repair without the hold left ``dgate`` NaN in GELU from
``abs(g)`` = 0x552A and at infinite ``g``; the same tests failed on it
(``E AssertionError: (1, '0x552a', 11682311045120.0)``, token 22 all NaN).
``+test=gate_slope`` on release 1.7's RTL::

  ERROR 364.455 ns: gate beat tag 0000 column 7 is 0x3f820000, expected 1.0 within one BF16 unit
  ERROR 366.275 ns: gate beat tag 0080 column 8 is 0x3f830000, expected 1.0 within one BF16 unit
  2 tokens, 2 tiles, 6528 errors
  BENCH FAIL

The case generator also refuses to write ``gate_slope`` from release 1.7's
model (37 columns off 1.0). Every case was generated again from the new
model. The ``edges`` case's far tie, which the old sequence had in
``w*v + s``, is now searched in every add of the sequence and found in
``d = e + 1.0`` at a gate of -17.25.

What the repair leaves: at ``g`` = -inf, ``act`` is ``-inf*0``, so ``dup`` is
NaN and ``stat_nan`` pulses, and a slope below 2\ :sup:`-118` can come out
as zero, because ``s`` is flushed at the clamp of ``t``.

Full scan at the top
--------------------

The top's scan swap kept every flop named ``stage1`` or ``stage2`` as a
plain flop. It keeps only the four of ``u_reset.u_core_sync`` and
``u_reset.u_fabric_sync`` now, and the top's floorplan check fails any
other flop without scan. The check on release 1.7's placed top (built at
a53038f, ``make top-place``)::

  check_top_floorplan: 112 top flops without scan besides the reset synchronizers: u_cdc.u_clear_ack_sync.stage1$_DFF_P_, u_cdc.u_clear_ack_sync.stage2$_DFF_P_, u_cdc.u_clear_request_sync.stage1$_DFF_P_

A first form of the check missed the suffix that synthesis gives flop names
and failed the new top with 0 reset synchronizer flops found (commit
1ebd8a6 mends it). On the new layout::

  check_top_floorplan: 574.1 x 143.4 um, 725 pins, 65 chains whole, 6813 top scan flops on them, 4 reset synchronizer flops without scan

Spare sites in the partition
----------------------------

The first layout of the repaired RTL at 1.2 GHz left the partition's spare
stage with no site clear for a scan flop within 42 um of some cells in the
middle of the bottom rows::

  clear_site_bound sdfh 42.07
  coverage grid 43.36 final 43.36 beyond 4576 repairs 2

The partition now keeps a box of four rows and 3.24 um free of cells and M2
wires at each grid point from its first placement on, and the spare stage
releases exactly those boxes (``flow/spare_sites.tcl``). On the same RTL::

  clear_site_bound sdfh 15.23
  coverage grid 18.36 final 18.36 beyond 0 repairs 0

Setup slack at the partition's final stage went from +1.1 to +12.5 ps at
1.2 GHz. At 1.1 GHz the partition, which had missed at 29.40 um since
release 1.7, comes to 18.28 um.

Tie nets at the 1.1 GHz top
---------------------------

On the top built on those partitions, the spare stage stopped with three
router violations between the two tie nets of one cluster::

  violation type: Lef58EolKeepOut
  	srcs: net:spare_c65_hi net:spare_c65_lo
  	bbox = (411.3590, 82.6920) - (411.3850, 82.6920) on Layer M2

The cluster's TIEHI abutted its NOR2, whose inputs are tied low. Routing
the two nets again alone gave the same result three times, and mirroring
both tie cells gave 16 violations. Where only the two tie nets of a cluster
are left with violations, the stage now swaps the cluster's two tie cells,
which have the same size, and routes both nets again once::

  spare: route 1 leaves violations between the tie nets of spare_c65, tie cells swapped
  spare: 878 spares, 105.705 um2, 178 tie nets, 627 fill cells taken out, 0 other nets rerouted

Static drop of the 1.2 GHz partition
------------------------------------

The sign-off run of the 1.2 GHz partition on those layouts (``signoff run
--record``, before the change below) failed its drop check::

  FAIL  ir           1 of 2 items passed, 672 s
        fail drop/VDD: 1.1477 % (at most 1), 8.03 mV at clkbuf_leaf_85_clk (116.532, 50.76)

Two ``BUFx16f`` leaf buffers sat side by side at the start of the top row
beside a register file's halo, 2.6 um from the nearest M5 strap, so their
branches' current ran along the 18 nm M1 and M2 rails. The tree stage now
moves every tree buffer along its row onto the nearest M5 strap that crosses
the row, before the repair and the legal placement (885 buffers at 1.2
GHz). ``signoff run --only ir`` on the rebuilt partition::

  drop/VDD: 0.45914 % (at most 1), 3.21 mV at _44770_ (45.792, 50.22)
  drop/VSS: 0.35471 % (at most 1), 2.48 mV at u_act_buffer.u_act_buf_0.u_macro (136.436, 37.728)

The partition's final stage then gave setup +15.0 ps and hold +5.2 ps (+12.5
and +10.0 before). The tops built on the new partition views took other
spare counts (868 and 858 against 878 and 838), and their goals follow.
The figures in ``runs/signoff.csv`` were written before this change, and
the clean run below is held to them within 2%.

Bench races in the clock sweep
------------------------------

``make bench-sweep`` on the first bench of this release failed three runs::

  0.800    base         14       1
    base_0.800 FAIL test=special
  0.820    base         14       1
    base_0.820 FAIL test=clear_taken
  0.950    base         14       1
    base_0.950 FAIL test=special

At 0.820 ns the reads of ``clear_taken`` ended just after an ``hclk`` edge
that fell on a clk edge, and the stream drove a beat in that time step, so
the design took it without the bench counting it and the stream ran a beat
behind. The stream now steps to the next clk edge and fails a beat offered
at a clk edge. The ``special`` case's ``ERROR[1]`` sweep aimed every write
at the first NaN token's arrival edge, which moves by one ``hclk`` edge with
the phase of a token's last beat. It now holds each later NaN token until
its last beat falls at the first token's phase, and fails a token that does
not. The sweep then passed 120 of 120 runs, and the row ``bench_sweep``
left ``signoff/pending``.

Release 1.8 sign-off
--------------------

One clean ``make signoff THREADS=8`` ran at db0cd08 from an empty ``build/``
and ``HOME`` (26 of 26 steps passed in 80 minutes). ``signoff run --release`` then ran on each level in
the same clone, each into a folder of its own (the partition of each grade first, each top after its partition's clean run).

======================  ==================  ==================
Level                   Clean run           ``--release``
======================  ==================  ==================
``dwu_part``            PASS, 29 passed     PASS, 29 passed
``dwu_top``             PASS, 30 passed     PASS, 30 passed
``dwu_part_1200``       PASS, 29 passed          PASS, 29 passed
``dwu_top_1200``        PASS, 30 passed          PASS, 30 passed
======================  ==================  ==================

Our own checks passed 64 of 64 at 1.1 GHz and 64 of 64 at 1.2 GHz, with the spare
coverage, the chain checks on the final layouts and the port budgets. The
figures of each grade stand in the README's targets table. Against release
1.7's clean run:

===============================  =================  =================  =================  =================
Figure                           1.1 GHz, 1.7       1.1 GHz, 1.8       1.2 GHz, 1.7       1.2 GHz, 1.8
===============================  =================  =================  =================  =================
Setup, partition / top (SS)      +18.6 / +5.4 ps    +28.6 / +18.2 ps   +18.4 / +19.3 ps   +17.9 / +10.7 ps
Hold, partition / top (FF)       +9.6 / +11.4 ps    +6.4 / +14.2 ps    +5.4 / +10.4 ps    +7.5 / +9.5 ps
Flat setup (SS), hold (FF)       +7.1, +9.6 ps      +13.6, +10.1 ps    +17.6, +5.4 ps     +17.7, +7.5 ps
Core skew (SS, flat)             36.5 ps            31.4 ps            55.2 ps            50.1 ps
Drop VDD, partition / top        0.94 / 1.57%       0.38 / 1.58%       0.86 / 1.71%       0.46 / 1.71%
Drop VSS, partition / top        0.64 / 1.81%       0.33 / 1.83%       0.73 / 1.97%       0.35 / 1.98%
Power, partition / top           78.21 / 324.39 mW  78.87 / 327.10 mW  85.06 / 353.61 mW  85.36 / 354.80 mW
Spare reach, partition / top     29.40 / 19.98 um   18.52 / 19.93 um   19.84 / 22.55 um   18.44 / 19.95 um
Spares, partition / top          972 / 888          972 / 868          1,044 / 858        972 / 858
Top scan flops on chains         6,679              6,813              6,679              6,813
===============================  =================  =================  =================  =================

The top has 134 more scan flops than in release 1.7. Besides the crossing
synchronizers' flops, which were plain before, they hold the late reset
copies and the new registers of the clear crossing, less the request and
acknowledge that it no longer has. The partition's drop fell with its tree buffers on the straps. We did not
trace the partition's setup gain to one of this release's changes.

