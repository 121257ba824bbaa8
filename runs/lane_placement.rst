Lane placement beside the register-file pairs
=============================================

The specification ("Sulphurbottom-DWU specification", Floorplan, Inside the
partition) puts gate lanes ``2k`` and ``2k+1`` west of accumulator pair ``k``
and up lanes ``2k`` and ``2k+1`` east of it. The partition flow places the
macros that way but leaves the lane logic to the placer. We measured where
the placer puts the lanes, tried three ways of holding them to their side,
and kept the placer's own result. Every trial lost slack at placement, and
those that kept the sides also lengthened the wire.

Where the placer puts the lanes
-------------------------------

``scripts/lane_report.py`` reads a placed or routed DEF and gives, for each
lane, its cell count, area, centroid, spread and offset from its pair's
centre line. Only registers keep their hierarchy in the netlist's names, so a
logic cell is counted with a lane when every data pin that it reaches belongs
to that lane. Logic that reaches both the gate and the up lane of one index
is listed as shared. It is the lane index's activation register ``x`` and the
multiplier encoding that synthesis builds once for both products, about 55
cells an index. The partition as the flow builds it was read with::

   python3 scripts/lane_report.py place=build/part/place.def final=build/part/final.def \
     --lib $(SLOW_LIBS) $(MACRO_LIBS) --lef $(CELL_LEFS) $(MACRO_LEFS)

Each lane has about 1,420 cells and 222 um2, and the 16 lanes hold 47% of
the partition's cell area. The placer keeps gate lane ``j``, up lane ``j``
and their shared logic close together. It packs groups 0 and 1 into
the west third and groups 2 and 3 into the east third, which leaves the
middle to the derivative engines, the sequencer and the activation buffer.
Some lines of the placed report (offset and side count the planned side as
positive):

.. code-block:: text

   lane      group  cells    area       x      y   sd x   sd y  offset   side quarter
   gate 2        1   1433   223.4    57.3   25.9    7.4    7.1    48.2 100.0%    5.5%
   up 2          1   1434   223.6    61.3   15.1    8.8    8.5   -44.2   0.0%   13.2%
   shared 2      1     53     8.8    48.1   10.5    2.3    5.4   -57.4      -    0.0%
   gate and up lanes: 50.6% of their cell area on the planned side, 66.8% within the quarter of their group

The routed database gives the same figures.

What was tried
--------------

Each trial changed only the first global placement (``global_place.tcl``) and
ran the partition flow from the same synthesized netlist at commit 3e1184b.

* A. One placement region for each set and group, holding that set's two
  lanes. A region is a box from the pair's centre line outward over the full
  height, sized so that the lane cells with their padding fill 0.75 of its
  free area, the area under the macros included. The placer holds the members
  inside a region and every other cell outside it (an inclusive and a
  suggested region gave identical placements). The regions were kept through
  the whole flow.
* B. The same regions for the first global placement only, removed before the
  scan stitch, so that the incremental placement, the clock tree and the
  repairs work without them. Boxes for a fill of 0.65 and 0.85 were also run,
  and the 0.75 case was repeated with placement seed 2.
* C. No regions. Every lane cell started at a random point of its box, and
  the other cells were placed among them by an incremental global placement.

The trial scripts are not kept in the flow.

Results
-------

Placed figures are at SS in ``func`` with estimated parasitics and ideal
clocks (``place_func.txt``). The wire length at placement is the HPWL after
detailed placement. Routed setup is at SS and hold at FF in ``func``
(``final_func.txt``). DRC is the router's count after its last pass. The side
column is the share of lane cell area on the planned side in the placed DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Side
     - Placed WNS (ps)
     - Placed hold (ps)
     - Placed HPWL (um)
     - Routed wire (um)
     - DRC
     - Routed WNS (ps)
     - Routed hold (ps)
   * - Placer, seed 1 (kept)
     - 50.6%
     - +48.7
     - +30.5
     - 239,724
     - 287,413
     - 0
     - +25.1
     - +6.7
   * - Placer, seed 2
     - 56.1%
     - +43.4
     - +29.4
     - 233,417
     - 283,438
     - 0
     - +14.7
     - +8.4
   * - A, regions kept
     - 100.0%
     - -63.5
     - +33.4
     - 288,267
     - 364,397
     - 369
     - n/a
     - n/a
   * - B, fill 0.75
     - 93.1%
     - +34.6
     - +29.0
     - 261,863
     - 312,389
     - 0
     - +21.9
     - +6.3
   * - B, fill 0.75, seed 2
     - 93.4%
     - +27.4
     - +33.3
     - 255,026
     - 305,117
     - 0
     - +19.6
     - +6.9
   * - B, fill 0.65
     - 94.6%
     - +42.6
     - +33.4
     - 261,641
     - 315,056
     - 0
     - +16.9
     - +7.4
   * - B, fill 0.85
     - 88.8%
     - +33.2
     - +29.5
     - 260,029
     - 314,496
     - 0
     - +18.2
     - +2.6
   * - C, seeded start
     - 71.1%
     - +43.1
     - +28.4
     - 246,424
     - 285,633
     - 0
     - +20.2
     - +6.1

Run A failed timing at placement (TNS -369.4 ps) on the multipliers of lane
index 6, whose shared activation register drives both products across the
pair:

.. code-block:: text

   u_lane_array.g_lane[6].u_gate_lane.p_product[15]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)  849.34  912.83  -63.49 (VIOLATED)
   u_lane_array.g_lane[6].u_up_lane.p_product[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  832.37  887.23  -54.86 (VIOLATED)

Its detailed route ended with 369 violations, and extraction then refused the
layout, so the flow stopped before the final database.

Run B routed clean, but its placed slack was 14 to 16 ps below the placer's
at the same seed, and its wire was 8 to 9% longer at placement and after
routing. Its
routed slack (+21.9 and +19.6 ps) falls within the spread of the placer's own
two seeds (+25.1 and +14.7 ps), so routed slack alone decides nothing here.
Run C lost most of the arrangement during placement (71.1% on side). It was
5.6 ps worse and 2.8% longer at placement, although its routed wire was
0.6% shorter.

Cause
-----

The planned arrangement splits each lane index across its pair. Gate lane
``j`` and up lane ``j`` share one activation register, one clock gate and the
encoding logic of their multipliers, and all eight activation registers take
the 128-bit buffer word. With the lanes on both sides, these nets cross the
16.7 um pair and the shared logic spreads over it (a standard deviation in
x of up to 14 um in run B, against at most 6 um for the placer). The regions
also keep the derivative engines, the sequencer and the accumulator registers
out of about 150 um of the 281 um width, so that logic is squeezed into the
gaps and its paths get longer. The placer instead keeps each lane index
close to its activation register, which gave shorter wire than every trial
that kept the sides.

We keep the placer's placement, and the specification's sentence on the lane
sides should describe what the flow does. A separate activation register for
each set might let the arrangement pay, but that is an RTL change and was not
tried.

The report script was seen to fail on bad inputs: a DEF with the up-lane
registers renamed gave ``no cells found for up 0, up 1, ...``, a DEF cut off
before its nets gave ``no NETS section``, and a missing file gave an error.
Each exited with status 1.

Not checked
-----------

* No trial had a sign-off run, and the top level was not rebuilt on a trial's
  partition views.
* Only placement seeds 1 and 2 were run, the second only for the placer and
  run B.
* ``LANES`` = 4 was not tried.
