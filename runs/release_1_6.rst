Release 1.6 sign-off
====================

Release 1.6 fixes a race in the testbench's AHB manager and signs off both
speed grades with the fixed bench. The design, the constraints, the flow
settings and the layouts of both grades are release 1.5's.

Release 1.6 is commit 4dbf398. One clean ``make signoff THREADS=8`` ran
there, then ``signoff run --release`` on all four configurations and ``make
handoff`` for both grades (section "Release run at 4dbf398").

The race
--------

The bench's ``ahb_write`` and ``ahb_read`` filled slot 0 of the shared
transfer slots and only then called ``ahb_run``, which waited for
``ahb_busy``. The ``core_reset`` run leaves a ``STATUS`` poll running beside
the streams after the core reset. When the stream process reran its token's
``CTRL`` write, the poll's ``ahb_read`` overwrote slot 0 while that write
was on the bus. At 0.833 ns an ``hclk`` edge falls between the two, so the
write's address phase was already out and its data phase took the read
filler 0xBAD00000. ``CTRL`` then selected mode 0, and every later token was
checked against GELU results. At 0.909 ns the overwrite comes before the
address phase, and the write went out as a ``STATUS`` read. ``CTRL`` already
held 1, so the lost write went unseen. Release 1.5 listed the failing run in
``signoff/pending`` (review row R28).

The fix
-------

A caller now takes the bus before it fills a slot, and gives it back after
it has read the responses and data. ``ahb_take`` waits at ``hclk`` edges
while the bus is held, as ``ahb_run`` did, and ``ahb_give`` releases it at
the time that ``ahb_run`` used to. ``ahb_write``, ``ahb_read``, every test
that fills slots and calls ``ahb_run`` itself, and the code that the STATUS
error patch adds to the bench (the ``ERROR`` and ``STATUS`` checks, the burst
around a fabric reset, the ``ERROR[1]`` and ``ERROR[0]`` sweeps and the
register tests) follow it. ``fabric_reset`` took the bus first already. Its
cut ``CTRL`` write is now filled by the process that holds the bus, before
the fork, and not inside the forked branch. In the ``ERROR[1]`` sweep the
late ``ERROR`` read of a burst that placed no flag now comes after the bus
is given back, and the clearing write's time is kept before that.

A guard closes the slots when a run starts and keeps them closed until the
bus is given back. ``set_op`` fails the run when a slot is filled in that
span. A guard that names the holding process would be tighter, but the
sign-off command's bench build does not compile ``process::self()`` in this
bench (its split functions lose the process handle), so the slots' state
stands in.

The unit benches in ``tests/unit/`` drive their AHB port from one process
at a time, with the address and data in each call's arguments, and share no
slots, so they did not change.

The guard on release 1.5's order
--------------------------------

We added the guard to a scratch copy of release 1.5's patched bench, with
the bus taken inside ``ahb_run`` as before, and a monitor that prints each
``CTRL`` write's data phase. The ``core_reset`` run at 0.833 ns on the
patched RTL:

.. code-block:: text

   701.077 ns: core reset with traffic in flight
   ERROR 821.907 ns: slot 0 filled with a read of 0x008 while another caller holds the bus; it held a write of 0x000
   825.370 ns: CTRL write data phase ends, hwdata 0xbad00000
   ERROR 1268.097 ns: wrong drain beat 0 of group 3 in tile 0 of the run: tag got 0180 expected 0180
   BENCH FAIL

At 0.909 ns the guard stops the same run at 880.425 ns, where the lost write
had passed unseen. The ``fabric_reset`` and ``special`` runs pass with the
guard at both periods.

No other transfer moved
-----------------------

A scratch monitor printed every AHB transfer (end time, direction, address,
data) of every run, with release 1.5's bench and with the fixed one, on the
patched RTL and on the checked-out RTL, at 0.833 and 0.909 ns. In all 88
pairs of runs the transfers are the same in number, time and data, except
one in each ``core_reset`` run:

.. code-block:: text

   patched RTL, 0.833 ns:  < XFER 825.370 ns W 0x000 0xbad00000   > XFER 825.370 ns W 0x000 0x00000001
   patched RTL, 0.909 ns:  < XFER 885.370 ns R 0x008 0x00000007   > XFER 885.370 ns W 0x000 0x00000001

The checked-out RTL gives the same two lines. The patched runs carry 819
transfers at 0.833 ns and 828 at 0.909 ns.

Release run at 4dbf398
----------------------

