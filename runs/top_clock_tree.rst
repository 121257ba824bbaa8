Top clock tree from a trunk to the die centre
=============================================

The top's core tree had to keep every port register within 45 ps (5% of
the period) of the mean register arrival at SS and FF, and the partition
registers level with the top's. We built it in the ``cts`` stage as a
buffered trunk from the west ``clk`` pin along the middle of the spine to
the die centre, with the tree builder working from the end of the trunk.
Both ends of the die and all four partition pins are then the same
distance from the start of the tree.

First tries
-----------

The tree builder run from the west pin on the placed partition views gave
a leaf slew of 1,746 ps and 203 ps between registers. Those views come from
the partition before its own tree: the ``clk`` pin carries 1,047 fF and no
insertion delay. No top tree can be judged against them, so until the
routed views came we used views written in our scratch area from a trial
tree on the placed partition (231 ps of insertion at SS, a 6 fF pin).

With those views, one builder call on the trunk's end and the ten clock
gate outputs of the drain FIFO left the gated registers about 140 ps after
the rest (207 ps between the earliest and latest register), since the
builder does not balance branches behind a gate when the nets are named.
Building the gated trees first and the trunk's tree second lets the
builder count the gated trees as insertion delay behind each gate, and the
tree's own skew fell to 23 ps. The port-register lines of the report were
then:

.. code-block:: text

   clk slow: 6574 registers, mean 511.0, spread 498.6 to 525.5; 577 port registers, farthest 11.0 from the mean
   clk fast: 6574 registers, mean 312.2, spread 295.7 to 322.4; 577 port registers, farthest 16.3 from the mean

We also ran the builder from the west pin with the same views through
routing. It met the same targets with 75 ps less latency (437 against
511 ps at SS). We kept the trunk, which is the structure the
specification gives for the core clock and keeps the two ends on
matched branches whatever the partition's insertion delay becomes.

Results
-------

Figures after extraction, in ``func``, from ``build/top/reports/final_clocks.txt``.
The first two rows rest on the scratch partition views and are estimates.

.. list-table::
   :header-rows: 1

   * - Tree
     - Partition views
     - Mean arrival SS / FF (ps)
     - Register spread SS / FF (ps)
     - Farthest port register SS / FF (ps)
   * - builder from the west pin
     - scratch
     - 437 / 266
     - 28 / 25
     - 12.5 / 12.9
   * - trunk, gated trees first
     - scratch
     - 511 / 312
     - 27 / 27
     - 11.0 / 16.3
   * - trunk, gated trees first
     - routed
     - 585 / 357
     - 23 / 20
     - 9.6 / 6.8

With the routed views the partition insertion is 287 ps at SS and 155 ps at
FF, and the top's registers moved later to meet it. Skew across both levels
is measured by the flat timing check and is not repeated here.
