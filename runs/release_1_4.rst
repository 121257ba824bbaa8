Release 1.4 sign-off
====================

Release 1.4 adds ``STATUS[3]`` (``error``), which reads 1 exactly when ERROR,
read in the same transfer, has any of its bits [2:0] set (interface note,
"Registers"). It came after release 1.3 was signed off, so it is a
functional ECO: release 1.3's RTL, benches and flow scripts stay as they are
and make still rebuilds release 1.3's databases, the RTL and bench change is
``eco/status_error.patch``, which make applies to a copy in
``build/status/src``, and ``eco/status_error.tcl`` adds the gates to the
routed database of release 1.3's released top (``build/eco``).

One ``make signoff THREADS=8`` ran from a fresh clone of commit c250bfb with
an empty ``build/`` and an empty ``HOME``. The flow rebuilt the partition's,
the frozen top's and release 1.3's released top's DEF byte for byte as in
release 1.3's clean run, and the ECO's DEF byte for byte as in the working
tree. The step count closed at 11 passed and 0 failed in 31.0 minutes::

   flow_part                    PASS                2.2 min
   flow_top                     PASS                2.5 min
   eco                          PASS                1.8 min
   status_eco                   PASS                1.4 min
   scan_part                    PASS                0.0 min
   scan_top                     PASS                0.1 min
   xcheck                       PASS                0.0 min
   signoff_part                 PASS                9.0 min
   signoff_top                  PASS               12.8 min
   checks                       PASS                0.9 min
   port_budgets                 PASS                0.3 min

The change
----------

In the register block's read path, the STATUS word gains the OR of the
three ERROR flags as bit 3. The bit has no register of its own, so it has no
lag behind ERROR (review row R26), and no flop is added: scan chains and
the clock tree stay. The patch also changes the two benches that check
STATUS. Release 1.3's top bench fails on the patched RTL at two STATUS
reads that now see bit 3 (``make status-bench`` with only the RTL hunk of
the patch)::

   ERROR 555.470 ns: register 0x008 reads 0x00000009, expected 0x00000001 under mask 0xffffffff
   ERROR 2431.470 ns: register 0x008 reads 0x00000009, expected 0x00000001 under mask 0xffffffff
   BENCH FAIL    (test=ahb; the other ten runs passed)

The patched benches expect bit 3 there and add checks of it against each
ERROR bit: set, cleared by write-1-to-clear (the transfer right after the
write reads 0 when it cleared the last flag and 1 while another flag
stays), set and cleared in the same cycle (a sweep of the clearing write
across the arrival of ``ERROR[0]`` in ``+test=ahb``, and an aimed write for
``ERROR[1]`` in ``+test=special``; ``ERROR[2]`` cannot be set and cleared
in one cycle, review row R27, so the nearest cases are checked), cleared by
a fabric reset in the middle of back-to-back STATUS reads, and the STATUS
read in the first transfer after that reset. The top unit bench sweeps both
core flags fully (``make status-unit``: for ``ERROR[1]``, 4 reads in which
the set won and 18 in which the flag was cleared).

The ECO
-------

``make status-eco`` (20 s for the edit and route) finds by name the
registers that synthesis keeps from the RTL (``u_regs.error_flags[2:0]``,
``u_regs.phase_index[2:0]``, ``u_regs.phase_valid``, ``phase_write``,
``phase_error``, ``u_reset.fabric_rst`` and
``u_reset.u_fabric_sync.stage2``) and the port buffer of ``ahb_hrdata[3]``
by query, and ORs the new term into the buffer's input. Every cell of
release 1.3's top was locked while the four gates were legalized beside
their fan-in. Its report::

   ahb_hrdata[3] driver: output9990 (BUFx3_ASAP7_75t_R), old read net net5733
   cells added: 4
     status_error_read AND5x1_ASAP7_75t_R at 24.516 88.560 um
     status_error_index NOR3x1_ASAP7_75t_R at 24.462 88.830 um
     status_error_flags NAND3x1_ASAP7_75t_R at 31.752 83.970 um
     status_error_bit AO31x2_ASAP7_75t_R at 25.272 86.670 um
   nets routed again: 16
     _00051_ _00052_ _00053_ (error_flags QN)  _00054_ _00055_ _00056_ (phase_index QN)
     _06706_ _06707_ _06710_ (phase_error, phase_write, phase_valid QN)
     _06709_ _06708_ (fabric_rst QN, fabric_sync.stage2 QN)
     net5733 and the four gates' outputs
   router violations: 0; nets without wire: 0; wiring faults: 0; supply pins open: 0

