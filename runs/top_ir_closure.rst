Top supply drop
===============

The top failed its 2.0% share of the static drop at 2.61% on VDD and 4.60% on
VSS (record "Top sign-off", commit 3e1184b). The sign-off drop check puts each
partition's current in at one point a supply pin on the partition's centre
column, so the drop builds up where that current leaves the column: along the
partition's M6 pins, through V6 into M7, and east-west on M8, which is the
only wide layer that runs across the column. The VSS feed points of the old
bump rows also lay about 21 um from that column against 3.6 um for VDD.

Fixes, in the order they were measured:

* A feed-point plan that treats both rails alike: one checkerboard bump array,
  50 um between bumps of a rail, symmetric about the die centre. On the old
  layout it moved the drop from 2.61/4.60% to 3.67/4.04% (VDD/VSS), so the
  rails were now alike and the grid itself set the figure.
* Partition M6 supply pins 0.416 um every 3.6 um in place of 0.288 um every
  5.4 um. A trial at 0.544 um every 2.7 um failed detailed routing, so this is
  as far as the partition's own M6 signals allow. M6 resources at global
  route fell from 333,576 to 275,028 and usage rose from 31.8% to 34.2%. The
  partition's own drop rose from 0.71% to 0.94% (VDD) and still passes.
* Full V6 arrays at every M7 to M6 crossing at an 80 nm cut pitch (48 nm
  spacing against the deck's 45 nm), and M9 cut back to the die outline.
* M8 and M9 straps 2.0 um wide at 1.0 um spacing, the widest straps and the
  spacing that the deck asks of long shapes, in place of 1.6 um at 1.1 um.

.. list-table::
   :header-rows: 1

   * - Layout
     - Top VDD
     - Top VSS
     - Run
   * - Old grid and bump rows
     - 2.61%
     - 4.60%
     - whole sign-off run, 3e1184b
   * - Pins, V6 arrays, checkerboard
     - 2.11%
     - 2.43%
     - drop check only, afb9c40 with the checkerboard
   * - and M8/M9 at 2.0 um
     - 1.94%
     - 2.24%
     - drop check only, ec3da36 with the checkerboard (aa83c20)

The last run reads::

    fail drop/VSS: 2.2407 % (at most 2), 15.7 mV at u_part_se (433.512, 25.921)
    drop/VDD 1.9374 % (at most 2), 13.6 mV at u_part_nw (140.616, 116.161)

The partition's drop check at 457598f read 0.94% on VDD and 0.64% on VSS at
96.61 mW, so the sums are 2.88% on both rails. The top runs gave the partition
its power through ``macro_mw`` in a scratch configuration, because a partial
run of the partition does not pass its power on to the top.

What limits it
--------------

The drop check gives each partition one voltage, at the partition's centre
(x = 140.6 or 433.5 um, y = 25.9 or 117.4 um). The drop check at e6c50c9
read these at the four partitions:

.. list-table::
   :header-rows: 1

   * - Partition
     - VDD drop
     - VSS drop
   * - ``u_part_nw``, ``u_part_ne``
     - 13.6 mV
     - 8.1 mV
   * - ``u_part_sw``, ``u_part_se``
     - 7.3 to 7.7 mV
     - 15.5 to 15.7 mV

So the grid sets about 8 mV, and the rest comes from how far the nearest
bump of a rail lies from the centre. With the checkerboard at 50 um a rail,
each partition has a bump of one rail 8.8 um from its centre (VDD for the
south pair, VSS for the north pair) and the nearest bump of the other rail
28.5 um away, in the spine. The south pair's VSS then reads 2.24% and the
north pair's VDD 1.94%. The 0.3 points between the two rails were not
traced. The straps of the two rails lie 3 um apart and the partition's pins
of the two rails differ in place, and either may account for them. A finer bump
pitch, or an array shifted to suit the partition centres, would close the
share, but both are the cluster's choice and not ours, so the top's VSS
share stays open with 2.24% as its best figure. The sum of both levels
(2.88% on each rail) meets the 3% of the requirements.

The clean sign-off run (record "Clean sign-off") repeats these figures on
the whole sign-off runs of both levels, with ``make ir-sum``, and passes the
DRC check of the V6 arrays and the 2.0 um straps.

At the register files' model power
----------------------------------

Up to release 1.0 the partition's power counted each register file twice
over: the kit model's own power on the workload (6.05 mW, nearly all of it
internal power at the clock pins) and the specification's estimate of 2.0 mW
(128x64) or 1.2 mW (64x64) added on top. The specification's limits now
count the register files at the model's power with nothing added, which is
still above both estimates. No layout changed for this.

