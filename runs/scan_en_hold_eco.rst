Scan enable hold at FF: diagnosis and ECO
=========================================

Release 1.2 (af92284) passes the sign-off command at both levels, but our
flat timing of ``scan_en`` from the last shift edge to the capture edge
(specification, "Scan enable timing") misses hold at FF by 0.4 ps. The RTL
and the flow scripts of that release are frozen, so the fix is an ECO on the
routed top that the frozen flow rebuilds.

Runs of this record, all on the layouts of release 1.2's clean run (clone of
af92284, its ``build/`` copied, the layouts of both levels unchanged since
release 1.0):

* flat ``enable`` sessions at FF and SS on that run's sign-off netlists and
  extraction (``scripts/flat_timing.tcl`` at commit bc057a9, which adds the
  five worst hold paths in full and the count of pins under 10 ps);
* the same session on the flow's own netlists and extraction
  (``make eco``, file ``build/eco/frozen_enable_fast.txt``, commit 427e5c8);
* the top alone at FF with the partitions as their timing views, as the
  top's flow sees it (``scripts/enable_top_alone.tcl``, on
  ``build/top/final.odb`` and ``final.spef``);
* ``make eco`` at 427e5c8 and ``signoff run signoff/dwu_top_eco.toml --only
  frozen,goals`` on its result.

The failing paths
-----------------

Flat, FF, sign-off extraction. ``scan_en`` changes at the early bound of its
budget, the mean arrival of the core clock over both levels (332.9 ps, the
reference register's early arrival). Every path runs through the port's
outside driver (6.1 ps), ``scan_en_trunk_0`` (19.3 ps), ``scan_en_branch_0``
(23.0 ps) and a leaf buffer near the west pin.

.. list-table::
   :header-rows: 1

   * - ``SE`` pin (``u_ingress.``)
     - Clock at the flop (ps)
     - Against the mean (ps)
     - ``scan_en`` at the pin (ps)
     - Uncertainty (ps)
     - Hold time (ps)
     - Slack (ps)
   * - ``bcast_data[70]``
     - 398.1
     - +65.2
     - 411.6 (leaf 8)
     - 8.0
     - 5.9
     - -0.4
   * - ``bcast_data[13]``
     - 397.2
     - +64.3
     - 410.7 (leaf 8)
     - 8.0
     - 5.9
     - -0.4
   * - ``bcast_data[36]``
     - 398.0
     - +65.1
     - 411.5 (leaf 8)
     - 8.0
     - 5.9
     - -0.4
   * - ``bcast_data[73]``
     - 398.0
     - +65.1
     - 411.5 (leaf 8)
     - 8.0
     - 5.8
     - -0.3
   * - ``gdist_data[84]``
     - 397.9
     - +65.0
     - 411.6 (leaf 9)
     - 8.0
     - 5.9
     - -0.2

These flops sit a few microns from the west pin and are clocked about 65 ps
after the mean, at the late end of the core tree, while ``scan_en`` reaches
them through only three buffers (78.7 ps after the change). At FF, 234
``SE`` pins have less than 10 ps of hold, on 11 nets of the tree, all on the
top level near the west pin; hold at SS is +39.3 ps. The flow's own
extraction reads 0.9 ps better: +0.5 ps.

Why the routed flow left them
-----------------------------

* The tree is built from the placed loads (``flow/top/scan_en.tcl``) and
  marked dont_touch, so no repair changes it.
* The clock tree and global-route stages repair hold in the flow's mode,
  where ``scan_en`` is free, but the tree's nets are dont_touch, and these
  stages time the top alone, with the budget's reference placed as in the
  final stage below.
* The routed ECO stage times ``func`` and ``shift``; both hold ``scan_en``
  constant, so its paths are not timed there.
* The final stage checks the tree's hold in the flow's mode and reads
  +17.8 ps (``reports/final_scan_en.txt``). The top alone at FF reads the
  same +17.8 ps: there the budget's reference is the top register nearest
  the mean of the top's registers (``u_drain_merge.g_entry[8].entry[229]``,
  early arrival 342.6 ps), while flat timing takes the mean over both
  levels, whose partition registers arrive earlier (325.3 ps on the flow's
  extraction). The launch moves 17.3 ps earlier, which is the whole gap
  between +17.8 and +0.5 ps.

So no stage of the flow timed these pins against the budget's reference as
the specification places it, across both levels.

The delay needed, and what it costs
-----------------------------------

The design's other hold margins are about 10 ps (sign-off hold +9.6 ps in
the partition, +11.4 ps at the top, +9.6 ps flat). Raising the worst ``SE``
pin to 10 ps takes 10.4 ps at FF on the sign-off extraction, 9.5 ps on the
flow's. Setup at the ``SE`` pins has 4,905.8 ps to spare at SS, and the
gated scan outputs 1,003.8 ps, so any delay of this size costs nothing that
binds. The partitions' ``SE`` pins see a later change by the same delay at
the root: their latest tree delay at SS (873.3 ps) grows by about the
delay at SS, and their own sign-off does not time ``scan_en``, which both of
its modes hold constant.

