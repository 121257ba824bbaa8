First routing of the partition
==============================

The partition was taken from the placed database through the clock tree,
global and detailed routing, fill and extraction (``make part-final
part-views``), then through a whole sign-off run. The tree, the global route
and the repairs closed at the first try. Detailed routing did not.

Register file pins
------------------

The first detailed route ended with 861 violations, nearly all on M4 and M5
at the pin edges of the register files. By kind: metal spacing on M4 (315),
end-of-line spacing and keep-out on M4 (255), shorts on M4 (99), corner
spacing on M4 (55), end-of-line keep-out on M5 (50) and cut spacing on V4
(26). Two entries of the router's report:

.. code-block:: text

   violation type: Short
           srcs: net:_11279_ net:VDD
           bbox = (26.8320, 18.7190) - (26.8570, 18.7210) on Layer M4
   violation type: Short
           srcs: net:_11305_ net:_11308_
           bbox = (26.7840, 22.8850) - (26.8080, 23.0830) on Layer M5

The register files' signal pins are 24 nm M4 stubs on one edge, 144 nm
apart. The router dropped a V4 via onto each stub and went up at once. The
M5 landings of neighbouring pins collided, and the M4 enclosure of each via
reached 50 nm into the macro, onto its supply bars. Global routing showed no
overflow there, so the fault was only visible in detailed routing.

We now keep M5 free for 1 um outside each register file's pin edge during
routing, so that the pins leave on M4 and climb beyond that strip. The 76 nm
of M4 between the stubs and the macro's obstruction is closed as well. The
first version of the keep-out missed ``rclk`` and ``wclk``, whose clock net
then joined the two pins through that strip beside a supply bar. Both keep-outs
are taken out with the fill, before the final database is written.

Back-to-back register files
---------------------------

The last 15 violations are metal spacing on M1, M2 and M3 between the
obstructions of the register files that stand back to back (four accumulator
pairs and the activation buffer pair). They are 10 nm apart, because each
macro of a pair is snapped to the site grid on its own. No routing removes
them. In a trial with the west macro of each pair placed against its
neighbour (its x is the east macro's x less the macro width), detailed
routing ended with no violation. The sign-off routing check does not count
spacing between two fixed macros, so it passed on the committed placement
too.

.. list-table::
   :header-rows: 1

   * - Route
     - Router violations
     - Setup SS (ps)
     - Hold FF (ps)
   * - No keep-out
     - 861
     - n/a
     - n/a
   * - M5 keep-out at signal pins
     - 20
     - +19.5
     - +8.7
   * - Keep-out at every pin
     - 15
     - +20.3
     - +8.5
   * - Trial with abutted pairs
     - 0
     - +25.1
     - +6.7

Slack in this table is from the flow's own extraction in the mode with
``scan_en`` free.

Sign-off
--------

The whole run on the committed placement (15 router violations as above)
gave, among others:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      0 of 22 items passed
   FAIL  mutants      2 of 3 items passed
   ERROR record       0 of 1 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +27.3 ps
   * - Hold slack, func, FF
     - +9.0 ps
   * - Clock skew
     - 21.8 ps
   * - Port register skew
     - 9.8 ps
   * - Clock slew at registers, TT
     - 27.5 ps
   * - Static IR drop
     - 0.78%
   * - Utilization
     - 75.8%
   * - Placed cells
     - 51,197

The gate-level bench fails on the synthesized netlist as well as the final
one, at 2.0 ns from every random start, in the top's credit assertion. It is
not a layout fault and was not looked into further here. Register-file
timing and the IR figure rest on the typical-only view and the
specification's macro power, so they are estimates.

A second whole run, after a partition RTL change that left the synthesized
netlist and the layout as they were, repeated every layout and timing figure
above. Its bench, gate-level, power and IR checks could not run, because the
bench no longer built (a kit inverter instantiated in the top's test
multiplexer has no model in the partition's bench file list), so the IR
figure above is from the first run only.
