Integration notes
=================

``dwu_top`` is placed once per compute cluster, between the cluster's matrix
engine to the north and its shared scratchpad to the south. It holds four
instances of the hardened partition ``dwu_part`` in mirrored pairs around an
east-west spine. ``u_part_nw`` and ``u_part_ne`` are placed in R0, and
``u_part_sw`` and ``u_part_se`` in MX. The interface note gives the ports, the
register map and the behaviour at each port. These notes cover what the
cluster integrator needs to place, connect, time and test the block.

Outline and abutment
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 574.128 x 143.370 um (4.005:1), 0.0823 mm\ :sup:`2`
   * - Partition
     - 281.232 x 51.840 um
   * - Spine
     - 574.128 x 39.69 um, between the north and south partitions
   * - Channel between the west and east halves
     - 11.664 um

The outline is fixed at RTL freeze, and the specification derives it from the
first synthesis. The north and south edges have no signal pins, so both
neighbours can abut the block. The block routes signals on M1 to M7, and M8
and M9 carry its supply.

The LEF abstract of the top blocks M1 to M8 over the whole outline, because
M8 holds supply straps that are not pins. M9 holds only the ``VDD`` and
``VSS`` straps, which are the supply pins, and carries no blockage. Every
shape of the LEF is clipped to the outline. The M9 straps would end 9 nm
past the north and south edges, so the power grid stage cuts them back to the
outline, and the GDS is written from that layout. The hand-off README states
whether its abstract check found any shape of the delivered GDS past the
outline, and by how much.

The register files have no layout in the kit, so they are empty cells in both
GDS files. The chip assembly must merge their layout.

Pins
----

All signal pins sit on the two ends of the spine, because the partitions own
M1 to M6 elsewhere and only the spine is free of partition metal on the
horizontal layers. Pins alternate between M4 and M6, at least two tracks
apart and clear of the M6 supply straps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Interfaces
     - y range (um)
   * - West
     - 451 (226 on M4, 225 on M6)
     - activation and gradient streams, AHB-Lite, ``clk``, ``rst_n``,
       ``hclk``, ``hresetn``, scan and test
     - 52.188 to 91.164
   * - East
     - 274 (137 on M4, 137 on M6)
     - drain port
     - 52.236 to 91.152
   * - North, south
     - none
     -
     -

On the west edge the scan pins of the chains through the north partitions
are placed at the north end and those through the south partitions at the
south end. The AHB-Lite port with ``hclk`` and ``hresetn`` follows the north
scan pins, then the activation stream. ``clk``, ``rst_n``, ``test_mode`` and
``scan_en`` sit near the middle, and the gradient stream lies south of them.
The east edge holds ``drain_data`` with its high bits to the north, then
``drain_tag``, ``drain_valid`` and ``drain_ready``.

Every pin's order, layer and position is in the appendix "Pin order"
(``doc/pin_order.rst``), which ``make pin-table`` (``scripts/pin_table.py``)
generates from the routed top's DEF. The hand-off folder carries the same
order as ``pins_west.txt`` and ``pins_east.txt``. Pins are moved in the
layout and the appendix is then generated again.

Hand-off views
--------------

``make handoff`` builds both levels to their final stage and writes the
views into ``build/handoff``. It then compares each abstract with its GDS and
each timing view with its routed level, timed again in a fresh session
through a few interface paths, with tolerances of 3 ps and 1%. The folder's README is
written only after those checks pass, and ``view_checks.txt`` holds their
results.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dwu_top.gds``
     - The top with the partition layout placed in its four instances
   * - ``dwu_part.gds``
     - The partition
   * - ``dwu_top.lef``
     - Outline, signal pins on M4 and M6, supply pins on M9, blockages on
       M1 to M8
   * - ``dwu_part.lef``
     - Outline, signal pins on M3 and M5, supply pins on M6
   * - ``dwu_top_slow.lib``, ``dwu_top_fast.lib``
     - Timing views of the top at SS and FF
   * - ``dwu_part_slow.lib``, ``dwu_part_typ.lib``, ``dwu_part_fast.lib``
     - Timing views of the partition at SS, TT and FF
   * - ``dwu_top.v``, ``dwu_part.v``
     - Routed netlists, with the partitions as instances of ``dwu_part``
   * - ``dwu_top.def``, ``dwu_part.def``
     - Placed and routed layouts of each level, spare cells in, as the
       sign-off runs read them
   * - ``dwu_top.spef``, ``dwu_part.spef``
     - Parasitics of each level, one file a level
   * - ``dwu_top_func.sdc``, ``dwu_top_shift.sdc``
     - Constraints of the top in each mode
   * - ``dwu_part_func.sdc``, ``dwu_part_shift.sdc``
     - Constraints of the partition in each mode, with its port budgets
   * - ``pins_west.txt``, ``pins_east.txt``
     - Pin order of each edge, north to south, with direction, layer and y
   * - ``view_checks.txt``
     - Results of the abstract and timing view checks

