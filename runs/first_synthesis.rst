First synthesis and sizing
==========================

The first synthesis of the whole partition at ``LANES`` = 8, with LVT and RVT
cells at SS and the register files as black boxes, gave:

.. code-block:: text

   cells 42047
   registers 11275
   area 9166.710

The derivative engines take about 13,500 of those cells and 3,846 registers.
The top level, with the partition as a black box, came to 17,217 cells and
6,771 registers in its first run; after the reset and drain changes of
`top-reset-bypass <top_reset_bypass.rst>`_ it is 17,826 cells and 6,794
registers (commit 8c42d76).

Sizing follows the specification's rule: ``LANES`` is the value in 4 to 8
whose partition count is nearest 70,000 cells. ``LANES`` = 8 is the top of
the range and the nearest, so it stays, and a token takes 1024/8 = 128
cycles, which is the locked throughput goal as it stands. The plan's estimate
of 70,000 cells a partition and 30,000 in the top is too high for this RTL:
we record 42,047 and 17,826 as the planned sizes, and both lie far under the
locked ceilings (140,000 and 60,000) and under the 110,000 cells that one
sign-off run fits on this machine.

Nothing was padded or cut to move the count.