One ``make signoff THREADS=8`` ran from a fresh clone of commit 4dbf398
with an empty ``build/`` and an empty ``HOME``, on the machine of release
1.5's run (15 cores, 48 GiB), with short simulations beside it for its
first hour. The step count closed at 22 passed and 0 failed in 72
minutes::

   flow_part                    PASS                2.4 min
   flow_top                     PASS                2.8 min
   eco                          PASS                3.6 min
   status_eco                   PASS                3.2 min
   scan_part                    PASS                0.0 min
   scan_top                     PASS                0.1 min
   xcheck                       PASS                0.0 min
   signoff_part                 PASS               13.2 min
   signoff_top                  PASS               14.3 min
   checks                       PASS                0.7 min
   port_budgets                 PASS                0.3 min
   designs_1200                 PASS                0.0 min
   flow_part_1200               PASS                1.8 min
   flow_top_1200                PASS                2.5 min
   enable_1200                  PASS                0.3 min
   equiv_1200                   PASS                0.5 min
   scan_part_1200               PASS                0.0 min
   scan_top_1200                PASS                0.1 min
   signoff_part_1200            PASS                9.8 min
   signoff_top_1200             PASS               15.4 min
   checks_1200                  PASS                1.1 min
   port_budgets_1200            PASS                0.3 min

The last lines of the four sign-off runs:

