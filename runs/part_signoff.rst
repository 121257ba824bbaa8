Partition sign-off
==================

The partition was rebuilt from a clean synthesis with the register-file
pairs abutted (commit 4cb6a84 and later) and given a whole run of the sign-off
command in both modes, with ``--record``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS dwu_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +30.8 / +244.7 / +334.1 ps
   * - Hold slack, func, FF / TT / SS
     - +8.8 / +15.4 / +20.0 ps
   * - Clock skew, latency at SS
     - 20.5 ps, 322 ps
   * - Port register skew
     - 9.6 ps
   * - Clock slew at registers, TT
     - 26.5 ps
   * - Router violations, DRC violations
     - 0, 0 (15,945 markers in 13 rules that stock blocks break too)
   * - Static IR drop
     - 0.71% (4.95 mV), against the 1.0% partition share
   * - Power on the workload
     - 96.8 mW, of which 79.0 mW in the register files
   * - Placed cells, utilization
     - 51,927, 76.2%
   * - Lines, branches covered
     - 99.1%, 99.0%
   * - Mutants caught
     - 93.3% (28 of 30), control 95% (19 of 20)

Between this run and the first one the gate-level runs were mended (the RTL
checks now wait for four cycles of reset in a row, which a random power-up
state cannot give), and the 15 spacing markers between the back-to-back
register files went away with the abutted placement.

The register files have only a typical timing view, so the slack on their
paths is an estimate. Their power is the kit Liberty's own figure with the
specification's 2.0 mW and 1.2 mW added on top, which is why they carry 79 mW
of the 96.8 mW. The IR figure is therefore pessimistic against the
specification's macro figures, and it still passes.
