Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Every fault below was shown with a failing
case, and the design in the specification carries the fix. R13 to R18 came
from a second reading of the plan, after the fixes of the first, and R19 to
R24 from a reading of the changed architecture with the specification and the
interface note. R25 came from our own flat timing of the routed layout,
R26 and R27 from a reading of the release 1.4 change (``STATUS[3]``) with the
interface note, and R28 from the grade's failing bench run. G1 to G5 came from
a reading of the plan for the 1.2 GHz speed grade against its budgets, with
the locked limits and release 1.4's measured figures. Their checks run on the
grade's own configurations (``dwu_part_1200`` and ``dwu_top_1200``), whose
results stand in the grade's release record. The figures in their last column
come from the grade's first placed and routed layouts. S1 to S5 came from a
reading of the plan's spare cells against the sign-off command's frozen
checks and the released flow's fill and ECO scripts. Their figures come from
the first runs on the spare layouts (commit 52c5686, record "Trial metal-only
ECO on the spare cells" for S4) and stand in release 1.7's record. S6 and
S7 came from the first layouts of release 1.8. F1 to F5
came from a reading of release 1.7 against the requirements and the
interface note. Each has a bench case, model test or check that fails on
release 1.7, and the failing lines stand in the record "Release 1.8
repairs". F6 came from a reading of release 1.8 against the interface note,
and its case's failing lines on release 1.8 stand in the record "Release 1.9
repairs".

Bench runs are named by their plusargs (``+test=NAME``), and our own checks
by their make targets. Each passing item names the last run that passed
it. "Sign-off c250bfb" is the clean ``make signoff`` of release 1.4 at commit
c250bfb (run record "Release 1.4 sign-off"), in which the sign-off command
said SIGNOFF PASS at both levels, the top being the released top with the
scan enable hold ECO and the STATUS error ECO, its bench the patched top
bench on the patched RTL, and our own checks all passed.
Its bench checks run every plusarg named here. "Sign-off 4dbf398" is the
clean ``make signoff`` of release 1.6 at commit 4dbf398 (run record
"Release 1.6 sign-off"), which said SIGNOFF PASS at both levels of both
grades. "CI" is a step of ``make test``, which runs on every
landing and keeps no run record of its own. Figures and checks
from the flow are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Gate and up rows read together left the partition one after the other
       on one 256-bit path, so the up beat took 7 cycles with no contention.
       With all four partitions draining through a port of one beat a cycle
       and round-robin merges, six of every eight beats reached the port
       register 8 to 13 cycles after their reads, against a limit of 7.
     - serious
     - An eight-cycle drain frame sent to all partitions with equal latency.
       Partition ``p`` owns port cycles ``8r+2p`` and ``8r+2p+1`` and reads
       the gate row in the first, the up row in the second. Taps and merges
       are fixed-slot multiplexers, and a FIFO ahead of the port register
       holds beats in flight.
     - * ``make latency`` on the routed levels: 6 cycles for a beat that passes
         the FIFO and 7 for one that waits in it with ``drain_ready`` low
         (sign-off c250bfb)
       * ``+test=backpressure`` (sign-off c250bfb)
   * - R2
     - Partition ``p`` gets its gradient beats ``4p`` cycles after partition
       0, so the partitions run at least 12 cycles apart. A mode write between
       their latches gave SwiGLU on columns 0 to 15 and GELU on 16 to 31 of
       one tile. A clear in the same gap made two partitions drain tile ``n``
       and two discard it, so the port saw 512 beats of each of two tiles.
     - serious
     - Ingress samples mode and clear once, at a token's first beat, and
       sends them with the token on the broadcast. The engines wait for the
       tag, and the partitions latch nothing themselves.
     - * ``+test=clear_mode`` (one mode per tile, 1,024 beats per tile, with
         ``grad_valid`` gaps) (sign-off c250bfb)
       * ``+test=gelu`` (sign-off c250bfb)
       * ``+test=random`` (sign-off c250bfb)
   * - R3
     - With two raw slots freed only when a token retired, eight columns at
       one per 16 cycles (113 cycles plus the pipeline's latency) and a refill
       of about 21 cycles gave at least 139 cycles a token against 128.
     - serious
     - A shadow bank holds the next token's coefficients, and a raw slot is
       freed once its columns have entered the engine.
     - * ``+test=workload`` (``token_cycles`` of 128) (sign-off c250bfb)
       * ``+test=backpressure`` and ``+test=edges`` (gradient beats late or
         held back) (sign-off c250bfb)
       * ``make unit-deriv`` (a token every 107 to 108 cycles) (CI)
   * - R4
     - With, say, 95,000 cells at ``LANES`` = 8 and 58,000 at 4, the rule
       "nearest 70,000" picks 4, and a token then takes 256 cycles against a
       locked goal of 128.
     - serious
     - In part. The goal is restated as 1024/``LANES`` for the value the
       first synthesis sets. The rule stays as the requirements give it, and
       a partition above about 110,000 cells forces a lower value.
     - * record "First synthesis and sizing", not repeated since
       * goal ``bench_token_cycles`` against ``+test=workload`` (128) (sign-off
         c250bfb)
   * - R5
     - ``rst_n`` falls between edges with ``act_valid`` and ``act_ready``
       high. ``act_ready`` stays high to the next edge, where the sender
       counts a beat that the reset drops.
     - serious
     - Every ready and valid output is forced low by the synchronized reset
       before the logic behind it is reset.
     - * ``+test=core_reset`` (sign-off c250bfb)
       * ``make unit-top`` (edges counted from the fall) (CI)
   * - R6
     - A write whose address phase comes just after ``hresetn`` rises is
       taken by registers still held in reset, with ``ahb_hreadyout`` high
       and OKAY, so the write is lost.
     - serious
     - Address-phase registers without reset, and ``ahb_hreadyout`` held low
       for a data phase that begins in reset until the reset ends.
     - * ``+test=fabric_reset`` (write in the first cycle, read back) (sign-off
         c250bfb)
       * ``+test=fabric_reset`` and ``+test=ahb`` (the edge at which that write
         ends, 4th in functional operation and 3rd in test mode) (CI)
   * - R7
     - With one feed point a bump on a 50 um pitch and 1.2 to 2 W/mm\
       :sup:`2` (the macros alone give 0.89 over the built die), the top's
       drop is expected above its 2.0% share.
     - serious
     - Feed points along the M9 straps under each bump pad, and the M8 and
       M9 straps sized from the first workload power before they are frozen.
     - * Sign-off IR check of the top with the workload's power
         (sign-off c250bfb)
       * Sign-off IR check of the partition with the workload's power
         (sign-off c250bfb)
       * ``make ir-sum`` (sign-off c250bfb)

       At the register files' model power the top reads 1.57% (VDD) and
       1.81% (VSS), the partition 0.94% and 0.64%, and the sums are 2.51%
       and 2.46% (record "Release 1.2 sign-off").
   * - R8
     - The catch-all port budget has no mode, so in ``func`` a ``scan_out``
       fed by a chain ending 490 to 650 um from the west pins needs about
       575 ps against 515 ps.
     - serious
     - Every chain starts and ends at top flops beside the west-edge scan
       pins, and ``scan_out`` is gated by ``scan_en``.
     - * Sign-off timing of the top in ``func`` (sign-off c250bfb)
       * ``make scan-top`` (``scan_out`` low while ``scan_en`` is low)
         (sign-off c250bfb)
   * - R9
     - Port registers must arrive within 45 ps of their mean. With about 230
       west and 275 east port registers, a 100 ps end-to-end difference puts
       the west group 55 ps off, inside the 120 ps skew limit but outside
       that window.
     - minor
     - Both ends are fed from matched branches at the die center.
     - * ``make flat-timing`` in both modes at SS and FF (west 5.6 ps, east
         5.6 ps from the mean at SS) (sign-off c250bfb)
       * sign-off clock check of the top (sign-off c250bfb)
   * - R10
     - ``x = c = 2^64`` with ``acc = -FLT_MAX`` gives infinity if the product
       is rounded to FP32 first and 2\ :sup:`104` if only the sum is rounded.
       A subnormal product flushed early or late gives different signs of
       zero.
     - minor
     - The product is exact with a widened exponent, and only the sum is
       rounded and flushed.
     - * ``make model-test`` (CI)
       * ``+test=special`` (sign-off c250bfb)
       * ``+test=edges`` (sign-off c250bfb)
   * - R11
     - A register behind a clock gate whose enable is "beat arrives" gets no
       edge in reset, so from a random start a slot can read full.
     - minor
     - Every clock gate's enable includes its domain's reset.
     - * ``make xcheck`` (CI), first recorded in "Four-state
         reset check"
       * sign-off's gate-level bench runs from random starts (sign-off c250bfb)
       * ``make unit-part`` (every clock gate of the partition open while
         ``rst_n`` is low) (CI)
   * - R12
     - The cell ceilings (140,000 and 60,000) let a partition of 150,000
       cells pass the size check, which the sign-off run cannot fit on this
       machine.
     - serious
     - None. The ceiling is kept because synthesis settings alone move the
       count by half. The machine's fit is enforced by the sizing rule of R4.
     - * record "First synthesis and sizing" (42,047 cells), not repeated since
       * sign-off size check of the partition (sign-off c250bfb)
   * - R13
     - ``drain_ready`` low stopped the drain frame. A receiver that waits for
       ``drain_valid`` before raising ``drain_ready`` then never sees a beat,
       and the drain hangs.
     - serious
     - The frame advances on FIFO credit, so beats reach the port with
       ``drain_valid`` high while ``drain_ready`` is low.
     - * ``+test=backpressure``, whose receiver waits for ``drain_valid``
         (sign-off c250bfb)
       * ``+test=random`` (sign-off c250bfb)
   * - R14
     - The synchronized reset asserted asynchronously and forced ready and
       valid low at any phase of ``clk``, so running neighbours saw those
       outputs fall close to their own sampling edge.
     - serious
     - Assertion is synchronized too, and the outputs fall one cycle before
       the flops are reset.
     - * ``+test=core_reset`` (sign-off c250bfb)
       * ``+test=fabric_reset`` (sign-off c250bfb)
       * ``make unit-top`` (CI)
   * - R15
     - A tile took its mode from the first token after ``act_last``. A clear
       in mid-tile with a new mode restarted the tile in the abandoned tile's
       mode.
     - serious
     - A token that carries a clear starts the tile, and its own tag's mode
       applies until ``act_last``.
     - * ``+test=clear_mode`` (sign-off c250bfb)
       * ``make model-test`` (CI)
   * - R16
     - A write whose address phase was taken just before the synchronized
       fabric reset asserted was held through the reset by
       ``ahb_hreadyout`` low and then committed after it.
     - serious
     - A data phase still open when the synchronized reset asserts is
       dropped. It ends after the reset with OKAY and no effect.
     - ``+test=fabric_reset`` (sign-off c250bfb)
   * - R17
     - On release, outputs gated by the synchronizer alone rise one cycle
       before the flops leave reset, which are reset from one stage later. A
       beat taken in that cycle reaches logic still in reset and is lost.
     - serious
     - Outputs are held low until the later reset stage has also released,
       so the first transfer lands on running logic.
     - * ``+test=core_reset`` and ``+test=fabric_reset``, each with an access
         in the first cycle after the reset ends (sign-off c250bfb)
       * ``make unit-top`` (edges counted from the rise) (CI)
   * - R18
     - A partition starts a tile only after draining the last, which takes
       at least 1,024 cycles. Tiles of 8 tokens then average about 256
       cycles a token against 128.
     - minor
     - None. Each set has one copy of its accumulators, and the requirements
       fix the macro count. The 128-cycle figure holds within a tile, and the
       interface note defines ``token_cycles`` that way and states the cost
       of a tile boundary.
     - ``+test=workload`` (sign-off c250bfb)
   * - R19
     - ``rst_n`` had two synchronizers, one for the drain port and one for
       everything else. A short or edge-aligned pulse could resolve low in one
       and high in the other, so the drain units ran on while the partitions
       swept, cutting a tile short with no sign of a reset, or reset alone and
       dropped beats.
     - serious
     - One core synchronizer at the die center. Each edge's ports are gated
       by a plain register copy of its output beside that edge
       (``west_rst``, ``east_rst``), and every flop reset is one stage after
       those copies.
     - * ``make unit-top`` (edges counted from the fall and the rise) (CI)
       * ``+test=core_reset`` (sign-off c250bfb)
       * ``make xcheck`` (CI)
   * - R20
     - The east port was said to be out of reach of a gate from the die
       center within its budget, while the west ports were gated over the
       same distance. Either the west gate missed its budget or the second
       synchronizer was not needed.
     - serious
     - As R19. Both edges are gated from a copy beside them, and neither gate
       crosses the die.
     - Sign-off timing of the top in ``func``, at both edges (sign-off c250bfb)
   * - R21
     - The documents did not say which mode a later token of a tile carries,
       so a tag could be read as the register's mode at that token.
     - minor
     - The specification states that ingress holds the tile's mode from its
       first token and sends it in every tag of the tile, and that each engine
       takes the mode of its own token's tag. The RTL does both.
     - * ``+test=clear_mode`` (sign-off c250bfb)
       * ``make unit-top`` (tags of every token) (CI)
   * - R22
     - CTRL and CMD written back to back cross in separate synchronizers. If
       the mode resolves a cycle late and the clear request early, the
       clear-marked token carries the old mode and the restarted tile runs
       in it.
     - minor
     - Software writes CTRL before CMD. The core's mode is synchronized back,
       and the clear request waits until it matches CTRL.
     - ``make unit-top`` (CTRL and CMD back to back, token offered at each of
       12 edges after) (CI)
   * - R23
     - A data phase open when the fabric reset asserted held
       ``ahb_hreadyout`` low for the whole reset, against the bus rule. An
       ERROR response whose first cycle had been given ended with OKAY when
       the reset asserted before its second.
     - minor
     - A data phase taken before the reset asserted ends at once with OKAY,
       no effect and zero read data. Only one taken during the reset waits
       for its end. The second ERROR cycle keeps ``ahb_hresp`` high.
     - * ``make unit-top`` (read open at the reset, ERROR across the reset,
         write offered as ``hresetn`` rises) (CI)
       * ``+test=fabric_reset`` (sign-off c250bfb)
   * - R24
     - The specification said the drain FIFO is bypassed while empty, which
       would overwrite a port register still held by ``drain_ready`` low.
       It did not say what the frame's credit counts.
     - minor
     - The specification states the bypass condition (FIFO empty and the port
       register empty or taken in that cycle) and that the credit reserves
       two beats a slot at issue and frees them at the final merge or when
       they leave the FIFO.
     - * ``+test=backpressure`` (sign-off c250bfb)
       * ``make unit-top`` (random and long drain stalls) (CI)
   * - R25
     - ``scan_en`` changed at the early bound of its budget, the mean core
       clock arrival across both levels, reached five top flops of
       ``u_ingress`` near the west pin 0.4 ps too early for hold at FF: they
       are clocked 65 ps after the mean, and the tree reaches them in
       78.7 ps. The top's flow timed the tree only on the top alone, whose
       budget reference lies 17.3 ps later, and read +17.8 ps.
     - minor
     - An ECO on the frozen routed top puts one ``BUFx2_ASAP7_75t_R`` between
       the port and the root of the tree, which delays every ``SE`` pin by
       about 11 ps at FF; hold is +10.7 ps at FF and setup keeps 4.9 ns at
       SS (record "Scan enable hold at FF: diagnosis and ECO").
     - * ``make flat-timing``, session ``enable`` at FF and SS (sign-off
         c250bfb)
       * ``make eco``, flat ``scan_en`` timing on the flow's extraction (CI)
       * sign-off frozen check and goals of release 1.3's released top
         against the frozen top (release 1.3's clean run at d2105ef, record
         "Release 1.3 sign-off")
   * - R26
     - ``STATUS[3]`` (release 1.4) held in a register of its own, set from
       the ERROR flags' next state, would lag ERROR by one cycle: the read
       in the transfer right after a write-1-to-clear of the last flag
       would still give 1.
     - major
     - The bit is formed in the read path from the ERROR flags themselves,
       with no register, so STATUS and ERROR read in the same transfer
       always agree. No flop is added, so the scan chains and the clock
       tree of the ECO stay as they are.
     - * ``+test=ahb``, ``+test=special``, ``+test=fabric_reset`` (the
         read right after each clearing write) (sign-off c250bfb)
       * ``make status-unit`` (CI)
   * - R27
     - A set and a clear of ``ERROR[2]`` in the same cycle cannot be made:
       the flag is set in the first cycle of an error response, and a write
       to ERROR commits only in an OKAY data phase of the same slave.
       A bench check of "the set wins" for that bit can therefore never
       fire.
     - minor
     - None needed in the design. The benches check the nearest cases (an
       error response right before and right after the clearing write) and
       check the same-cycle case for ``ERROR[0]`` and ``ERROR[1]``, whose
       flags arrive through the crossing, by sweeping the clearing write
       across the flag's arrival.
     - * ``+test=ahb`` (sweep of ``ERROR[0]``) and ``+test=special``
         (``ERROR[1]``) (sign-off c250bfb)
       * ``make status-unit``, full sweeps of both core flags (CI)
   * - R28
     - ``+test=core_reset`` at 0.833 ns: the bench's ``ahb_write`` and
       ``ahb_read`` filled slot 0 before ``ahb_run`` waited for the bus, so
       the ``STATUS`` poll that the core reset leaves running overwrote a
       ``CTRL`` write whose address phase was already out. The write's data
       phase carried the read filler 0xBAD00000, mode 0 was selected, and
       every later token was computed in the wrong mode. At 0.909 ns the
       overwrite came before the address phase, so the write went out as a
       ``STATUS`` read. ``CTRL`` already held the value, and the lost write
       went unseen.
     - serious
     - A fault of the bench, not of the design. Every caller takes the bus
       before it fills a slot and gives it back after it has read the
       results. The slots close when a run starts and stay closed until the
       bus is given back, and a fill in that span fails the run. No check,
       stimulus or period of the bench changed.
     - * the guard, on release 1.5's order with the guard added:
         ``+test=core_reset`` fails at 0.833 ns at the overwrite (record
         "Release 1.6 sign-off")
       * every bench run at 0.909 and 0.833 ns on the RTL and on both
         netlists, at every level of both grades (sign-off 4dbf398, record
         "Release 1.6 sign-off")
       * ``make bench-sweep``, eight periods from 0.800 to 0.950 ns (record
         "Release 1.6 sign-off")
   * - G1
     - At 1.2 GHz the partition's VDD drop, worst at a clock leaf buffer,
       scales from 0.94% to about 1.03% against its 1.0% share. The top's
       VSS drop, which follows the partitions' power at about 0.023% a
       milliwatt, goes from 1.81% to about 1.98% against 2.0%. M8 and M9
       are at the deck's widest, and no re-split of the shares closes both
       (1.03% + 1.98% = 3.01%).
     - serious
     - The partition's power growth is held to what timing needs: SLVT and
       sizing only on paths that need them, clock gating kept. Both levels'
       drop was estimated at the grade's power on the first placed layouts
       before the grids were kept as release 1.4's, and each level's drop
       is judged by its own sign-off check.
     - * own estimate on the grade's first placed layouts, ``make
         GRADE=1200 CHECK_STAGE=place ir-sum`` (partition 1.02% VDD and
         1.08% VSS, top 0.78% and 1.05%)
       * sign-off IR check of ``dwu_part_1200`` (first routed partition
         0.715% at 85.85 mW) and of ``dwu_top_1200``
       * ``make checks``, ``ir_sum`` (summed drop of both rails)
   * - G2
     - The top's flow times ``scan_en`` against the top register nearest
       the top's mean, 17.3 ps later at FF than the mean over both levels
       (release 1.2: +17.8 ps on the top alone, -0.4 ps flat). A grade top
       rebuilt without release 1.3's root buffer can pass its flow and miss
       hold flat.
     - serious
     - The grade's top builds two ``BUFx2_ASAP7_75t_R`` between the port
       and the trunk of the tree (``SCAN_EN_ROOT_BUFFERS=2``). Top-alone
       hold at FF is held to 17.3 + 10 = 27.3 ps, release 1.2's difference
       plus the margin of release 1.3's ECO, and the flat enable sessions
       gate the grade.
     - * ``make GRADE=1200 enable-top-alone`` (first routed top 39.7 ps
         against 27.3 ps)
       * flat enable sessions at SS and FF (first routed top 83.8 ps and
         13.3 ps), at FF in CI and at both corners in ``make signoff``
   * - G3
     - The partition's port budgets are absolute, so at 0.833 ns its side of
       every port path loses the full 76 ps. Projected at SS in ``func``:
       ``scan_in`` -45.2 ps, ``scan_out`` -15.0 ps, ``rst_n`` -5.6 ps. The
       top's ``scan_out`` context was 568.4 ps against 570 ps, so the top
       had no room to give either.
     - serious
     - The late budgets are derived again from the grade's first three
       routed tops, each the worst context of its group plus 25 ps, rounded
       up to 5 ps, with 50 ps more for the top where the partition keeps
       over 150 ps, so the 76 ps is shared group by group (for example
       drain out 300 to 440 ps, status 390 to 290 ps, ``scan_out`` 570 to
       535 ps).
       The early budgets stay release 1.4's.
     - ``make GRADE=1200 port-budgets`` in all four placed contexts
   * - G4
     - CI took 35 minutes against its 30-minute aim before the grade. The
       grade adds two flows with their early checks, equivalence and routing
       gates, and two flows at 8 threads side by side oversubscribe 15
       cores.
     - minor
     - The grade's flows run in CI at 7 threads each, side by side with the
       1.1 GHz flows. The release record states CI's time on the machine of
       the run and, if it is over the aim, which steps and why.
     - CI's measured time in the grade's release record
   * - G5
     - The bench takes its period from the design description, so a pass at
       0.909 ns does not cover 0.833 ns. One ``hclk`` period moves from 2.2
       to 2.4 core periods, and the ``ERROR[1]`` same-cycle check depends on
       the crossing's arrival.
     - minor
     - Each grade configuration runs the bench at its own period. In CI the
       grade runs the bench only, and coverage and mutants run on release
       1.4's configurations, which read the same RTL. ``make signoff`` runs
       the grade's configurations whole.
     - * ``signoff run --only lock,design,bench`` on ``dwu_part_1200`` and
         ``dwu_top_1200`` (CI)
       * the grade's bench run found the manager's slot overwrite (R28),
         with ``+test=core_reset`` failing at 0.833 ns. At 0.909 ns the
         same overwrite lost a ``CTRL`` write without a failure. With the
         fix, all 11 runs pass at 0.833 ns on the RTL and
         both netlists, and coverage and mutants pass at both grade levels
         (sign-off 4dbf398)
       * ``make bench-sweep``: the ``ERROR[1]`` same-cycle check of
         ``+test=special`` misses at 0.950 ns alone (``bench_sweep`` in
         ``signoff/pending``)
   * - S1
     - The top's rows are filled before routing and both released ECOs took
       out all fill and filled again, so the top has no free site after
       routing. Clusters placed by the ECOs' method would sit beside finished
       wires with new decaps, which the partition's final stage already
       records as a cause of spacing errors.
     - serious
     - A spare goes only where its M1, V1 and M2 shapes keep clear of routed
       shapes and every pin can take a via to a clear M2 track. At the top a
       spare replaces whole fill cells exactly (627 at 1.1 GHz, 617 at 1.2
       GHz, listed in ``runs/``), and nothing is filled again. Only the tie
       nets are routed, with every other net held.
     - * the spare stage's router check: 0 violations at all four levels
       * sign-off ``routing`` and ``drc`` on every level (SIGNOFF PASS for
         ``dwu_part``, ``dwu_part_1200``, ``dwu_top`` on ``dwu_top_spare``
         and ``dwu_top_1200``)
   * - S2
     - The floorplan check fails a plain DFF and a scan flop off every
       chain, and passes today only because it runs on the placed layout.
       An asynchronous-reset spare can never join a chain.
     - serious
     - Spare flops are SDFH with D, SI, SE and CLK tied low. Reset spares
       (``DFFASRHQNx1``) stand only beside the top's two reset
       synchronizers. The chain checks run on the final layouts and leave
       out the ``spare_`` prefix, with the reason at the option.
     - * ``make part-check-final top-check-final``, both grades (CI):
         11,275 partition and 6,679 top scan flops on chains, spare flops
         left out
       * ``make spare-probes``: a spare flop renamed without the prefix
         fails both checks
       * the scan map and shift simulation (``make scan-part``,
         ``make scan-top``) on the final layouts
   * - S3
     - Each level gets about 40 to 80 spare flops and the top 58 or more,
       with open outputs and no RTL register, so a register-by-register
       equivalence meets registers it cannot pair.
     - serious
     - One name prefix, and each configuration declares the spares in an
       ``[[inserted]]`` entry at layout with its reason.
     - * sign-off ``equiv`` and ``rtl`` on all four spare layouts (11,275
         partition registers proved at both grades)
       * ``make part-equiv``, ``make spare-equiv`` and the grade's
         ``top-equiv`` (CI)
   * - S4
     - The frozen ``logic`` keep allows inverter pairs, so a trial that
       inserts one proves only that the logic is unchanged, and never tries
       a spare flop on a clock leaf (partition FF hold is +5.4 ps at 1.2
       GHz). The released ECO scripts take out and replace all fill, which
       fails ``base_layers``.
     - serious
     - The trial also joins a spare flop to its nearest leaf clock net and
       reports the leaf's skew and FF hold before and after. It takes out
       and adds no fill and keeps ``base_layers``. A functional fix with a
       patch and equivalence against it is the next release.
     - ``make spare-trial`` at both grades, with the trial configurations'
       frozen check (0 changes to the base layers, 0 cells added, moved or
       removed) and FF hold at the leaf of 22.9, 18.2, 56.8 and 15.7 ps
       after the edit (partition and top, 1.1 then 1.2 GHz)
   * - S5
     - Goals on cells moved, removed, resized and added still pass when the
       router moves a signal net to reach a spare's pin.
     - minor
     - A ``nets_rerouted`` goal equal to the level's count of new tie nets.
       The spare stage itself fails on any other net whose wire changed.
     - the frozen figures of every level: ``nets_rerouted`` 108, 116, 180
       and 174, equal to the tie nets (partition and top, 1.1 then 1.2 GHz)
   * - S6
     - A spare stage after routing finds its sites only where the routed
       layout left them. On the first layout of the repaired RTL at 1.2 GHz
       the partition had no site clear for a scan flop within 42 um of some
       cells, and the worst cell lay 43.36 um from a cluster.
     - serious
     - From the first placement on, the partition keeps a box of four rows
       and 3.24 um at each grid point free of cells and M2 wires, and the
       spare stage releases exactly those boxes before it places.
     - ``make spare-coverage`` at both grades (record "Release 1.8 repairs")
   * - S7
     - A tie cell that abuts a spare tied to the other level can leave the
       cluster's two tie nets too close on M2. At the 1.1 GHz top of the
       repaired RTL this left three violations that routing again did not
       clear.
     - minor
     - Where only the two tie nets of one cluster are left with violations,
       the cluster's two tie cells, of one size, swap places and both nets
       are routed again once. Any violation left still stops the stage.
     - the spare stage's router check at all four levels (record "Release
       1.8 repairs")
   * - F1
     - A core reset pulse that the synchronizer sees at one ``clk`` edge held
       each edge copy for one cycle, while the flop resets followed a cycle
       later. ``act_ready``, ``grad_ready`` and ``drain_valid`` opened again
       at the edge that reset the logic behind them, a beat taken there was
       dropped, and the two streams stalled for good one beat out of step.
     - critical
     - Registers ``west_rst_late`` and ``east_rst_late``, one cycle behind the
       edge copies, also close the three ports, which then open at the 5th or
       6th edge after the rise. The ready registers still load the released
       edge copy, so longer pulses open the ports at the same edge as before.
     - * ``+test=repairs``, case ``core_pulse``: ports low at edges 4 and 5 after a one-edge
         pulse, open together at edge 6 or 7, every drained beat checked,
         with the streams running and with a drain running (CI)
       * ``+test=core_reset`` (CI)
   * - F2
     - After a fabric reset alone, the first two reads of TILES and TOKENS
       returned 0 although the core had counted two tiles and three tokens,
       because the fabric-side copies of the counts took the fabric reset.
     - serious
     - The fabric-side copies of core state (the ready hold, the held Gray
       counts and the TILES and TOKENS registers) take no fabric reset.
     - ``+test=repairs``, case ``fabric_counts``: TILES, TOKENS and STATUS read back to back
       from inside three fabric resets of three ``hclk`` cycles, 2, 3 and
       core ready on every read (CI)
   * - F3
     - A CMD write that ended 0 to 3 ``clk`` cycles after a token took the
       pending clear, while ``clear_pending`` still read 1, was merged into
       that clear. No later token carried it, and the tile drained tokens
       that software had meant to discard.
     - serious
     - Each CMD write steps a 3-bit Gray count that crosses into the core.
       The core marks a clear on every step that it sees, and the next token
       takes the marker, so a write that reaches the core after the take
       makes a new clear. A level from the fabric gates the marker, so a
       fabric reset still drops a pending clear.
     - * ``+test=repairs``, case ``clear_taken``: the second write 0, 1, 2 and 3 cycles after
         the token's first beat, a new clear on the next token, no third
         clear (CI)
       * ``+test=clear_mode``, ``+test=fabric_reset`` and ``+test=core_reset``
         (CI)
   * - F4
     - ``om = 1.0 - s`` cancelled to 2\ :sup:`-24` once the Newton steps
       stopped ``s`` at 1 - 2\ :sup:`-24`, so the gate slope grew as
       ``g``\ :sup:`3` in GELU and as ``g`` in SwiGLU. ``dgate`` came out at
       1.0156 for ``g`` = 100 and 876 for 4096 in GELU, and 2.0 for
       2\ :sup:`24` in SwiGLU, where the derivative is 1.
     - serious
     - ``1 - s`` is formed as ``(d - 1)*s``, and an overflowing ``g*zp`` is
       held at FLT_MAX in the special step, so ``dgate`` lies within one BF16
       unit of the derivative for every ``g`` in both modes (specification,
       section "Operation sequence"). The engines take 26 instructions, a
       token every 107 to 108 cycles on the pair.
     - * ``+test=repairs``, case ``gate_slope``: one-token tiles of gates up to +inf in both
         modes, every drained ``dgate`` 1.0 within one BF16 unit (CI)
       * the model's sweep over every BF16 gate in both modes (CI)
       * ``make unit-deriv`` with eight fixed tokens at large and infinite
         gates (CI)
   * - F5
     - The top's scan swap kept every flop named ``stage1`` or ``stage2`` as a
       plain flop, so 112 flops of the crossing synchronizers were off the
       chains besides the four of the reset synchronizers. The top's
       floorplan check looked only at scan flops and passed them.
     - serious
     - The swap keeps only ``u_reset.u_core_sync`` and
       ``u_reset.u_fabric_sync``. The top's check fails any other flop
       without scan, and any count of reset synchronizer flops but four.
     - * ``make top-check`` and ``top-check-final`` at both grades (CI),
         which fail on release 1.7's placed top with 112 flops
       * the scan shift simulations on the final layouts (``make scan-top``)
   * - F6
     - After a fabric reset the clear crossing came back seven ``hclk`` edges
       after the register block left reset, so a CMD write whose data phase
       ended at the 4th to 9th edge after ``hresetn`` rose stepped the count
       at the 10th or 11th. With a one-edge reset and the write ending at edge
       6, a token taken at the 4th ``clk`` edge after it carried no clear and
       was accumulated onto the token before it.
     - serious
     - ``clear_live`` follows the synchronized fabric reset, one cycle ahead
       of the register reset, and rises at the edge at which the register
       block leaves reset. Only a reset that holds it low for two cycles
       returns the count to zero. The STATUS echo of the marker keeps the
       wait of seven edges.
     - * ``+test=repairs``, case ``reset_clear``: resets of 1 to 7 edges with
         the write ending at edge 6, the same with the data phase held
         through the reset to edge 4, and writes ending at edges 4 to 10
         after resets of 1 and 6 edges, each token taken at the 4th ``clk``
         edge after the write, which fails 26 of its 28 tiles on release 1.8
         (CI)
       * ``make bench-sweep`` at eight core periods
       * ``+test=fabric_reset``, ``+test=clear_mode`` and the case
         ``clear_taken`` (CI)
