Reset inputs of the top after the clock tree
============================================

The first sign-off timing of the routed top (scratch partition views)
failed on the reset inputs alone:

.. code-block:: text

   fail setup/func/SS: -0.44308 ns (at least 0), rst_n to u_reset.part_rst_n[2]$_DFF_P_/D; 13 of 14497 endpoints miss
   fail hold/shift/FF: -0.004427 ns (at least 0), hresetn to u_reset.u_fabric_sync.stage1$_DFF_P_/D; 1 of 14439 endpoints miss

Setup in ``func``. Outside shift the constraints bound ``rst_n`` and
``hresetn`` with ``set_max_delay -ignore_clock_latency``, but give their
input delays against the mean clock arrival. After the tree the launch
side then carries the whole tree latency (about 550 ps at SS) while the
capture side carries none, so no layout meets the bound. Before the tree
both were zero and the paths met by 94 ps. Given against the clock edge
(``-clock clk`` and ``-clock hclk``, outside shift only), the same layout
passed every setup item at every corner. That change belongs in the
constraints. Until it is made, the flow's repairs see the reset delays
against the clock edge and its reports keep the constraints as written.

Hold in ``shift``. The flow times the functional clocks with ``scan_en``
free, and there the reset inputs have no hold check, so the 4 ps miss into
the fabric reset synchronizer was never repaired. The global route stage
now also repairs hold with the ``shift`` constraints. Reading a second
mode into a session adds to the first, so each mode's exceptions, case
analysis and reset delays are taken back before the next is read.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - setup/func/SS, constraints as written
     - -443 ps
     - -534 ps (open, needs the constraint change)
   * - setup/func/SS, reset delays against the clock edge
     - n/a
     - met
   * - hold/shift/FF
     - -4.4 ps
     - met in sign-off
