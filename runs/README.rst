Runs
====

One line a run that decided something. Figures are at the slow corner (SS,
0.63 V, 100 C) in ``func`` unless a column says otherwise. Placement figures
use parasitics estimated from placement and ideal clocks, so they are
estimates. Register-file timing rests on the kit's typical-only view.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `first-synthesis <first_synthesis.rst>`_
     - 025fbc8
     - partition
     - synthesis
     - +14 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 9,167 cells area
   * - `top-reset-bypass <top_reset_bypass.rst>`_
     - a045750
     - top
     - placement
     - -349.6
     - -38,837
     - +31.5
     - n/a
     - n/a
     - n/a
   * - `placement-both <placement_both.rst>`_
     - 8c42d76
     - partition
     - placement
     - +31.8
     - 0
     - +29.9
     - n/a
     - n/a
     - 10,344 (72% of core)
   * - `placement-both <placement_both.rst>`_
     - 8c42d76
     - top
     - placement
     - +64.5
     - 0
     - +32.2
     - n/a
     - n/a
     - 62,885 (76% of the spine core, partitions included)

Checks that are not layout runs have records of their own:
`four-state reset check <xcheck.rst>`_ and `first mutant draw <mutants_first.rst>`_.
