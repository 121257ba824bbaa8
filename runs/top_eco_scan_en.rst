Top ECO stage ahead of the final stage, and the scan_en tree
============================================================

The top's ECO stage used to run after the final stage and read its
database, so the DEF and GDS that sign-off reads never saw it. It also
took its parasitics from an earlier sign-off run where one was left, so
the same checkout could build two different layouts. We moved it between
routing and the final stage, as in the partition, and made it time the
route stage's own extraction. In the same runs we replaced the buffer
chains that repair had built on ``scan_en`` with a tree designed from the
placed loads.

Stage order
-----------

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - Stages after the clock tree
     - global route, route, final, then ECO
     - global route, route, ECO, final
   * - ECO reads
     - ``final.odb``, with a sign-off run's parasitics where present
     - ``route.odb`` and ``route.spef``, both from the route stage
   * - Sign-off's ``def`` and ``gds``
     - ``final.def`` from ``route.odb``
     - ``final.def`` from ``eco.odb``

The ECO stage times ``func`` and ``shift`` at SS and FF. It repairs a mode
only where setup is negative or hold is under 5 ps, keeping 10 ps of setup
and aiming at 10 ps of hold. When it makes no edit it prints
``eco: routed timing met, no edit``, saves the database and checks that its
DEF equals the route stage's byte for byte. When it edits, the unchanged
cells are locked around legalization and only the nets whose pins, cells or
places changed lose their wires before the router runs again.

ECO outcome
-----------

On the layout we kept, routed timing meets in both modes and the stage
makes no edit. From its log:

.. code-block:: text

   eco: routed func slow setup 35.1 ps, hold 35.8 ps
   eco: routed func fast setup 238.7 ps, hold 10.2 ps
   eco: routed shift slow setup 5111.3 ps, hold 34.1 ps
   eco: routed shift fast setup 5531.4 ps, hold 8.7 ps
   eco: routed timing met, no edit
   eco: eco.def equals route.def (53510477 bytes)

The edit path ran twice in our own build folders:

- On the previous flow's routed top, with the hold trigger raised to 12 ps
  in a scratch copy of the script, it added 711 hold buffers, routed 1,835
  nets again with no router violations and took FF hold from 9.5 to
  11.0 ps.
- On a trial tree with a 100 um trunk step (below), routed setup was
  -47.9 ps. Repair without a setup margin reached -1.2 ps on the ECO's own
  extraction but -3.7 ps on the final stage's, which the routed-flow gate
  failed. With 10 ps in hand it reached +11.5 and +9.0 ps, so the margin
  went in.

The DEF comparison stopped the stage (exit 1) when fed a ``route.def`` with
one added line.

The scan_en tree
----------------

``scan_en`` reaches 6,822 loads at the top: 6,679 scan flop SE pins, 10
clock gate SE pins, 129 AND gates that pass the chains and the four
partition pins. Timing-driven placement and the later repairs had built it
into 998 buffers up to 47 deep, mostly small buffers with fanouts of 10 to
18. We now build it in the placement stage, after incremental global
placement and before repair:

- the 863 buffers that placement has put on the net by then are removed;
- the loads are split by place into groups of at most 32 within 30 um
  (width plus height), each driven by a ``BUFx6f`` at its centroid;
- up to 12 leaves share a ``BUFx8`` branch buffer at their centroid;
- a trunk of ``BUFx12f`` repeaters runs from the west pin along the middle
  of the spine every 60 um, and each branch hangs on the last repeater west
  of it.

The tree's nets and buffers are dont_touch, and repair added nothing to
them in any later stage (261 buffers at placement and after routing).
Because repair cannot mend them, the final stage reports the tree and fails
if a load sees over 320 ps of slew or negative hold. That check stopped
the stage when run with a 50 ps slew limit.

Both sign-off modes hold ``scan_en`` constant, so its paths are timed only
in the flow's own mode, where it is free and bounded by the 10 ns shift
period. The figures below are from that mode on the final extraction, and
the ``shift`` rows are the whole design's worst slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - Repair's chains
     - Tree
   * - Buffers on ``scan_en``
     - 998
     - 261 (10 trunk, 20 branch, 231 leaf)
   * - Buffers from the pin to a load
     - up to 47
     - 3 to 12
   * - Largest fanout of one buffer
     - 19
     - 32
   * - Latency at SS, latest arrival (ps)
     - 255 to 2,497
     - 162 to 643
   * - Latency at FF, earliest arrival (ps)
     - 102 to 1,028
     - 74 to 325
   * - Setup slack at the loads (ps)
     - 6,975
     - 7,753
   * - Hold slack at the loads (ps)
     - 43.0
     - 12.7
   * - Worst slew at the loads (ps)
     - 68.9
     - 113.7
   * - ``shift`` setup at SS / hold at FF (ps)
     - 5,173.4 / 9.5
     - 5,111.3 / 8.7
   * - ``func`` WNS at SS / hold at FF (ps)
     - +44.9 / +9.5
     - +35.1 / +10.2
   * - Design area (um2)
     - 64,081
     - 63,962

The first column is the previous flow rebuilt in our own folder, which
gave the same figures as the previous routed top.

Placement sensitivity
---------------------

Three trees differed only in leaf size and trunk step, and the routed setup
at SS moved by 83 ps between them:

.. list-table::
   :header-rows: 1

   * - Leaves
     - Trunk step
     - Buffers
     - Routed setup (ps)
     - ECO
     - Final setup (ps)
   * - 32 loads, ``BUFx6f``
     - 100 um
     - 257
     - -47.9
     - repaired ``func``
     - -3.7, or +9.0 with the 10 ps margin
   * - 24 loads, ``BUFx4f``
     - 100 um
     - 331
     - -17.4
     - repaired ``func``
     - +7.0 (no margin)
   * - 32 loads, ``BUFx6f``
     - 60 um
     - 261
     - +35.1
     - no edit
     - +35.1

The failing paths in the first two ran from ``grad_valid`` to the
ingress registers at the west edge, through three to five buffers from the
earlier hold repairs, and no tree buffer lay on them. We read the
spread as the placement's response to any change in the spine, and kept the
60 um trunk, which is also the clock trunk's step. Note that the top's
routed setup margin can move by tens of ps with small placement changes.

Checks and what was not run
---------------------------

On the kept layout, in our own build folder:

- the floorplan check passed (``574.1 x 143.4 um, 725 pins, 65 chains whole``);
- the routed-flow gate passed (setup +35.1 ps, hold +10.2 ps, 0 router violations);
- equivalence of the final netlist against the RTL passed;
- the scan shift simulation passed (``64 clk chains of 806 to 808 registers,
  hclk chain of 113 registers``).

No sign-off run, flat timing or drop analysis was made on this layout. The
``scan_en`` slack above is the flow's own timing, not sign-off's.