Where the delay goes
--------------------

* At the leaves that miss: 11 buffers to bring all 234 narrow pins to
  10 ps, each on a leaf net of 30 or so loads, and the tree's balance
  changed leaf by leaf.
* At the root: one buffer between the port and ``scan_en_trunk_0`` delays
  every ``SE`` pin alike, keeps the tree's balance, and changes two nets.

The ECO puts it at the root. The cell is ``BUFx2_ASAP7_75t_R``, the smallest
drive that the flow may use in its slowest threshold (the hold-buffer cells
are barred, as everywhere in the flow). It stands beside the root, so the
port's wire is unchanged and the buffer drives a short one. Measured at the
root's output the buffer adds 11.3 ps at FF, less than its own delay since
the root's input now gets a sharper edge than the port's 24 um wire gave
it. The ECO adds buffers one at a time until the delay covers what the
frozen top's flat FF session asks for; one does.

The ECO
-------

``make eco`` (``flow/eco.mk``, ``eco/scan_en_hold.tcl``, build folder
``build/eco``): the frozen top's flat FF session on the flow's netlists and
extraction, then one session on ``build/top/final.odb``:

* finds the port's net and its single load, the tree's root, by query;
* times the frozen database in ``func`` and ``shift`` on its extraction;
* takes the fill cells out, inserts the buffer at the root's place, locks
  every cell of the frozen database, legalizes, and fills the rows again;
* takes the wires off the nets whose pins, cells or places changed
  (``scan_en`` and the new net), routes them, and stops on a router
  violation, a net without wire, a wiring fault or an illegal placement
  (``eco/checks.tcl``), and on an open supply pin when it saves;
* writes ``final.odb``, DEF, netlist, extraction, the GDS with the
  partition's GDS in its four instances, and the picture; then times
  ``scan_en`` flat on the result at FF and SS.

Each stop was seen to fail once on a bad input
(``tests/eco/probe_checks.tcl`` on the ECO's database): the port net's wire
taken off (``eco: 1 nets have no wire, first scan_en``), a cell moved one
site onto its neighbour (``eco: 10 router violations``), and a cell's VDD
pin cut with the connection rules cleared (``supplies: probe leaves 1
supply pins open``).

Result of ``make eco`` at 427e5c8::

   frozen scan_en hold at FF (flat): 0.5 ps; margin 10.0 ps; delay needed 9.5 ps
   root: scan_en_trunk_0/A
   buffers added: 1
     scan_en_hold_039381 BUFx2_ASAP7_75t_R at 23.598 66.420 um
   nets routed again: 2
     scan_en
     scan_en_hold_038736
   delay added at the root's output at FF: 11.1 ps estimated from the placement, 11.3 ps extracted
   router violations: 0; nets without wire: 0; wiring faults: 0; supply pins open: 0
   worst slack of each sign-off mode (ps), frozen top and result, both on the flow's extraction:
     mode   corner     setup in      hold in    setup out     hold out
     func   slow           5.4         40.1          5.4         40.1
     func   fast         223.6         11.5        223.6         11.5
     shift  slow        5319.1         38.2       5319.1         38.2
     shift  fast        5625.2         11.5       5625.2         11.5

The stage took 24 s; the whole target with both flat sessions about two
minutes. In the DEF, against the frozen top's, one cell and one net are new,
``scan_en`` alone has other wiring, and of the fill one ``DECAPx4`` became a
``DECAPx2`` and one ``FILLERxp5`` went to make room. Flat ``scan_en``
timing of the result on the flow's extraction (``build/eco/enable_*.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen top
     - ECO
   * - Hold at the ``SE`` pins, FF
     - +0.5 ps
     - +11.7 ps
   * - Setup at the ``SE`` pins, FF
     - +5,379.4 ps
     - +5,366.5 ps
   * - Hold at the scan outputs, FF
     - +56.2 ps
     - +67.3 ps
   * - Setup at the ``SE`` pins, SS
     - (not run on this extraction)
     - +4,866.2 ps
   * - Setup at the scan outputs, SS
     - (not run on this extraction)
     - +979.2 ps
   * - Hold at the ``SE`` pins, SS
     - (not run on this extraction)
     - +66.5 ps

The worst hold pin is still ``u_ingress.bcast_data[70]``.

The sign-off command's frozen check on the result, against
``build/top/final.def``, with ``keep = ports, pins, pin_order, outline,
clock_tree, logic, placement``::

   PASS  frozen       7 of 7 items passed
   figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2
   pass cells_added: 1 (at most 4)
   pass cells_removed: 0 (at most 0)
   pass cells_resized: 0 (at most 0)
   pass cells_moved: 0 (at most 0)
   pass nets_rerouted_beyond_split: 1 (at most 1)

The command counts no fill cells in these figures. The frozen top stays
the flow's ``build/top``; the released top is ``build/eco``, signed off by
``signoff/dwu_top_eco.toml`` under the top's name and locked limits. The
figures of the clean run are in the record "Release 1.3 sign-off".
