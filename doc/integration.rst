Integration notes
=================

``dwu_top`` is placed once per compute cluster, between the cluster's matrix
engine to the north and its shared scratchpad to the south. Its outline is 4:1
with the long axis east-west, 574.128 by 143.370 um (4.005:1), as derived
from the first synthesis in the specification. The outline is fixed at RTL
freeze. The north and south edges have no signal pins, so both neighbours can
abut the block.

What the integrator gets
------------------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The top with the four partitions merged in
   * - LEF
     - Outline, pins on the west and east edges, obstructions on M1 to M7
   * - Liberty
     - Timing at SS (0.63 V, 100 C) and FF, written from the routed block
   * - Netlist
     - Verilog of the top and of ``dwu_part``
   * - SPEF
     - Extracted parasitics of both levels, per corner
   * - SDC
     - The top's constraints for ``func`` and ``shift``
   * - Pin order
     - West and east edge order, with layer and position, written by
       ``make top-place`` as ``pins_west.txt`` and ``pins_east.txt``
   * - Budgets
     - Per-port partition budgets, in the partition's constraints, to be
       confirmed in all four placed contexts by ``make flat-timing``
   * - Flat timing
     - Timing across both levels with extracted parasitics

The port list, the register map and the behaviour at each port are in the
interface note.

Pins
----

All signal pins sit on the ends of the spine, the 39.69 um band between the
north and south partitions, because the partitions own M1 to M6 elsewhere.
The west edge carries the activation and gradient streams, AHB-Lite, both
clocks and resets, and the scan ports (451 pins). The east edge carries the
drain port (274 pins). Pins alternate between the horizontal layers M4 and
M6, at least two tracks apart and clear of the M6 supply straps.

From north to south the west edge holds the scan pins of the chains through
the north partitions, the AHB-Lite port with ``hclk``, ``hresetn`` and the
``hclk`` chain, the activation stream, ``clk``, ``rst_n``, ``test_mode`` and
``scan_en`` in the middle, the gradient stream, and the scan pins of the
chains through the south partitions. The east edge holds ``drain_data`` with
its high bits to the north, then ``drain_tag``, ``drain_valid`` and
``drain_ready``. The pin order files give every pin's layer and position.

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
* ``clk`` runs at 1.1 GHz and ``hclk`` at 500 MHz, and the two are
  asynchronous, so no path between them is timed. Scan shift runs at 100 MHz
  on both.
* ``rst_n`` and ``hresetn`` are asynchronous and may change at any time. The
  block synchronizes both.
* ``scan_en`` and ``test_mode`` are low in functional operation.
* The AHB-Lite interconnect drives ``ahb_hready`` high while no subordinate is
  selected, as AHB-Lite interconnects do. The address-phase registers have no
  reset, so an interconnect that ties ``ahb_hready`` straight to
  ``ahb_hreadyout`` never loads them, and a four-state simulation then stays
  at X after power-up.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. It routes signals up to M7, and
M8 and M9 carry power over the whole die. We assume the chip's supply comes
from bumps on a 50 um grid per rail, the two rails alternating along three
rows, 33 for ``VDD`` and 36 for ``VSS`` over the block. Each bump has a 16 um
pad that feeds the M9 straps under it at points 4 um apart, not at one point
(``make top-sources`` writes these feed points for the sign-off run). The block's supply pins are on M9. The static drop
limit of 3% per rail is shared between our two levels, 1.0% in the partitions
and 2.0% in the top. It is counted from the bump feed points, so the package
and the bumps themselves are outside it.

The macro power behind our drop figures is the kit Liberty's own register-file
power with the specification's estimate added on top, and the register files
have a typical timing view only, so drop figures and timing through the macros
are estimates.

Test
----

The block has 65 scan chains: 64 on ``clk`` and one on ``hclk``. All start
and end beside the west-edge scan pins, and ``scan_out`` is low while
``scan_en`` is low. The scan flops have only an inverted output, so data is
inverted at every flop of a chain, and the patterns must allow for it.