The fill under the new gates was re-laid; the frozen check counts no fill.
The partition is unchanged.

Equivalence
-----------

``make status-equiv``, the ECO's netlist against the patched RTL (CI step
``equiv_status``)::

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0

The same netlist against release 1.3's RTL (``make status-equiv
STATUS_EQUIV_RTL="rtl/common/*.sv rtl/top/*.sv"``, run once)::

   Verdict: NOT-EQUIVALENT (exit 1)
   the designs differ at ahb_hrdata[3] in frame 14; suspect cell _16734_ (NOR2x1_ASAP7_75t_L)

The sign-off command's ``equiv`` (against the resynthesized patched copy,
``files.synth``) and ``rtl`` (against the patched RTL) checks passed in the
clean run.

Mutants
-------

The command's draw on the patched RTL (26 of 30 over all modules and 14 of
20 in control logic needed) caught 93.3% and 95.0%, as in release 1.3. It
left three survivors, in ``dwu_ingress``, ``dwu_part`` and
``dwu_acc_ctrl``, none in the new logic, and drew no mutant in the new
expression. ``make status-mutants`` makes eight of its own there instead:
each ERROR bit alone, ``&`` for ``|``, the bit stuck at 0 and at 1, bits
[1:0] only, and the bit moved to [4]. The patched top bench caught every one
(2 to 11 of its 11 runs fail), after a control run of the unchanged line
passed.

Partition
---------

.. code-block:: text

   PASS  placement, size, grid, structure, design, bench, macros, crossings,
         coverage, equiv, parasitics, electrical, corners, slack, lvs, routing,
         gatesim, drc, mutants, exceptions, constrained, clocks, sdc, power,
         ir, rtl, goals, record
   N/A   lock (no lock folder beside the clone), frozen, rebuilt, antenna,
         levels, faults
   power  total pass 78.21 mW on the run test=workload, mode func, corner TT
   ir     drop/VDD pass 0.94086 % (at most 1), 6.59 mV at clkbuf_7_2__f_clk (46.116, 50.22)
   ir     drop/VSS pass 0.64143 % (at most 1), 4.49 mV at clkbuf_leaf_91_clk (186.84, 50.49)
   slack  setup/func/SS pass 0.01855 ns; hold/func/FF pass 0.009617 ns
   SIGNOFF PASS dwu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top (released, with both ECOs)
------------------------------

.. code-block:: text

   PASS  size, placement, structure, crossings, parasitics, bench, electrical,
         equiv, slack, corners, design, rtl, coverage, frozen, grid, gatesim,
         clocks, exceptions, constrained, sdc, macros, power, routing, lvs,
         mutants, ir, drc, levels, goals, record
   N/A   rebuilt, lock (no lock folder beside the clone), antenna, faults
   frozen ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
   goals  cells_added 4 (at most 4), cells_removed 0 (at most 0),
          cells_resized 0 (at most 0), cells_moved 0 (at most 0),
          nets_rerouted 16 (at most 16)
   power  total pass 324.4 mW on the run test=workload, mode func, corner TT
   ir     drop/VDD pass 1.569 % (at most 2), 11 mV at u_part_nw (140.616, 116.161)
   ir     drop/VSS pass 1.8144 % (at most 2), 12.7 mV at u_part_se (433.512, 25.921)
   levels dwu_part pass build/signoff/dwu_part/report.json says PASS
   slack  setup/func/SS pass 0.006103 ns; hold/func/FF pass 0.011397 ns
   SIGNOFF PASS dwu_top: 30 passed; not applicable: lock, antenna, rebuilt, faults

Our own checks
--------------

``make checks CHECK_STAGE=route``: 64 targets, 0 not passed, every figure
equal to release 1.3's but one scan output setup at SS (977.1 against
977.0 ps). ``make port-budgets``: all four contexts pass, 7.2 ps least
headroom. The scan shift simulation of the released top passed through its
64 ``clk`` chains of 806 to 808 registers and its ``hclk`` chain of 113, and
the four-state reset check passed on the patched RTL.

Before and after
----------------

