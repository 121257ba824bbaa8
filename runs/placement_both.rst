Both levels placed at 0.909 ns
==============================

Both levels were taken from a clean build through placement at commit
8c42d76 (the integration steps, run in a fresh clone). Scan flops, clock
gates, 5% derates and the specification's uncertainties are in; clocks are
ideal and parasitics are estimated from placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Cells placed
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - partition
     - 281.232 x 51.840
     - 45,115
     - +31.8
     - 0
     - +29.9
   * - top
     - 574.128 x 143.370
     - 28,956 (plus four partitions)
     - +64.5
     - 0
     - +32.2

The partition's worst path is a lane's alignment stage
(``u_gate_lane.s1_shift``); the derivative engines' adder input stage follows.
The top's worst paths end at the east port register. The partition starts
at 63.9% utilization at the floorplan and ends placement at 72%.

Not checked here: clock tree, routing, extraction, the fast corner after a
tree. The flat estimate at FF (scripts of the ``checks`` target) showed hold
misses of up to 6.4 ps into the activation buffer's write data, left to the
hold repair after the clock tree.
