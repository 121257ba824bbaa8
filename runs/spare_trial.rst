Trial metal-only ECO on the spare cells
=======================================

Every level of both grades now carries spare clusters for later fixes in
the metal and via layers alone. To show that such a fix can use them, we
ran one trial ECO on a scratch copy of each level's final layout. It puts an
inverter pair from spares into a live net and joins a spare flop to its
nearest leaf clock net. The inverter pair on its own would prove little,
because it leaves the logic as it was. The spare flop on a clock leaf is
the edit that can cost skew and FF hold, which is thin in the 1.2 GHz
partition (design review, row S4).

Runs of this record, all on the work tree of 24 December 2026, on the final
layouts with spares that the spare stage wrote at 08:31 and 08:32 UTC that
day. They are the layouts of commit 52c5686: the spare stage was run again
there and wrote the four final DEFs byte for byte the same.

* ``build/part/final.odb`` and ``build/part_1200/final.odb``, the
  partitions, filled after their spares;
* ``build/spare/final.odb``, the 1.1 GHz top (spares on the released top),
  and ``build/top_1200/final.odb``;
* ``make spare-trial THREADS=4`` and ``make GRADE=1200 spare-trial
  THREADS=4``, which wrote ``build/trial/part``, ``build/trial/top``,
  ``build/trial/part_1200`` and ``build/trial/top_1200``. Make was given
  ``-o`` with each level's ``final.odb``, so that the trial took the layouts
  as they stood and remade none of them;
* ``signoff run signoff/trial/<level>_trial.toml --only
  frozen,placement,routing,antenna,slack,clocks,goals`` (``bench`` added at
  the tops) into ``build/trial/signoff/part``, ``part_1200``, ``top`` and
  ``top_1200``, each after ``signoff validate``.

The edit
--------

``flow/spare_trial.tcl`` runs in one session on the level's final database,
with both corners loaded as in the level's flow and the level's extraction
read for each corner, timed in ``func``:

* The free spares are found by their prefix: inverters whose input and
  flops whose clock still sit on their cluster's tie net. Clusters are taken
  from the core's centre outwards.
* The live net ends at the D pin of a working flop within 8 um of the
  pair. It has one standard-cell driver, its worst path starts at a register
  on the same clock, and its endpoint has at least 150 ps of setup and
  20 ps of hold slack. Of those, the shortest way through both inverters
  wins.
* Both inverters' inputs come off their tie net. The first takes the live
  net, and the flop's D pin moves to the second one's output.
* The free spare flop nearest the first inverter leaves its tie-low net
  and joins the clock net that has the flop clock pin nearest to it.
* Only the changed nets lose their wires. Every other routed net is held
  as special wires during the route, as in the spare stage, and is then
  handed back. The router is held to M2 to M6 (M7 at the top) and to metal
  bridges for antennas, because by default it may cure one with a diode or a
  repeater.
* The run stops on a router violation (``detailed_route -check_only``), a
  net without wire, a wiring fault, an illegal placement, any cell added,
  moved, resized or removed, and any other net whose wire shapes changed.
* It writes the DEF, netlist, database and extraction of the trial, and
  times the leaf and the edited path again on that extraction.

The route's log shows several hundred thousand violations in the middle of
the run. These are the held copies counted against their own nets' wires,
as in the spare stage. The check after the hand-back is the one that
counts.

What was edited
---------------

A top cluster holds one inverter, so at the top the pair takes the
inverters of two neighbouring clusters.