"Before" is release 1.3's clean run at d2105ef (record "Release 1.3
sign-off"); "after" is this run. Sign-off figures are the command's; flat
figures are ``make checks`` on the sign-off netlists and extraction of both
levels; port figures are ``make ahb-timing`` on each run's top netlist and
extraction, the top alone with the partition views, in ``func``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (1.3)
     - After (1.4)
   * - ``ahb_hrdata[3]`` setup / hold, SS
     - +665.0 / +132.0 ps
     - +601.3 / +154.0 ps
   * - ``ahb_hrdata[3]`` setup / hold, FF
     - +859.8 / +58.9 ps
     - +828.4 / +69.2 ps
   * - Worst ``ahb_hrdata`` bit, setup / hold, SS
     - +605.9 / +129.9 ps
     - +583.7 / +130.0 ps
   * - Worst ``ahb_hrdata`` bit, setup / hold, FF
     - +830.9 / +58.1 ps
     - +821.0 / +58.1 ps
   * - Partition, ``func`` setup / hold, SS
     - +18.6 / +23.9 ps
     - +18.6 / +23.9 ps
   * - Partition, ``func`` setup / hold, FF
     - +123.4 / +9.6 ps
     - +123.4 / +9.6 ps
   * - Partition, ``shift`` setup / hold, SS
     - +9,109.6 / +23.9 ps
     - +9,109.6 / +23.9 ps
   * - Partition, ``shift`` setup / hold, FF
     - +9,214.4 / +9.6 ps
     - +9,214.4 / +9.6 ps
   * - Top, ``func`` setup / hold, SS
     - +6.1 / +39.0 ps
     - +6.1 / +39.1 ps
   * - Top, ``func`` setup / hold, FF
     - +222.2 / +11.4 ps
     - +222.2 / +11.4 ps
   * - Top, ``shift`` setup / hold, SS
     - +5,327.5 / +38.7 ps
     - +5,327.5 / +38.7 ps
   * - Top, ``shift`` setup / hold, FF
     - +5,626.4 / +11.4 ps
     - +5,626.4 / +11.4 ps
   * - Flat ``func``: setup SS / hold FF / setup TT / hold TT
     - +9.0 / +9.6 / +158.4 / +19.2 ps
     - +9.0 / +9.6 / +158.4 / +19.2 ps
   * - Flat ``shift``: setup SS / hold SS
     - +5,330.6 / +24.0 ps
     - +5,330.6 / +24.0 ps
   * - ``scan_en`` hold at the ``SE`` pins, FF / SS (flat)
     - +10.7 / +64.6 ps
     - +10.7 / +64.6 ps
   * - ``scan_en`` setup at the ``SE`` pins, SS / FF (flat)
     - +4,879.5 / +5,372.1 ps
     - +4,879.5 / +5,372.1 ps
   * - Static drop, partition VDD / VSS (limit 1.0%)
     - 0.94% / 0.64%
     - 0.94% / 0.64%
   * - Static drop, top VDD / VSS (limit 2.0%)
     - 1.57% / 1.81%
     - 1.57% / 1.81%
   * - Static drop, both levels VDD / VSS (limit 3%)
     - 2.51% / 2.46%
     - 2.51% / 2.46%
   * - Power on the workload, partition / top
     - 78.21 / 324.38 mW
     - 78.21 / 324.38 mW
   * - Top cells placed (layout) / logic cells of ``files.synth``
     - 39,218 / 15,533
     - 39,222 / 15,605
   * - Top cell area
     - 5,378.4 um2
     - 5,379.1 um2
   * - Cells added, removed, resized, moved; nets routed again (frozen check)
     - 1, 0, 0, 0; 2 (against the frozen top)
     - 4, 0, 0, 0; 16 (against release 1.3's top)

Bit 3 loses 64 ps of setup at SS through the AND5 and AO31 ahead of its
port buffer, and gains 22 ps of hold. Every other ``ahb_hrdata`` bit loses
16 to 22 ps of setup at SS and 7 to 10 ps at FF, because the read
registers' outputs now carry the gates' inputs too; the worst keeps
583.7 ps. No other slack, drop or power figure of the command or of our
checks moved by more than 0.1 ps, and the top's wire length grew by 49 um. The logic cell
count of ``files.synth`` rose by 72 because the patched copy was
synthesized again from scratch; the layout has four cells more.

Release runs and hand-off
-------------------------

On the same build, after a copy of the clean run's ``build/signoff`` was
kept (``--release`` runs write there too):

.. code-block:: text

   signoff run signoff/dwu_part.toml --release          (14.0 min)
   SIGNOFF PASS dwu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff run signoff/dwu_top_status.toml --release    (15.9 min)
   SIGNOFF PASS dwu_top: 30 passed; not applicable: lock, antenna, rebuilt, faults

``make handoff`` then wrote the integrator's views in 27 s, the top's from
``build/status`` (its netlist equals ``build/status/final.v``), and every
view check passed::

   PASS abstract dwu_top.lef against dwu_top.gds: outline 574.128 x 143.370 um, 727 pins, 0 faults
   PASS abstract dwu_part.lef against dwu_part.gds: outline 281.232 x 51.840 um, 548 pins, 0 faults
   PASS timing dwu_top_slow.lib against the routed level: 7 paths, 0 off
   PASS timing dwu_top_fast.lib against the routed level: 7 paths, 0 off
   PASS timing dwu_part_slow.lib against the routed level: 5 paths, 0 off
   PASS timing dwu_part_typ.lib against the routed level: 5 paths, 0 off
   PASS timing dwu_part_fast.lib against the routed level: 5 paths, 0 off

Against release 1.3's hand-off folder: ``dwu_top.lef``, both pin-order
files and every partition view but its GDS are byte for byte the same, and
the partition's GDS differs only in its date records. The top's netlist,
SPEF, GDS and timing views differ, as the change intends. The two top
constraint files differ only in the ``hclk`` register that the AHB port
budgets reference (``u_cdc.tokens_gray_held[23]`` in place of
``u_cdc.u_count_sync.stage2[15]``). The constraints take the register
nearest the mean ``hclk`` arrival, and the earliest ``hclk`` sink moved by
0.1 ps.

CI
--

``.ci/run`` on a fresh clone of c250bfb with an empty ``HOME``: 29 steps
passed, 0 failed, in 28.7 minutes, with the release runs going on beside
it. Its new steps: ``status_src`` (the patch applied to a copy),
``status_bench``, ``status_unit`` and ``status_xcheck`` on the copy (0.3 min
together), ``function_status`` (the patched copy's synthesis and the
command's lock, design, bench, coverage and mutant checks on
``signoff/dwu_top_status.toml``, 6.1 min), ``status_eco`` (1.7 min),
``routed_status`` (router violations and slack of the released top),
``equiv_status`` (the released top's netlist equal to the patched RTL,
0.2 min) and ``scan_top`` on the released top. ``function_top`` still runs
release 1.3's bench on release 1.3's RTL.

Repeat on a replaced machine
----------------------------

The build machine was replaced after this release was cut. On the new one,
``make signoff THREADS=8`` ran again from a fresh clone of 1f99198 (main,
whose changes after c250bfb are documents only) with an empty ``build/``
and an empty ``HOME``: 11 passed, 0 failed, in 74 minutes, the sign-off
command's steps taking 22.9 minutes (partition) and 31.8 minutes (top)
against 9.0 and 12.8 before. SIGNOFF PASS dwu_part (28 passed) and SIGNOFF
PASS dwu_top on ``signoff/dwu_top_status.toml`` (30 passed; cells added 4,
removed, resized and moved 0, nets routed again 16). The command's figures
read from both ``report.json`` files equal this record's: setup +18.55 and
+6.10 ps, hold +9.62 and +11.40 ps, power 78.21 and 324.38 mW, top VSS drop
1.8144%, partition drop 0.94086%, 15,671 synthesized and 39,222 placed top
cells. ``make checks CHECK_STAGE=route``: 64 RESULT lines, all passing;
``make port-budgets``: 7.2 ps least headroom. ``.ci/run`` on a fresh clone
of 1f99198 with an empty ``HOME``: 29 passed, 0 failed, in 35 minutes of
steps. The release runs and ``make handoff`` were not repeated there.

Not run or not judged
---------------------

* The lock check is not applicable in a clone without a lock folder beside
  it; ``signoff lock`` passed in the working tree.
* The register files' timing and power rest on their typical-only model.
* The command's mutant draw has no mutant in the new expression; the eight
  hand mutants of ``make status-mutants`` stand in for it.
* The ``ERROR[1]`` same-cycle check in ``+test=special`` aims its clearing
  writes at the arrival seen on earlier tokens, since the case has only
  four NaN tokens. The run fails unless it sees at least one set win and
  one clear, and it passed in this run; should the arrival move by a cycle,
  it fails with a message naming the check.
  The unit bench sweeps that flag fully.
* The fabric reset check reads ``core_ready`` and ``busy`` in the first
  STATUS read after the reset without judging them, since they come through
  the crossing from the running core.
* Release 1.3's configurations (``signoff/dwu_top_eco.toml`` and
  ``signoff/dwu_top.toml``) were not run whole in this release; CI runs the
  function checks of ``signoff/dwu_top.toml`` on release 1.3's RTL and
  bench.
* Fill under the four gates was re-laid; the frozen check counts no fill.