.. code-block:: text

   SIGNOFF PASS dwu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dwu_top: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS dwu_part_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dwu_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` has nothing to compare in a clone. In the work tree it passes, and
the grade's runs there before the release (the same build inputs) said
SIGNOFF PASS with 29 and 30 passed. ``record`` passed at all four levels, so
no figure moved and ``runs/signoff.csv`` is unchanged. The grade's bench
lines:

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 3 (all): .../rtl/part/dwu_deriv_expsplit.sv:9: bit 3 of a constant inverted ...
         note: survivor 6 (all): .../rtl/part/dwu_fp32_add.sv:25: 'b[22:0] != 23'd0' inverted ...
         note: survivor 96 (control): .../rtl/part/dwu_deriv_regs.sv:20: ... rst_n stuck at 1 in '!rst_n' ...

The three survivors of each grade level are those of release 1.4's draw
(3, 6 and 96 at the partition, 13, 25 and 94 at the top), each caught by a
unit bench (record "Mutant survivors of release 1.0").

``make checks CHECK_STAGE=route`` passed 64 of 64 targets at each grade,
and the port budgets passed with 7.2 ps least headroom at 1.1 GHz and 4.9
ps at 1.2 GHz. Both grades' synthesized netlists (``build/part``,
``build/top``, ``build/status``, ``build/part_1200``, ``build/top_1200``)
and the routed DEFs of both levels of both grades and of the released top
are byte for byte those that release 1.5's sources (be10dfc, which changes
only documents after 281b7c2) gave on the same machine earlier the same
day.

``signoff run --release`` then ran on the same build, one configuration
at a time, the partition of each grade before its top (11.0, 13.3, 12.2 and
15.1 minutes):

.. code-block:: text

   SIGNOFF PASS dwu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dwu_top: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS dwu_part_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dwu_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make handoff`` wrote ``build/handoff`` and ``build/handoff_1200`` in 1.2
minutes. All 7 view checks passed for each grade (both abstracts against
their GDS, 727 and 548 pins, 0 faults; every timing view within 1.3 ps of
its routed level), and the two grades' pin order files are equal.

CI, ``.ci/run`` on a fresh clone of 4dbf398 with an empty ``HOME`` on the
same machine, alone after the hand-off, passed 42 of 42 steps in 26.0
minutes from the package installs to the count. The grade's configurations
now run their bench checks at 0.833 ns with every run passing. The longest
steps::

   flows                        PASS                5.3 min
   function_status              PASS                4.2 min
   function_top                 PASS                4.1 min
   function_part                PASS                1.9 min
   eco_top                      PASS                1.7 min
   status_eco                   PASS                1.4 min

Release 1.5's CI took 22.5 minutes alone on this machine. The flows and the
function checks ran 0.2 to 1.1 minutes longer each this time, with the same
steps and the same inputs to the flows; the bench changes add no step.

Before and after
----------------

Release 1.5's figures are from its record of the clean run at 281b7c2,
whose 1.1 GHz figures repeat release 1.4's. Its 1.1 GHz coverage was read
again for this record from ``signoff run --only design,bench,coverage`` on a checkout
of 281b7c2. Release 1.6's figures are from the run above.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz, 1.5
     - 1.1 GHz, 1.6
     - 1.2 GHz, 1.5
     - 1.2 GHz, 1.6
   * - Bench runs passing, each level
     - 11 of 11
     - 11 of 11
     - 10 of 11 (``core_reset``)
     - 11 of 11
   * - Cycles a token (``+test=workload``)
     - 128
     - 128
     - 128
     - 128
   * - Line coverage, partition and top
     - 99.148%, 99.444%
     - 99.148%, 99.444%
     - not measured (bench failed)
     - 99.148%, 99.444%
   * - Branch coverage, partition and top
     - 99.035%, 99.359%
     - 99.035%, 99.359%
     - not measured
     - 99.035%, 99.359%
   * - Mutants caught, all and control, each level
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - not drawn (bench failed with no mutant on)
     - 28 of 30, 19 of 20
   * - Survivors
     - three at each level (numbers not kept in the record)
     - 3, 6, 96; 13, 25, 94
     - not drawn
     - 3, 6, 96; 13, 25, 94
   * - Gate-level items, each level
     - 22 of 22
     - 22 of 22
     - 20 of 22 (``core_reset`` on both netlists)
     - 22 of 22
   * - Setup at SS, partition and top
     - +18.55, +6.10 ps
     - +18.55, +6.10 ps
     - +18.41, +18.36 ps
     - +18.41, +18.36 ps
   * - Hold at FF, partition and top
     - +9.62, +11.40 ps
     - +9.62, +11.40 ps
     - +5.44, +10.48 ps
     - +5.44, +10.48 ps
   * - Power, partition and top
     - 78.21, 324.38 mW
     - 78.21, 324.38 mW
     - 85.05, 353.56 mW
     - 85.05, 353.56 mW
   * - Static drop, partition and top (VDD / VSS)
     - 0.94 / 0.64%, 1.57 / 1.81%
     - 0.94 / 0.64%, 1.57 / 1.81%
     - 0.86 / 0.77%, 1.71 / 1.97%
     - 0.86 / 0.77%, 1.71 / 1.97%
   * - Own checks, port budget headroom
     - 64 of 64, 7.2 ps
     - 64 of 64, 7.2 ps
     - 64 of 64, 4.9 ps
     - 64 of 64, 4.9 ps
   * - Sign-off verdict, partition and top
     - PASS, PASS
     - PASS, PASS
     - OPEN, OPEN
     - PASS, PASS

Clock ratio sweep
-----------------

``make bench-sweep`` at 4dbf398 ran the 11 bench cases at eight core
periods on the patched copy (``status``) and on the checked-out RTL and
bench (``base``), 176 runs in 1.1 minutes at 8 jobs:

.. code-block:: text

   period   copy     passed  failed
   0.800    status       11       0
   0.800    base         11       0
   0.820    status       11       0
   0.820    base         11       0
   0.833    status       11       0
   0.833    base         11       0
   0.850    status       11       0
   0.850    base         11       0
   0.880    status       11       0
   0.880    base         11       0
   0.909    status       11       0
   0.909    base         11       0
   0.930    status       11       0
   0.930    base         11       0
   0.950    status       10       1
     status_0.950 FAIL test=special
   0.950    base         11       0
   1 of 16 sweep jobs failed

The special case at 0.950 ns fails its ``ERROR[1]`` sweep, not a data or
register check:

.. code-block:: text

   5963.470 ns: ERROR[1] clearing write at hclk edge 99 after the last beat, flag set at edge 97
   7405.470 ns: ERROR[1] clearing write at hclk edge 97 after the last beat, flag set at edge 98
   8899.470 ns: ERROR[1] clearing write at hclk edge 93 after the last beat, flag set at edge 97
   10091.470 ns: ERROR[1] sweep: set in the clearing cycle 0 times, cleared after it was set 2 times

The first NaN token's flag arrives at ``hclk`` edge 97 after its last beat,
and the sweep aims the second token's clearing write there. At this ratio
the second flag arrives at edge 98, so the write misses the clearing cycle,
and the third write is aimed five edges early on purpose. Release 1.5's
patched bench gives the same log at 0.950 ns, so the fix did not cause it.
The stimulus is not changed in this release, and ``signoff/pending`` lists
the miss as ``bench_sweep``. A finer sweep of the fixed bench at 4dbf398,
at 33 periods from 0.800 to 0.960 ns in steps of 5 ps and at 0.834 and
0.842 ns (770 runs), failed only this run at 0.950 ns.

The sweep target was seen to fail on a bad bench: with release 1.5's patched
bench in place of the copy's (``make bench-sweep BENCH_SWEEP_PERIODS=0.833
SWEEP_STATUS_BENCH=...``) it reported ``status_0.833 FAIL test=core_reset``
and exited 2. Release 1.5's record found ``core_reset`` alone failing at
nine periods from 0.810 to 0.890 ns; the fixed bench passes at each of them.

Diffs against release 1.5
-------------------------

The patch's RTL hunk and its ``tests/unit/top_tb.sv`` hunks are byte for
byte release 1.5's, and so is every patched RTL file in
``build/status/src`` (sha256 of each file before and after). Only the
bench's hunks changed. ``git diff 281b7c2 4dbf398 -- tb/dwu_tb.sv``:

.. code-block:: diff

   diff --git a/tb/dwu_tb.sv b/tb/dwu_tb.sv
   index 2a58270..8a0e170 100644
   --- a/tb/dwu_tb.sv
   +++ b/tb/dwu_tb.sv
   @@ -205,7 +205,13 @@ module dwu_tb;
        end

      // AHB MANAGER
   +  // Every caller shares the transfer slots, so a caller takes the bus before
   +  // it fills a slot and gives it back once it has read the results. The
   +  // slots close when a run starts and stay closed until the bus is given
   +  // back, so a slot filled in that span comes from another caller and fails
   +  // the run.
      localparam int MAX_OPS = 8;
   +  bit ahb_slots_open = 1'b0;
      bit op_write [MAX_OPS];
      bit op_other [MAX_OPS];
      logic [1:0] op_trans [MAX_OPS];
   @@ -218,6 +224,9 @@ module dwu_tb;

      function automatic void set_op(int index, bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2,
                                     bit other = 1'b0, logic [1:0] trans = 2'b10);
   +    if (ahb_busy && !ahb_slots_open)
   +      fail($sformatf("slot %0d filled with a %s of 0x%03h while another caller holds the bus; it held a %s of 0x%03h",
   +                     index, write ? "write" : "read", addr, op_write[index] ? "write" : "read", op_addr[index]));
        op_write[index] = write;
        op_trans[index] = trans;
        op_addr[index] = addr;
   @@ -226,6 +235,18 @@ module dwu_tb;
        op_other[index] = other;
      endfunction

   +  task automatic ahb_take();
   +    while (ahb_busy)
   +      @(posedge hclk);
   +    ahb_busy = 1'b1;
   +    ahb_slots_open = 1'b1;
   +  endtask
   +
   +  function automatic void ahb_give();
   +    ahb_busy = 1'b0;
   +    ahb_slots_open = 1'b0;
   +  endfunction
   +
      task automatic drive_address(int index);
        if (index < 0) begin
          ahb_hsel = 1'b0;
   @@ -242,15 +263,13 @@ module dwu_tb;

      // Runs transfers 0 to count-1 back to back, address phases overlapping
      // data phases. A response must be OKAY in every cycle, or ERROR for two
   -  // cycles with hreadyout low in the first.
   +  // cycles with hreadyout low in the first. The caller holds the bus.
      task automatic ahb_run(int count, bit raise_hresetn = 1'b0);
        int address_index = 0;
        int data_index = -1;
        int error_cycles = 0;

   -    while (ahb_busy && !raise_hresetn)
   -      @(posedge hclk);
   -    ahb_busy = 1'b1;
   +    ahb_slots_open = 1'b0;
        @(posedge hclk);
        #(drive_delay);
        drive_address(0);
   @@ -294,21 +313,24 @@ module dwu_tb;
        end
        #(drive_delay);
        drive_address(-1);
   -    ahb_busy = 1'b0;
      endtask

      task automatic ahb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 1'b0, logic [2:0] size = 3'd2);
   +    ahb_take();
        set_op(0, 1'b1, addr, data, size);
        ahb_run(1);
        check_response(0, expect_error);
   +    ahb_give();
      endtask

      task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0,
                              input logic [2:0] size = 3'd2);
   +    ahb_take();
        set_op(0, 1'b0, addr, '0, size);
        ahb_run(1);
        check_response(0, expect_error);
        data = op_rdata[0];
   +    ahb_give();
      endtask

      task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
   @@ -671,19 +693,17 @@ module dwu_tb;
        ahb_expect(ERROR, 32'h4);
        ahb_write(CMD, 32'h1);
        ahb_expect(STATUS, 32'h3, 32'h3);
   -    while (ahb_busy)
   -      @(posedge hclk);
   -    ahb_busy = 1'b1;
   +    ahb_take();
        @(posedge hclk);
        #(hclk_period * 0.3);
        hresetn = 1'b0;

        if (!write_after) begin
   +      set_op(0, 1'b1, CTRL, 32'h1);
          fork
            begin
              @(posedge hclk);
              #(drive_delay);
   -          set_op(0, 1'b1, CTRL, 32'h1);
              drive_address(0);
              @(posedge hclk);
              #(drive_delay);
   @@ -721,7 +741,7 @@ module dwu_tb;
            fail($sformatf("ID read behind the first write after the fabric reset gave 0x%08h", op_rdata[1]));
        end
        #(drive_delay);
   -    ahb_busy = 1'b0;
   +    ahb_give();

        ahb_expect(CTRL, write_after ? 32'(value) : 32'h0);
        ahb_expect(ERROR, 32'h0);
   @@ -804,6 +824,7 @@ module dwu_tb;
        ahb_write(CMD, 32'hFFFF_FFFE);
        ahb_expect(CMD, 32'h0);
        ahb_expect(STATUS, 32'h1);
   +    ahb_take();
        foreach (op_write[i])
          set_op(i, i % 2 == 0, CTRL, 32'(i / 2 % 2 == 0));
        ahb_run(MAX_OPS);
   @@ -812,14 +833,17 @@ module dwu_tb;
          if (i % 2 == 1 && op_rdata[i][0] !== (i / 2 % 2 == 0))
            fail($sformatf("back-to-back read of CTRL after a write gave 0x%08h", op_rdata[i]));
        end
   +    ahb_give();

        // IDLE and BUSY transfers do nothing
   +    ahb_take();
        set_op(0, 1'b1, CTRL, 32'h1, 3'd2, 1'b0, 2'b00);
        set_op(1, 1'b1, CTRL, 32'h1, 3'd2, 1'b0, 2'b01);
        set_op(2, 1'b1, 12'h001, 32'h1, 3'd0, 1'b0, 2'b00);
        ahb_run(3);
        for (int i = 0; i < 3; i++)
          check_response(i, 1'b0);
   +    ahb_give();
        ahb_expect(CTRL, 32'h0);
        ahb_expect(ERROR, 32'h0);

   @@ -856,6 +880,7 @@ module dwu_tb;
        ahb_expect(ERROR, 32'h0);

        // an error response followed at once by a good transfer
   +    ahb_take();
        set_op(0, 1'b0, 12'h040, '0);
        set_op(1, 1'b1, CTRL, 32'h1);
        set_op(2, 1'b0, CTRL, '0);
   @@ -865,11 +890,13 @@ module dwu_tb;
        check_response(2, 1'b0);
        if (op_rdata[2][0] !== 1'b1)
          fail("CTRL write behind an ERROR response was lost");
   +    ahb_give();
        ahb_write(ERROR, 32'h4);
        ahb_write(CTRL, 32'h0);

        // wait states from another subordinate hold our address phase
        other_waits = 3;
   +    ahb_take();
        set_op(0, 1'b1, 12'h100, 32'hDEAD_BEEE, 3'd2, 1'b1);
        set_op(1, 1'b1, CTRL, 32'h1);
        set_op(2, 1'b0, 12'h104, '0, 3'd2, 1'b1);
   @@ -884,6 +911,7 @@ module dwu_tb;
          fail($sformatf("ID read behind wait states gave 0x%08h", op_rdata[3]));
        if (op_rdata[5][0] !== 1'b1)
          fail("CTRL write behind wait states was lost");
   +    ahb_give();
        ahb_write(CTRL, 32'h0);
        ahb_expect(CTRL, 32'h0);
        ahb_expect(ERROR, 32'h0);
   @@ -971,9 +999,11 @@ module dwu_tb;
        repeat (8)
          @(posedge hclk);
        if (test_name == "ahb") begin
   +      ahb_take();
          set_op(0, 1'b1, CTRL, 32'h1);
          first_transfer_after_rise(1, 3);
          check_response(0, 1'b0);
   +      ahb_give();
          ahb_expect(CTRL, 32'h1);
        end else begin
          #(hclk_period * 0.3);

The patched bench, release 1.5's against release 1.6's (``diff -u`` of
``build/status/src/tb/dwu_tb.sv`` as each release's patch makes it):

.. code-block:: diff

   --- release 1.5 patched tb/dwu_tb.sv
   +++ release 1.6 patched tb/dwu_tb.sv
   @@ -213,7 +213,13 @@
        end

      // AHB MANAGER
   +  // Every caller shares the transfer slots, so a caller takes the bus before
   +  // it fills a slot and gives it back once it has read the results. The
   +  // slots close when a run starts and stay closed until the bus is given
   +  // back, so a slot filled in that span comes from another caller and fails
   +  // the run.
      localparam int MAX_OPS = 8;
   +  bit ahb_slots_open = 1'b0;
      bit op_write [MAX_OPS];
      bit op_other [MAX_OPS];
      logic [1:0] op_trans [MAX_OPS];
   @@ -227,6 +233,9 @@

      function automatic void set_op(int index, bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2,
                                     bit other = 1'b0, logic [1:0] trans = 2'b10);
   +    if (ahb_busy && !ahb_slots_open)
   +      fail($sformatf("slot %0d filled with a %s of 0x%03h while another caller holds the bus; it held a %s of 0x%03h",
   +                     index, write ? "write" : "read", addr, op_write[index] ? "write" : "read", op_addr[index]));
        op_write[index] = write;
        op_trans[index] = trans;
        op_addr[index] = addr;
   @@ -235,6 +244,18 @@
        op_other[index] = other;
      endfunction

   +  task automatic ahb_take();
   +    while (ahb_busy)
   +      @(posedge hclk);
   +    ahb_busy = 1'b1;
   +    ahb_slots_open = 1'b1;
   +  endtask
   +
   +  function automatic void ahb_give();
   +    ahb_busy = 1'b0;
   +    ahb_slots_open = 1'b0;
   +  endfunction
   +
      task automatic drive_address(int index);
        if (index < 0) begin
          ahb_hsel = 1'b0;
   @@ -251,15 +272,13 @@

      // Runs transfers 0 to count-1 back to back, address phases overlapping
      // data phases. A response must be OKAY in every cycle, or ERROR for two
   -  // cycles with hreadyout low in the first.
   +  // cycles with hreadyout low in the first. The caller holds the bus.
      task automatic ahb_run(int count, bit raise_hresetn = 1'b0);
        int address_index = 0;
        int data_index = -1;
        int error_cycles = 0;

   -    while (ahb_busy && !raise_hresetn)
   -      @(posedge hclk);
   -    ahb_busy = 1'b1;
   +    ahb_slots_open = 1'b0;
        @(posedge hclk);
        #(drive_delay);
        drive_address(0);
   @@ -304,21 +323,24 @@
        end
        #(drive_delay);
        drive_address(-1);
   -    ahb_busy = 1'b0;
      endtask

      task automatic ahb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 1'b0, logic [2:0] size = 3'd2);
   +    ahb_take();
        set_op(0, 1'b1, addr, data, size);
        ahb_run(1);
        check_response(0, expect_error);
   +    ahb_give();
      endtask

      task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0,
                              input logic [2:0] size = 3'd2);
   +    ahb_take();
        set_op(0, 1'b0, addr, '0, size);
        ahb_run(1);
        check_response(0, expect_error);
        data = op_rdata[0];
   +    ahb_give();
      endtask

      task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
   @@ -341,6 +363,7 @@
      // ERROR, STATUS and ERROR back to back with no flag on its way, so both
      // ERROR reads give the flags and STATUS[3] must agree with them.
      task automatic expect_error_status(logic [2:0] flags);
   +    ahb_take();
        set_op(0, 1'b0, ERROR, '0);
        set_op(1, 1'b0, STATUS, '0);
        set_op(2, 1'b0, ERROR, '0);
   @@ -353,11 +376,13 @@
        if (op_rdata[1][3] !== (flags != 0))
          fail($sformatf("STATUS reads 0x%08h between ERROR reads of 0x%08h, expected error %b", op_rdata[1], op_rdata[0],
                         flags != 0));
   +    ahb_give();
      endtask

      // A write-1-to-clear of ERROR, then STATUS in the next transfer and ERROR
      // in the one after.
      task automatic clear_error_status(logic [2:0] clear, logic [2:0] flags);
   +    ahb_take();
        set_op(0, 1'b1, ERROR, {29'd0, clear});
        set_op(1, 1'b0, STATUS, '0);
        set_op(2, 1'b0, ERROR, '0);
   @@ -369,6 +394,7 @@
                         op_rdata[1], flags != 0));
        if (op_rdata[2] !== {29'd0, flags})
          fail($sformatf("ERROR reads 0x%08h after writing 0x%0h to it, expected 0x%08h", op_rdata[2], clear, flags));
   +    ahb_give();
      endtask

      // STATUS AND ERROR IN A BURST
   @@ -408,6 +434,7 @@

        $display("%0t: fabric reset in a burst of STATUS reads, ERROR 0x%0h", $realtime, flags);
        expect_error_status(flags);
   +    ahb_take();
        for (int i = 0; i < MAX_OPS; i++)
          set_op(i, 1'b0, STATUS, '0);
        fork
   @@ -446,6 +473,7 @@
            if (op_rdata[i][3] !== 1'b0)
              fail($sformatf("STATUS read %0d after the fabric reset gave 0x%08h", i, op_rdata[i]));
        end
   +    ahb_give();
        expect_error_status(3'b000);
      endtask

   @@ -826,19 +854,17 @@
        ahb_expect(ERROR, 32'h4);
        ahb_write(CMD, 32'h1);
        ahb_expect(STATUS, 32'hB, 32'hB);
   -    while (ahb_busy)
   -      @(posedge hclk);
   -    ahb_busy = 1'b1;
   +    ahb_take();
        @(posedge hclk);
        #(hclk_period * 0.3);
        hresetn = 1'b0;

        if (!write_after) begin
   +      set_op(0, 1'b1, CTRL, 32'h1);
          fork
            begin
              @(posedge hclk);
              #(drive_delay);
   -          set_op(0, 1'b1, CTRL, 32'h1);
              drive_address(0);
              @(posedge hclk);
              #(drive_delay);
   @@ -876,7 +902,7 @@
            fail($sformatf("ID read behind the first write after the fabric reset gave 0x%08h", op_rdata[1]));
        end
        #(drive_delay);
   -    ahb_busy = 1'b0;
   +    ahb_give();

        ahb_expect(CTRL, write_after ? 32'(value) : 32'h0);
        ahb_expect(ERROR, 32'h0);
   @@ -956,6 +982,7 @@
        int aim;
        bit left_set;
        logic [31:0] data;
   +    realtime write_done;

        set_edge = -1;
        left_set = 1'b1;
   @@ -965,6 +992,7 @@

        if (nan_arrival < 0) begin
          for (int burst = 0; burst < 200 && set_edge < 0; burst++) begin
   +        ahb_take();
            for (int i = 0; i < MAX_OPS; i++)
              set_op(i, 1'b0, i == MAX_OPS - 2 ? STATUS : ERROR, '0);
            ahb_run(MAX_OPS);
   @@ -972,6 +1000,7 @@
            for (int i = 0; i < MAX_OPS && set_edge < 0; i++)
              if (burst_read(i, ERROR) && op_rdata[i][1])
                set_edge = edge_after(origin, op_done[i]) - 1;
   +        ahb_give();
          end
          if (set_edge < 0) begin
            fail("NaN token left ERROR[1] clear");
   @@ -990,6 +1019,7 @@
          // the write's data phase ends seven edges after the call
          repeat (aim - 7)
            @(posedge hclk);
   +      ahb_take();
          for (int i = 0; i < MAX_OPS; i++)
            set_op(i, 1'b0, i == NAN_WRITE + 2 ? STATUS : ERROR, '0);
          set_op(NAN_WRITE, 1'b1, ERROR, 32'h2);
   @@ -1007,7 +1037,11 @@
            nan_set_won++;
          end else if (op_rdata[NAN_WRITE + 2][3] || op_rdata[NAN_WRITE + 3][1]) begin
            set_edge = edge_after(origin, op_done[op_rdata[NAN_WRITE + 2][3] ? NAN_WRITE + 1 : NAN_WRITE + 2]);
   -      end else begin
   +      end
   +      write_done = op_done[NAN_WRITE];
   +      ahb_give();
   +      // no read of the burst placed the flag
   +      if (left_set && set_edge < 0) begin
            repeat (24)
              @(posedge hclk);
            ahb_read(ERROR, data);
   @@ -1019,7 +1053,7 @@
            left_set = data[1];
          end
          $display("%0t: ERROR[1] clearing write at hclk edge %0d after the last beat, flag set at edge %0d", $realtime,
   -               edge_after(origin, op_done[NAN_WRITE]), set_edge);
   +               edge_after(origin, write_done), set_edge);
          if (leave_set && !left_set)
            fail($sformatf("ERROR[1] cleared by a write aimed five cycles ahead of it (edge %0d, flag at %0d)", aim,
                           set_edge));
   @@ -1076,6 +1110,7 @@
        for (int pass = 0; pass < 4; pass++) begin
          status_read = pass < 3 ? SWEEP_WRITE + 2 : SWEEP_WRITE + 1;
          for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
   +        ahb_take();
            for (int i = 0; i < MAX_OPS; i++)
              set_op(i, 1'b0, i == status_read ? STATUS : ERROR, '0);
            set_op(SWEEP_WRITE, 1'b1, ERROR, 32'h1);
   @@ -1094,6 +1129,7 @@
              set_won++;
            else if (op_rdata[SWEEP_WRITE - 1][0] && !error_after[0])
              cleared++;
   +        ahb_give();

            repeat (20)
              @(posedge hclk);
   @@ -1151,6 +1187,7 @@
        ahb_write(CMD, 32'hFFFF_FFFE);
        ahb_expect(CMD, 32'h0);
        ahb_expect(STATUS, 32'h1);
   +    ahb_take();
        foreach (op_write[i])
          set_op(i, i % 2 == 0, CTRL, 32'(i / 2 % 2 == 0));
        ahb_run(MAX_OPS);
   @@ -1159,14 +1196,17 @@
          if (i % 2 == 1 && op_rdata[i][0] !== (i / 2 % 2 == 0))
            fail($sformatf("back-to-back read of CTRL after a write gave 0x%08h", op_rdata[i]));
        end
   +    ahb_give();

        // IDLE and BUSY transfers do nothing
   +    ahb_take();
        set_op(0, 1'b1, CTRL, 32'h1, 3'd2, 1'b0, 2'b00);
        set_op(1, 1'b1, CTRL, 32'h1, 3'd2, 1'b0, 2'b01);
        set_op(2, 1'b1, 12'h001, 32'h1, 3'd0, 1'b0, 2'b00);
        ahb_run(3);
        for (int i = 0; i < 3; i++)
          check_response(i, 1'b0);
   +    ahb_give();
        ahb_expect(CTRL, 32'h0);
        ahb_expect(ERROR, 32'h0);

   @@ -1211,6 +1251,7 @@
        // ERROR[2] is set in the first cycle of an error response, and no write
        // data phase of this slave can share that cycle, so the clearing write
        // comes directly after the response, then directly before one.
   +    ahb_take();
        set_op(0, 1'b0, 12'h040, '0);
        set_op(1, 1'b1, ERROR, 32'h4);
        set_op(2, 1'b0, STATUS, '0);
   @@ -1222,7 +1263,9 @@
        if (op_rdata[2][3] !== 1'b0 || op_rdata[3] !== 32'h0)
          fail($sformatf("clearing write right after an error response: STATUS 0x%08h, ERROR 0x%08h", op_rdata[2],
                         op_rdata[3]));
   +    ahb_give();
        ahb_read(12'h01C, data, 1'b1);
   +    ahb_take();
        set_op(0, 1'b1, ERROR, 32'h4);
        set_op(1, 1'b0, 12'h040, '0);
        set_op(2, 1'b0, STATUS, '0);
   @@ -1235,9 +1278,11 @@
        if (op_rdata[2][3] !== 1'b1 || op_rdata[3] !== 32'h4)
          fail($sformatf("error response right after a clearing write: STATUS 0x%08h, ERROR 0x%08h", op_rdata[2],
                         op_rdata[3]));
   +    ahb_give();
        clear_error_status(3'b100, 3'b000);

        // an error response followed at once by a good transfer
   +    ahb_take();
        set_op(0, 1'b0, 12'h040, '0);
        set_op(1, 1'b1, CTRL, 32'h1);
        set_op(2, 1'b0, CTRL, '0);
   @@ -1247,11 +1292,13 @@
        check_response(2, 1'b0);
        if (op_rdata[2][0] !== 1'b1)
          fail("CTRL write behind an ERROR response was lost");
   +    ahb_give();
        ahb_write(ERROR, 32'h4);
        ahb_write(CTRL, 32'h0);

        // wait states from another subordinate hold our address phase
        other_waits = 3;
   +    ahb_take();
        set_op(0, 1'b1, 12'h100, 32'hDEAD_BEEE, 3'd2, 1'b1);
        set_op(1, 1'b1, CTRL, 32'h1);
        set_op(2, 1'b0, 12'h104, '0, 3'd2, 1'b1);
   @@ -1266,6 +1313,7 @@
          fail($sformatf("ID read behind wait states gave 0x%08h", op_rdata[3]));
        if (op_rdata[5][0] !== 1'b1)
          fail("CTRL write behind wait states was lost");
   +    ahb_give();
        ahb_write(CTRL, 32'h0);
        ahb_expect(CTRL, 32'h0);
        ahb_expect(ERROR, 32'h0);
   @@ -1354,9 +1402,11 @@
        repeat (8)
          @(posedge hclk);
        if (test_name == "ahb") begin
   +      ahb_take();
          set_op(0, 1'b1, CTRL, 32'h1);
          first_transfer_after_rise(1, 3);
          check_response(0, 1'b0);
   +      ahb_give();
          ahb_expect(CTRL, 32'h1);
        end else begin
          #(hclk_period * 0.3);

Not done
--------

* The guard tells callers apart by the state of the slots, not by process,
  so a caller that fills a slot without taking the bus while no one holds
  it is not caught. No caller of the fixed bench does so; that was read in
  the code, not tested.
* The special case's ``ERROR[1]`` sweep misses its clearing cycle at
  0.950 ns (section "Clock ratio sweep"). It stays as it is in this release
  and is listed in ``signoff/pending``.
* The transfer comparison and the guard's failing run used scratch copies
  of the bench with a monitor or the guard added. They are not kept.
* The release run's pictures replace the committed ones; their layouts are
  byte for byte release 1.5's as built on this machine, and the pictures
  were not compared with the earlier ones pixel for pixel.