The kit's extraction rules have a single corner, so each level is extracted
once and the same SPEF serves at SS and at FF. Each constraint file is read
on its routed level with propagated clocks and written back with every
figure resolved, so it needs no other file.

The timing views are written one corner a session from the routed database.
They carry no drivers on the inputs, so the integrator applies the cluster's
own. No mode is set, so ``scan_en`` is free and both functional and scan arcs
are present. Every clock pin carries its insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path``. Setup and hold arcs
include the 5% on-chip variation of our constraints, and delay arcs carry
none. ``dwu_top`` is complete on its own, and the partition views are needed
only to time ``dwu_top.v``.

Release 1.8 lays out both levels of each grade again, from an RTL that holds
``STATUS[3]`` (see the interface note) and the repairs of that release, so
every view is written from a new layout and none may be mixed with an
earlier release's. The outline, the pins and their order come from the same
floorplan and pin scripts as before.

Speed grades
------------

From release 1.5 the block comes in two speed grades: 1.1 GHz (``clk`` at
0.909 ns in ``func``) and 1.2 GHz (0.833 ns). Both are built from one RTL by
the same flow. Every other figure in "Clocks" and "What we assume" holds for
both. The fabric clock stays at 2.0 ns, so one ``hclk`` period is 2.2 core
periods in the first grade and 2.4 in the second. The specification's
section "Speed grade 1.2 GHz" gives the grade's budgets and the way they
were derived.

Both grades fill the same place in the cluster floorplan. The top's LEF
outline, its pins and their order must not differ between the grades, so
either grade drops into the same floorplan and connects to the same
neighbours. The views that carry the implementation differ.

.. list-table::
   :header-rows: 1

   * - View
     - Between the grades
   * - Top LEF outline, pins and pin order (``dwu_top.lef``,
       ``pins_west.txt``, ``pins_east.txt``)
     - Must not differ
   * - Timing views of the partition (SS, TT, FF) and of the top (SS, FF)
     - Differ
   * - Netlists, SPEF and GDS of both levels
     - Differ
   * - Partition LEF, inside its outline
     - Differs
   * - Partition port budgets, in the partition's constraints
     - Differ (late budgets only)

``make GRADE=1200 handoff`` builds the 1.2 GHz grade and writes its views
into ``build/handoff_1200``, with the same file names and the same view
checks as the 1.1 GHz hand-off in ``build/handoff``. The integrator takes
the whole folder of one grade and never mixes views of the two.

Spare cells
-----------

Every level of both grades holds clusters of spare cells for later
metal-only fixes (specification, section "Spare cells"). Each level takes its
spares in its own flow, after its routed ECO stage, the 1.1 GHz top included.
Every
spare instance is named ``spare_<cluster>_<type><n>``. Its inputs are tied
to its cluster's tie cells through the nets ``spare_<cluster>_hi`` and
``spare_<cluster>_lo``, and its outputs are open. The views carry them as
follows:

* The netlists, DEF, SPEF and GDS of both levels hold the spares and their
  tie nets.
* The timing views have no arc through a spare. The tie wires add a little
  coupling, and the top's LEF, pins and pin order do not change with the
  spares.
* Spare flops are on no scan chain and their ``SE`` pins are tied low, so
  the spares change neither the 65 chains nor their lengths. A test program
  must not expect them in a chain.
* At the top, only the fill under the spares is taken out (``make
  spare-fill-lists`` lists it by name), so the top's decap area is slightly
  smaller.

A metal-only fix by the integrator changes only the metal and via layers of
the level that it touches, and every view of that level must then be
written again.

Corners and estimates
---------------------

Setup is signed off at SS (0.63 V, 100 C) and hold at FF. The partition also
has a TT view. The register files have a typical timing view only, which
every corner reads with a 10% derate in place of the cells' 5%. These
figures rest on that view and are estimates:

* slack on any path that starts or ends at a register file, among them the
  accumulator read and activation buffer paths inside the partition;
* the register files' clock-to-output of 218 ps, which the specification
  takes into its latency plan;
* every static drop figure, whose register-file power is also an estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - core
     - ``clk``
     - 0.909 ns
     - 10 ns
     - 30 ps
     - 8 ps
   * - fabric
     - ``hclk``
     - 2.0 ns
     - 10 ns
     - 60 ps
     - 8 ps

``clk`` and ``hclk`` are asynchronous, and every crossing between them lands
on a two-flop synchronizer, as a level, a Gray-coded count (the tile, token
and clear counts) or a word held by a synchronized handshake. The integrator
times no path between them.

