Top supply grid sized for the partitions' current
=================================================

The top's share of the static drop is 2.0% of each rail. We model the
chip's supply as bumps on a 50 um grid per rail, the two rails alternating
along three rows, each feeding the M9 straps under its 16 um pad at points
4 um apart (``make top-sources`` writes them for ``[power] sources``).

The first analysis used the grid as placed (M7, M8 and M9 at a 10.8 um
pitch per rail) with each partition at 30 mW, our estimate before the
partition had a power figure of its own. The top's own cells stayed at
1.0%, but the drop at the partitions was almost twice the share:

.. code-block:: text

   fail drop/VDD: 3.8106 % (at most 2), 26.7 mV at u_part_se (433.512, 26.373)
   fail drop/VSS: 3.9604 % (at most 2), 27.7 mV at u_part_sw (140.616, 26.757)

Each partition's current enters the top at one point of its M6 supply
pins. We repeated the VDD analysis on the same layout with one layer's
resistance cut to a quarter at a time, to find where the drop builds up,
and then on scratch layouts with denser straps:

.. list-table::
   :header-rows: 1

   * - Layout
     - Drop at a partition (% of VDD)
     - Worst cell (%)
   * - grid as placed
     - 3.81
     - 1.00
   * - M6 resistance a quarter
     - 1.81
     - 0.79
   * - M8 and M9 resistance a quarter
     - 3.08
     - 0.51
   * - V6 resistance a quarter
     - 3.56
     - 0.98
   * - M7 resistance a quarter
     - 3.52
     - 0.97
   * - M7 at 5.4 um
     - 2.64
     - 0.89
   * - M7 at 5.4 um, M7 at 2.7 um over the partitions
     - 2.78
     - 0.83
   * - M7, M8 and M9 at 5.4 um
     - 1.87
     - 0.37
   * - M7 at 5.4 um, M8 and M9 0.8 um wide at 3.6 um
     - 1.86
     - 0.53

Most of the drop is in the partition's own M6 pins (0.288 um straps),
which the top can only shorten by crossing them more often. We first took
M7, M8 and M9 at a 5.4 um pitch per rail, keeping the widths (0.544 um on
M7, the widest it allows, and 1.6 um on M8 and M9, below the width that
needs two cuts).

Measured power
--------------

The partition's own sign-off run then gave 96.7 mW, over three times our
estimate, and the whole die draws about 4.9 W/mm2 against the 1.2 to
2 W/mm2 of the plan. The next sign-off run of the top read:

.. code-block:: text

   fail drop/VDD: 6.1381 % (at most 2), 43 mV at u_part_ne (433.512, 116.997)
   fail drop/VSS: 7.5909 % (at most 2), 53.1 mV at u_part_sw (140.616, 26.757)

The analysis enters each partition's current at one node of each of its
M6 pins, on the column through the partition's centre, so the M7 straps
next to that column carry it all. M7 is free over the partitions, and the
spine wires north-south on M3 and M5, so we closed M7 to a 1.35 um pitch
per rail over the whole die:

.. list-table::
   :header-rows: 1

   * - Layout, partitions at 96.7 mW
     - VDD at a partition (%)
     - VSS at a partition (%)
   * - M7, M8 and M9 at 5.4 um
     - 6.14
     - 7.59
   * - M7 at 2.7 um
     - 3.99
     - not run
   * - M7 at 1.35 um over the partitions only
     - 2.93
     - not run
   * - M7 at 1.35 um
     - 2.60
     - 4.60

VSS stays worse than VDD because the bump grid puts a VDD column 3.6 um
from each partition's centre column and the nearest VSS column about 21 um away.
We kept the bump grid as first drawn. The top still misses its 2% share on
both rails, and the miss stands open with these figures. A lower drop needs
less partition power or denser M6 supply pins in the partition.

The last whole sign-off run of the top read 0.37%, but only because the
partition's run it took the partition power from had failed its own power
check and gave no figure, so the partitions drew nothing there. The
figures of the table above stand until both runs pass together.
