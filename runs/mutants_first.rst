First mutant draw
=================

The first landing whose testbench passed ran the sign-off mutant check at
both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Over all modules
     - Control logic
     - Verdict
   * - top
     - 26 or more of 30
     - 14 or more of 20
     - pass
   * - partition
     - 25 of 30 (83.3%, bar 85%)
     - pass
     - fail, listed open

Partition survivors: the BF16 rounding's sticky bit (only an exact rounding
tie shows it), the multiplier's flush compare at the exponent boundary, the
adder's NaN test of its second operand, the activation buffer's slot release,
and the reset term of a clock gate's enable. Better tests for the first three
are directed vectors found with the reference model.