The sign-off command stops the partition's power check on that setting
(``power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a
power above zero``), after its analysis has written each instance's power.
Without a partition power the top's run counted the partitions at nothing
and read 0.29% and 0.32%, which judges nothing. The top's configuration
therefore gives each partition the sum of those instance powers as its
``macro_mw``, and ``make ir-sum`` checks that it covers the sum. The
partition's drop comes from our own drop run on the routed partition, with
the same instance powers and sources every micron along its M6 supply pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (5a3d2fd)
     - Model power (0cde697 layouts)
     - Run
   * - Partition power
     - 96.61 mW
     - 78.21 mW
     - sign-off power analysis (instances.tsv)
   * - Top power
     - 397.98 mW
     - 324.38 mW
     - top sign-off power check
   * - Partition drop, VDD / VSS
     - 0.94% / 0.64%
     - 0.99% / 0.86%
     - own routed drop run (``make ir-sum``)
   * - Top drop, VDD / VSS
     - 1.94% / 2.24%
     - 1.57% / 1.81%
     - top sign-off drop check
   * - Sum, VDD / VSS
     - 2.88% / 2.88%
     - 2.56% / 2.67%
     - ``make ir-sum``

The top's check now reads::

    drop/VDD pass 1.569 % (at most 2), 11 mV at u_part_nw (140.616, 116.161)
    drop/VSS pass 1.8144 % (at most 2), 12.7 mV at u_part_se (433.512, 25.921)

So the top's VSS share closes at its cause, the partition current, with the
bump array and the grid as they were. The top falls with the partition power
almost in proportion (VSS 2.24% at 96.61 mW against 1.81% at 78.21 mW).

The partition does not. Our own run gives 0.99% and 0.86% with or without
the 18.4 mW of estimates added to the register files, and the command's own
drop check, run once in a scratch configuration with 0.001 mW for each
register file so that it would start, read 0.94086% and 0.64143%, the same
figures to five digits as at 96.61 mW. The worst points are clock buffers on
the north rail (``clkbuf_7_2__f_clk`` at 46.1, 50.2 um for VDD), fed from
the nearest M6 pin through rails and M5 straps that carry no register-file
current. The register files draw through the M5 straps over their own M4
pins, and their voltage rose by 0.4 mV. Our solver reads 0.05 points (VDD)
and 0.22 points (VSS) above the command's, so the stand-in errs on the high
side.

Seen to fail once: a copy of the instance powers scaled by 1.3 read 1.29% and
1.12% (FAIL), the top's instance powers in place of the partition's stopped
the run (``FILLER_0_5248 of the power file is not in the layout``), and a
``macro_mw.dwu_part`` of 70.0 failed ``top_part_power_mw`` against 78.21.

Correction: the stop of the partition's power check above came from the
register-file power setting of zero in the partition limits of that time,
not from a fault of the sign-off command, which adds the setting to each
instance of the named macro and so wants it above zero where it is given.
The corrected limits give no setting, and the command then runs both checks
with the register files at their model's own power. The top's configuration
no longer sets a partition power, so each partition counts with the power of
the partition's own sign-off run, and ``make ir-sum`` takes the partition's
share from its sign-off drop check, with our own routed run beside it as an
unjudged cross-check (record "Release 1.2 sign-off").