.. list-table::
   :header-rows: 1

   * - Level
     - Live net, driver and load
     - Inverters
     - Spare flop and leaf net
   * - Partition, 1.1 GHz
     - ``_42748_`` from ``_73461_`` (INVx1) to
       ``u_col_seq.g_raw_slot[0].g_raw_beat[0].beat[74]``
     - ``spare_c09_inv1``, ``spare_c09_inv0``
     - ``spare_c09_sdfh0`` on ``clknet_leaf_1__11926_`` (33 flops, behind
       a lane's clock gate)
   * - Partition, 1.2 GHz
     - ``net3731`` from ``rebuffer3747`` (BUFx3) to
       ``u_deriv.g_engine[0].u_engine.u_dgate.g_entry[4].value[14]``
     - ``spare_c27_inv0``, ``spare_c27_inv1``
     - ``spare_c27_sdfh0`` on ``clknet_leaf_10__11929_`` (16 flops, behind
       the coefficient clock gate)
   * - Top, 1.1 GHz
     - ``net18592`` from ``rebuffer18592`` (BUFx2) to
       ``u_drain_merge.half_beat[0][254]``
     - ``spare_c54_inv0``, ``spare_c55_inv0``
     - ``spare_c54_sdfh0`` on ``clknet_leaf_95_clk_trunk_5_net`` (4 flops,
       the edited flop among them)
   * - Top, 1.2 GHz
     - ``net25173`` from ``load_slew25441`` (BUFx2) to
       ``u_drain_merge.half_beat[0][245]``
     - ``spare_c81_inv0``, ``spare_c52_inv0``
     - ``spare_c81_sdfh0`` on ``clknet_leaf_63_clk_trunk_5_net`` (5 flops)

The leaf's nearest flop lies 0.5 um from the spare flop in both partitions,
11.6 um at the 1.1 GHz top and 14.2 um at the 1.2 GHz top. In the
partitions the way through the pair is 3.2 um (1.1 GHz) and 0.5 um
(1.2 GHz) longer than the direct one between the cells. At the top the way
through two clusters is 24.0 um (1.1 GHz) and 20.0 um (1.2 GHz) longer.

From ``build/trial/part/reports/trial.txt``::

   nets routed: 6
     _42748_ on M2, M3, M4, M5, M6
     clknet_leaf_1__11926_ on M2, M3
     spare_c09_hi on M2, M3, M4
     spare_c09_lo on M2, M3, M4
     spare_trial_inverted on M2, M3
     spare_trial_restored on M2, M3, M4
   router violations: 0; nets without wire: 0; wiring faults: 0; placement legal
   cells added, removed, moved or resized: 0
   other nets with a new wire: 0 of 56310
   antenna violations: 0

Layout checks
-------------

The trial's own checks and the sign-off command's frozen check against the
level's ``final.def`` (``keep = base_layers, ports, pins, pin_order,
outline``) agree at every level.

.. list-table::
   :header-rows: 1

   * - Level
     - Nets routed
     - Other nets with a new wire
     - Router DRC
     - Cells added, removed, moved
     - ``base_layers``
     - Sign-off routing
   * - Partition, 1.1 GHz
     - 6
     - 0 of 56,310
     - 0
     - 0, 0, 0
     - 0 changes
     - 0 violations, 0 opens of 56,318
   * - Partition, 1.2 GHz
     - 6
     - 0 of 55,188
     - 0
     - 0, 0, 0
     - 0 changes
     - 0 violations, 0 opens of 55,196
   * - Top, 1.1 GHz
     - 7
     - 0 of 40,851
     - 0
     - 0, 0, 0
     - 0 changes
     - 0 violations, 0 opens of 40,860
   * - Top, 1.2 GHz
     - 7
     - 0 of 40,594
     - 0
     - 0, 0, 0
     - 0 changes
     - 0 violations, 0 opens of 40,603

The rerouted nets are the live net, the two new nets of the pair, the leaf
clock net and the tie nets that lost pins (one high and one low tie net in
a partition, two high tie nets and one low at the top). The goals bound
``nets_rerouted`` by these counts. ``cells_resized`` is 0 at every
level, and no fill cell was taken out or added.

The 1.2 GHz top, from ``build/trial/signoff/top_1200``::

   PASS  frozen       5 of 5 items passed, 52 s
           pass base_layers: 0 changes
   PASS  goals        7 of 7 items passed, 0 s
           pass cells_added: 0 (at most 0)
           pass cells_removed: 0 (at most 0)
           pass cells_moved: 0 (at most 0)
           pass cells_resized: 0 (at most 0)
           pass nets_rerouted: 7 (at most 7)

Skew and hold at the leaf
-------------------------