The core tree runs as a buffered trunk from the west ``clk`` pin along the
middle of the spine to the die center, and from there to the four partition
clock pins and the spine's register groups. The port registers at both edges
are fed from matched branches at the center.

Each clock pin's insertion delay is in the timing views. The flat insertion
delays, the core skew across both levels and the spread of the port
registers about their mean come from ``make flat-timing`` on the sign-off
netlists and extraction of both levels. Those of release 1.8 are in the run
record "Release 1.8 sign-off".

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) are raw asynchronous inputs, active
low, and may change at any time. ``hresetn`` must be low at three or more
``hclk`` rising edges. Each is synchronized in its own domain by
two flops without reset, for assertion and release alike. ``rst_n`` has one
synchronizer at the die center. A register copy of its output beside each
edge gates that edge's ports, and a second copy one cycle later
(``west_rst_late``, ``east_rst_late``) gates them too.

* A port closes in the cycle after the synchronizer asserts, one cycle before
  the logic behind it is reset, so no transfer completes in the cycle in
  which a reset arrives. The late copy keeps it closed while the logic is
  reset, also after a pulse that the synchronizer sees at one edge only.
* A port opens at the edge at which its logic leaves reset, never earlier.
* A core reset alone keeps the register block. A fabric reset alone returns
  the registers to their defaults while the core keeps running, and TILES
  and TOKENS keep their values.

The interface note, section "Resets", gives the edge counts and what each
reset alone does at every port. Outside ``shift`` the constraints bound
``rst_n`` to the first synchronizer stage by two core periods and
``hresetn`` by one fabric period, and time no hold on either. With
``test_mode`` high the raw resets go past the synchronizers to the flop
resets, so that the tester controls them.

Registers
---------

The AHB-Lite register block runs on ``hclk`` with zero wait states. Its map,
reset values and bus behaviour are in the interface note, sections
"Registers", "Error responses" and "Mode and clear". Software writes CTRL
before CMD when it changes both.

What we assume
--------------

Our constraints rest on these assumptions about the cluster. A different
figure on the cluster side must be checked against them before the block is
used.

* Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives
  5 fF.
* Outside the block, a stream input arrives 410 ps into the ``clk`` cycle and
  a drain output has 365 ps after the block. The AHB inputs arrive 1.0 ns into
  the ``hclk`` cycle and the outputs have 0.9 ns. Each stream's ready takes
  its own stream's budget.
* These delays count from the mean clock arrival at the block's own
  registers of that clock, not from the clock pin.
* ``scan_en`` and ``test_mode`` are low in functional operation.
* The AHB-Lite interconnect drives ``ahb_hready`` high while no subordinate is
  selected, as AHB-Lite interconnects do. The address-phase registers have no
  reset, so an interconnect that ties ``ahb_hready`` straight to
  ``ahb_hreadyout`` never loads them, and a four-state simulation then stays
  at X after power-up.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. It routes signals up to M7, and
M8 and M9 carry power over the whole die. Its supply pins are the M9 straps,
2.0 um wide at a 6.0 um pitch for the pair. The cluster's grid must feed both
rails alike from bumps on one checkerboard array: neighbouring bumps 35.36 um
apart and of opposite rails, so bumps of one rail stand 50 um apart, with a
bump column through the die centre and the rows half an array pitch either
side of the centre line. That gives 30 bumps a rail over the block. Each bump
has a 16 um pad that feeds every M9 strap of its rail under it at points 4 um
apart (``make top-sources`` writes these feed points for the sign-off run).

The static drop limit of 3% per rail is shared between our two levels, 1.0%
in the partitions and 2.0% in the top, counted from the bump feed points, so
the package and the bumps are outside it. The register files count at their
kit model's own power on the workload, since that is above the
specification's estimates of 2.0 mW (128x64) and 1.2 mW (64x64), and no
power is added to them. Each level's drop comes from its own sign-off drop
check, and the top counts each partition at the power of the partition's
own sign-off run. The power and drop figures of release 1.8 are in the run
record "Release 1.8 sign-off". Our own drop run on the routed partition, fed
along its M6 supply pins with the same instance powers, is printed by ``make
ir-sum`` beside the sign-off figure as a cross-check and is not judged.

The bump array is the supply that the cluster must provide, as described
above. The register files have a typical timing and power view only, so drop
figures and timing through the macros are estimates.

Scan and test
-------------

The block has 65 scan chains. Chains 0 to 63 run on ``clk``, each through
partition chain ``c mod 16`` of group ``c / 16``, and chain 64 runs on
``hclk``. No chain mixes the two clocks, so no lockup latch is needed. The
register count of each chain of release 1.8 comes from the scan shift
simulation of the final layout and is in the run record "Release 1.8
sign-off".

