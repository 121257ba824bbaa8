Top placement with the reset bypass merged into port logic
==========================================================

The first placement of the top missed the core clock by far:

.. code-block:: text

   func, SS: WNS -349.6 ps, TNS -38.8 ns, 414 failing endpoints
   334 of the 414 start at rst_n

Synthesis had merged the test-mode bypass of the core reset synchronizer
(``test_mode ? ~rst_n : synchronized``) into the gates behind it. With the
mux gone, case analysis on ``test_mode`` could not block the raw ``rst_n``,
so the raw reset was timed into about 580 endpoints, among them the gated
``drain_valid`` at the far east edge.

Fix: the ports are now gated by the synchronizer outputs alone, the bypass
only selects the source of the flop resets, and the east drain port has its
own synchronizer beside it. The reset is copied per unit group.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - before (a045750)
     - -349.6
     - -38,837
     - 414
   * - after (8c42d76)
     - +64.5
     - 0
     - 0

The next paths were ``drain_ready`` into the east port register and the
drained-tile counter; counting drained tiles a cycle after the handshake and
keeping the drain selects at the east side cleared them.