Figures of the trial script, in ps, before and after the edit. Before, the
level's own extraction is used, and after, the trial's. Skew is the spread
of rising clock arrival over every flop on the leaf, the spare flop
included after the edit. Hold is the worst over the data pins of the
leaf's working flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.1 GHz
     - Partition 1.2 GHz
     - Top 1.1 GHz
     - Top 1.2 GHz
   * - Leaf skew, SS late
     - 2.3 / 3.0
     - 1.0 / 1.0
     - 1.2 / 1.1
     - 0.7 / 0.6
   * - Leaf skew, FF early
     - 1.8 / 2.5
     - 0.9 / 0.9
     - 1.1 / 1.0
     - 0.6 / 0.5
   * - Leaf latency, SS late
     - 348.9 / 350.0
     - 305.6 / 306.1
     - 649.6 / 653.1
     - 611.0 / 613.9
   * - Leaf latency, FF early
     - 161.1 / 161.1
     - 135.2 / 135.4
     - 338.2 / 339.7
     - 321.5 / 322.9
   * - Worst hold at the leaf's flops, FF
     - 23.2 / 22.9
     - 18.5 / 18.2
     - 59.4 / 56.8
     - 15.8 / 15.7
   * - Edited path setup, SS
     - 623.1 / 611.7
     - 402.2 / 395.9
     - 201.2 / 178.5
     - 307.9 / 290.4
   * - Edited path hold, FF
     - 50.8 / 58.8
     - 98.7 / 105.1
     - 117.7 / 124.3
     - 83.3 / 89.6
   * - Level's worst hold, FF
     - 9.9 / 9.9
     - 6.7 / 6.7
     - 11.5 / 11.5
     - 11.6 / 11.6

The extra clock pin and the rerouted leaf delay the leaf by up to 3.5 ps
and cost its flops at most 2.6 ps of FF hold, at the 1.1 GHz top, whose
leaf had the most hold to spare. No leaf flop comes near the level's worst
hold, which is unchanged at every level. In the 1.1 GHz partition the leaf's
skew grows by 0.7 ps among its working flops too, because the leaf's whole
wire was routed again. The pair costs the edited path 6 to 11 ps of setup
in the partitions and 18 to 23 ps at the top, where it runs through two
clusters. The trial script reads every level's worst setup unchanged, but
sign-off finds the 1.1 GHz top's worst port path 1.6 ps worse (below).

Sign-off on the trial
---------------------

Every run ended ``SIGNOFF PARTIAL`` with all its checks passing and
``antenna`` not applicable (6 checks in the partitions, 7 at the tops,
where ``bench`` ran too). Before the trial, the figures are those of the
whole sign-off runs on the same final layouts (``build/signoff/dwu_part``,
``dwu_part_1200`` and ``dwu_top``, all passing). The 1.2 GHz top had no
sign-off run on its layout with spares.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, SS ``func`` (ps), before / after
     - Hold, FF ``func`` (ps), before / after
     - Clocks
   * - Partition, 1.1 GHz
     - +18.6 / +18.6
     - +9.6 / +9.6
     - 10 of 10
   * - Partition, 1.2 GHz
     - +18.4 / +18.4
     - +5.4 / +5.4
     - 10 of 10
   * - Top, 1.1 GHz
     - +5.4 / +3.7
     - +11.4 / +11.4
     - 16 of 16
   * - Top, 1.2 GHz
     - not run / +18.0
     - not run / +11.0
     - 16 of 16

The tops were timed with the partition views that their release
configurations name.

The 1.1 GHz top lost 1.6 ps of setup on ``act_valid`` to
``u_ingress.act_ready_q``, far from the edit. The top's input and output
budgets count from the register nearest the mean clock arrival. The trial
moved that choice from ``u_drain_merge.g_entry[6].entry[69]`` (660.2 ps at
SS) to ``u_drain_merge.g_entry[2].entry[122]`` (661.8 ps), so every port
budget started 1.6 ps later. From the two setup reports::

   before   0.6602 ^ u_drain_merge.g_entry[6].entry[69]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
            1.0702 v input external delay
   after    0.6618 ^ u_drain_merge.g_entry[2].entry[122]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
            1.0718 v input external delay

A real fix that joins a spare flop to the top's clock tree therefore moves
the port budgets by the spread of the registers near the mean, and the top's
port paths must be timed again after it.

Layout checks on the trial's GDS
--------------------------------

