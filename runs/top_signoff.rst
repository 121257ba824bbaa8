Top sign-off
============

The top was routed against the routed partition views (partition at
commit 4cb6a84 and later, top RTL with the kit-cell test select and the
two-period reset bound) and given a whole run of the sign-off command in
both modes.

First whole run
---------------

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.01702 ns, drain_ready to u_drain_merge.g_entry[4].u_gate.u_icg/ENA; 10 of 14435 endpoints miss
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.6067 % (at most 2), 18.2 mV at u_part_ne
           fail drop/VSS: 4.6031 % (at most 2), 32.2 mV at u_part_se
   FAIL  levels       0 of 1 items passed
           fail dwu_part: build/signoff/dwu_part/report.json says PASS, but changed since: rtl/top/dwu_drain_merge.sv
   PASS  crossings, structure, equiv, rtl, gatesim, mutants, coverage, clocks, lvs, drc, routing
   SIGNOFF FAIL dwu_top (not signed off): 26 passed; failed: ir, slack, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - -17.0 / +128.5 / +212.7 ps
   * - Hold slack, func, FF
     - +12.2 ps
   * - Clock skew, latency at SS (top registers)
     - 30.0 ps, 643 ps
   * - Port register skew
     - 11.4 ps
   * - Power on the workload
     - 398.7 mW, 387.3 mW of it in the four partitions
   * - Static IR drop
     - 2.61% VDD, 4.60% VSS

Setup. The drain FIFO's entry clock gates were enabled by the FIFO write,
which depends on ``drain_ready``, an input that arrives 365 ps into the cycle
at the east edge. We now let the entry under the write pointer take every
beat that reaches the final merge, kept or passed to the port, and move the
pointer only for kept beats, so ``drain_ready`` is out of the enables. The
same flow run then showed the taps' load enables from the partitions'
``drain_valid`` across 256 bits at -17.6 ps, so the taps now load in every
cycle. The flow's own timing of the routed top went from -5.4 ps to +44.9 ps
(commit 8547d67). Both changes are after RTL freeze and rest on this report.

IR. Each partition draws 96.8 mW on the workload, and 79 mW of that is in
its register files: the kit Liberty's own register-file power, with the
specification's 2.0 mW and 1.2 mW added on top. The whole die then draws about
4.9 W/mm2 against the 1.2 to 2 W/mm2 of the plan, and the drop at the
partitions' 0.288 um M6 supply pins is most of what is left after the M7 to
M9 straps were closed up (see the supply grid record). It stays open.

Levels. The partition's run was older than the drain change, which its
testbench sees through the top's RTL, so it has to run again.

Second whole run
----------------

After the drain FIFO and tap changes (commit 8547d67), the partition was run
again (SIGNOFF PASS, with every figure as before) and then the top:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.607 % (at most 2), 18.2 mV at u_part_ne
           fail drop/VSS: 4.6027 % (at most 2), 32.2 mV at u_part_se
   SIGNOFF OPEN dwu_top (not signed off): 28 passed; open: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, func, SS
     - -17.0 ps
     - +36.9 ps
   * - Setup slack, func, TT / FF
     - +128.5 / +212.7 ps
     - +170.7 / +235.4 ps
   * - Hold slack, func, FF
     - +12.2 ps
     - +9.3 ps
   * - Clock skew (top registers), latency at SS
     - 30.0 ps, 643 ps
     - 28.3 ps, 628 ps
   * - Port register skew
     - 11.4 ps
     - 16.8 ps
   * - Static IR drop, VDD / VSS
     - 2.61% / 4.60%
     - 2.61% / 4.60%

The static drop stays open. Summed with the partition's own drop (``make
ir-sum``), it comes to 3.31% on VDD and 5.23% on VSS against the 3% per rail.