* Shift runs at 100 MHz on both clocks, with ``scan_en`` and ``test_mode``
  high. Scan inputs and outputs take 40% of the shift period outside the
  block.
* Every chain starts and ends at top-level flops beside the west-edge scan
  pins. ``scan_out`` is gated by ``scan_en``, so it is low in functional
  operation.
* The scan flops have only an inverted output, so data is inverted at every
  flop of a chain, and the patterns must allow for it.
* The reset synchronizers are not scan flops. With ``test_mode`` high the raw
  resets drive the flop resets directly.
* Every other top flop is a scan flop, the crossing synchronizers included.
  Those clocked by ``clk`` are on chains 0 to 63 and those clocked by
  ``hclk`` on chain 64, so patterns can set and observe the flops of every
  crossing.

``scan_en`` reaches its loads through a buffer tree built from the west pin.
Two ``BUFx2_ASAP7_75t_R`` between the port and the trunk delay every load
alike, so that hold is met at FF across both levels. A trunk of repeaters
runs along the middle of the spine every 60 um, with branch and leaf
buffers below it. The flow bounds these paths by one shift period (10 ns).
Both sign-off modes hold ``scan_en`` constant, so the sign-off command does
not time them, and our flat timing does.

``scan_en`` takes the scan ports' budget. The tester changes it between 0
and 4.0 ns (40% of the 10 ns shift period) after the mean clock arrival of
each shift clock, after the last shift edge. It must reach every scan flop's
and clock gate's ``SE`` pin with its setup before the capture edge, and not
before its hold time after the last shift edge (specification, section
"Scan enable timing"). The tree delays and the slack at the ``SE`` pins of
release 1.8, flat across both levels with extracted parasitics, are in the
run record "Release 1.8 sign-off".

Partition port budgets
----------------------

Each partition port is a register-to-register path through a tap register
in the spine. The partition's constraints give each port group a late and an
early budget. A budget is the delay that the top may take on its side of the
boundary, counted from the mean clock arrival at the instance's own
registers. The partition closes its own part of every path against these
budgets.

The budgets were derived from placed contexts, in which a routed top was
timed with the four partitions flat and extracted parasitics. Each context
is one pin at one of the four instances, the mirrored ``u_part_sw`` and
``u_part_se`` included. Late contexts come from SS and early ones from FF, in
``func`` and ``shift``. Each budget is the worst context of two routed tops
plus 25 ps late, or less 15 ps early, rounded outward to 5 ps. The
specification, section "Constraints and budgets", subsection "Partition port
budgets", lists the budget and the ports of each group, and the run record
"Partition port budgets from the placed contexts" gives every context.
``scan_en`` is held by case analysis in both sign-off modes, has no context,
and keeps a budget that only steers the flow's repair.

The partition can be reused in another context, in this top after a rebuild
or in another top, on one condition. The context's own part of each path
must fit within the budget. An input must arrive at the pin between the
early and the late budget after the mean clock arrival at the instance's
registers. For an output, the delay that gives the top's required time at
the pin must lie between the same two budgets. Nothing in the top's
flow holds the partition pins to the budgets, so every new top must be
checked by running ``make port-budgets`` against it (``BUDGET_SOURCE=flow``
with ``BUDGET_TOP_BUILD`` and ``PART_VIEWS`` pointing at the new layouts, or
the sign-off command's outputs once they exist). A rebuilt top moved a
group's worst context by up to 64 ps when the budgets were set, so a rebuild
can use up the late scan and status budgets. The results of both grades'
tops of release 1.8 are in the run record "Release 1.8 sign-off".

The 1.2 GHz grade keeps these early budgets, since hold does not depend on
the period, and has late budgets of its own. Each is the worst context of its
group in the grade's first three routed tops plus 25 ps, rounded up to 5 ps (and
50 ps more for the top where the partition keeps over 150 ps), which
shares the 76 ps of the shorter period between the top and the partition
group by group. The specification's section "Speed grade 1.2 GHz",
subsection "Partition port budgets of the grade", lists them. ``make
GRADE=1200 port-budgets`` holds the grade's routed top to them in all four
placed contexts.

Open items
----------

The sign-off status of each grade stands in the README, and the clean
sign-off run of release 1.8 with its figures in the run record "Release 1.8
sign-off". Every item that the sign-off command or our own checks still miss
is listed in ``signoff/pending`` with its figure. Two limits of what is
measured stay open:

* Timing and power through the register files rest on a typical-only model
  and are estimates.
* Unit benches, which may look inside the design, catch six mutants that
  the sign-off command's draw still counts as survivors, since that draw
  runs the testbench alone (record "Mutant survivors of release 1.0").