The trial's layouts were streamed to GDS as each level's final layout is
(``make spare-trial`` now writes ``build/trial/<level>/final.gds``, from
f6c20d7), and the sign-off command's ``equiv``, ``lvs`` and ``drc`` ran on
them on 24 December 2026 with the configurations under ``signoff/trial``,
each into a folder of its own (``signoff run ... --only drc,lvs,equiv --out
build/trial/signoff/<level>_layout``). All passed at every level:

.. list-table::
   :header-rows: 1

   * - Level
     - ``equiv``
     - ``lvs``
     - ``drc``
   * - Partition, 1.1 GHz
     - 11,275 registers, 275 outputs proved
     - 0 opens of 56,320 nets, 0 shorts, GDS equal to the database
     - 0 violations on 36 of 174 windows
   * - Partition, 1.2 GHz
     - 11,275 registers, 275 outputs proved
     - 0 opens of 55,198 nets, 0 shorts
     - 0 violations on 36 of 174 windows
   * - Top, 1.1 GHz
     - 6,795 registers, 309 outputs proved
     - 0 opens of 40,862 nets, 0 shorts
     - 0 violations on 174 of 870 windows
   * - Top, 1.2 GHz
     - 6,795 registers, 309 outputs proved
     - 0 opens of 40,605 nets, 0 shorts
     - 0 violations on 174 of 870 windows

``equiv`` proves the trial's netlist equal to the synthesized one, which
shows that the inverter pair kept the function; the spare flop is declared
as inserted at layout. ``lvs`` traces every net, the edited ones among
them. ``drc`` runs the deck on a sample of 10 um windows, and the sample
need not hold the edit. Reading the drawn windows' clips showed the edited
cells inside a drawn window only at the 1.1 GHz top (``spare_c54_inv0``)
and the 1.2 GHz top (``spare_c81_inv0``). Two more draws at each partition
(``--only drc --seed 1`` and ``--seed 2``, both passing) put the 1.1 GHz
partition's ``spare_c09_inv1`` and ``spare_c09_sdfh0`` at the edge of a
drawn window with seed 1 and none of the 1.2 GHz partition's edited cells
in one. So the deck saw part of the edit at three levels and none of it at
the 1.2 GHz partition; the router's own check of the whole layout found 0
violations at every level (section "Layout checks").

What failed or went unchecked
-----------------------------

* The spare stage ran again at every level at 08:31 UTC, while a first
  round of this trial was under way on the layouts of 07:35 to 08:06. That
  round passed the same checks, but every figure here comes from the
  second round on the new layouts.
* In the second round the script first chose
  ``u_reset.u_core_sync.stage1`` at the 1.2 GHz top, the first stage of the
  core reset synchronizer, whose D pin is not fed from a register on the
  core clock. The rule that the load's worst path must start at a register
  on the same clock was added, and every level was run again.
* The first partition sign-off runs, without ``placement``, ended
  ``SIGNOFF FAIL`` on ``goals``, because the locked ``die_area_um2`` goal had
  no figure. The partition runs now include ``placement``. At the tops
  ``bench`` was added for the locked ``bench_token_cycles`` goal.
* Antennas went unchecked in effect. The kit's technology LEF has no
  antenna rules, so ``check_antennas`` finds 0 on every net and the sign-off
  check says N/A. A layer jump was therefore never needed, and none was
  tried.
* A top cluster holds one inverter, so a fix that needs two inverters at
  the top runs through two clusters and pays for the longer route (18 to
  23 ps of setup on the edited path here).
* At both tops the leaf nearest the spare flop has its nearest flop 11.6
  and 14.2 um away, so the clock wire to the spare flop is long. Both
  leaves stayed within 1.1 ps of skew.
* The top's worst port path moved by 1.6 ps although the edit lay elsewhere
  (section "Sign-off on the trial"). The trial script's own figure for the
  level's worst setup does not show this, because the script reads the
  constraints once, before the edit.
* Not run on the trial: the RTL check, structure, crossings, electrical
  (slew on the leaf), power and drop. The leaf figures come from the trial
  script on the flow's extraction, not from the sign-off command's.
* The sign-off ``drc`` samples windows, and no draw held the 1.2 GHz
  partition's edit (section "Layout checks on the trial's GDS").
