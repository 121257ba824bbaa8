Interface
=========

``dwu_top`` takes an activation stream and a gradient stream on its west edge,
accumulates weight gradients for one 128 by 32 tile, and returns the finished
tile on its east edge as 1,024 beats of eight FP32 values. A small AHB-Lite
register block on the fabric clock sets the activation function and starts
clears. Both streams and the drain run on ``clk``. The register port runs on
``hclk``, which is asynchronous to ``clk``.

This note gives what can be seen at the ports of ``dwu_top`` and of the
partition ``dwu_part``. The arithmetic behind the data is in the
specification. ``LANES`` is 8, so a token takes 128 cycles.

Ports of dwu_top
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 5 7 63

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - Core clock, 0.909 ns
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset, active low
   * - ``hclk``
     - 1
     - in
     -
     - Fabric clock, 2.0 ns
   * - ``hresetn``
     - 1
     - in
     - async
     - Fabric reset, active low
   * - ``act_valid``
     - 1
     - in
     - ``clk``
     - Activation beat offered
   * - ``act_ready``
     - 1
     - out
     - ``clk``
     - Activation beat taken
   * - ``act_data``
     - 128
     - in
     - ``clk``
     - Eight BF16 activations
   * - ``act_last``
     - 1
     - in
     - ``clk``
     - Beat 15 of the last token of a tile
   * - ``grad_valid``
     - 1
     - in
     - ``clk``
     - Gradient beat offered
   * - ``grad_ready``
     - 1
     - out
     - ``clk``
     - Gradient beat taken
   * - ``grad_data``
     - 96
     - in
     - ``clk``
     - Two columns of {dy, up, gate} in BF16
   * - ``drain_valid``
     - 1
     - out
     - ``clk``
     - Drain beat offered
   * - ``drain_ready``
     - 1
     - in
     - ``clk``
     - Drain beat taken
   * - ``drain_data``
     - 256
     - out
     - ``clk``
     - Eight FP32 accumulator values of one row
   * - ``drain_tag``
     - 16
     - out
     - ``clk``
     - Tile, set, column group and row of the beat
   * - ``ahb_hsel``
     - 1
     - in
     - ``hclk``
     - Slave select
   * - ``ahb_haddr``
     - 12
     - in
     - ``hclk``
     - Byte address
   * - ``ahb_htrans``
     - 2
     - in
     - ``hclk``
     - Transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - ``hclk``
     - Write when high
   * - ``ahb_hsize``
     - 3
     - in
     - ``hclk``
     - Transfer size, only word (2) is legal
   * - ``ahb_hwdata``
     - 32
     - in
     - ``hclk``
     - Write data
   * - ``ahb_hready``
     - 1
     - in
     - ``hclk``
     - Bus ready, the previous data phase ends
   * - ``ahb_hreadyout``
     - 1
     - out
     - ``hclk``
     - This slave's data phase ends
   * - ``ahb_hrdata``
     - 32
     - out
     - ``hclk``
     - Read data
   * - ``ahb_hresp``
     - 1
     - out
     - ``hclk``
     - Error response when high
   * - ``scan_en``
     - 1
     - in
     -
     - Scan shift enable, low in functional operation
   * - ``test_mode``
     - 1
     - in
     -
     - Bypasses the reset synchronizers, low in functional operation
   * - ``scan_in``
     - 65
     - in
     -
     - Chain inputs, 0 to 63 on ``clk``, 64 on ``hclk``
   * - ``scan_out``
     - 65
     - out
     -
     - Chain outputs, held low while ``scan_en`` is low

Every port except ``drain_*`` is on the west edge. The ready and valid outputs
come from registers and are gated only by reset, so in functional operation
none depends on an input in the same cycle.

Streams
-------

Each stream follows the usual valid and ready rule. A beat moves at a rising
edge of ``clk`` at which both are high. Once a sender raises valid it must hold
the beat unchanged until it is taken. Ready may fall or rise in any cycle.

A token is 16 beats on each stream. Beats are counted from the end of the core
reset, so the first beat taken after a reset is beat 0 of a token. The n-th
activation token is paired with the n-th gradient token. The sender must be
able to advance either stream while the other is stalled. The activation
buffer holds four tokens per partition and the gradient path fewer, so a sender
that waits for ``act_ready`` before it offers the matching gradient beats can
deadlock the unit.

Activation beat ``k`` of a token (``k`` from 0 to 15) carries rows ``8k`` to
``8k+7``:

==================  ============
``act_data`` bits   Row
==================  ============
``16m+15 : 16m``    ``8k+m``, ``m`` = 0 to 7
==================  ============

``act_last`` is high on beat 15 of the last token of a tile. A tile is any
number of tokens, one included. On any other beat ``act_last`` is ignored and
sets ``ERROR[0]``.

Gradient beat ``b`` carries columns ``2b`` and ``2b+1``. Beats 0 to 3 feed
columns 0 to 7, beats 4 to 7 columns 8 to 15, and so on.

===================  ==========  =========
``grad_data`` bits   Column      Field
===================  ==========  =========
``15:0``             ``2b``      gate
``31:16``            ``2b``      up
``47:32``            ``2b``      dy
``63:48``            ``2b+1``    gate
``79:64``            ``2b+1``    up
``95:80``            ``2b+1``    dy
===================  ==========  =========

With both streams always valid and ``drain_ready`` always high, the unit takes
one token every 128 cycles within a tile. The figure ``token_cycles`` is the
mean number of cycles between the first beats of consecutive activation
tokens, counted from the seventh token of each tile on, and must not exceed
1024/``LANES``. The first six are left out because four of them load during
the previous drain. A tile boundary adds the drain, at least 1,024 cycles,
because a partition starts the next tile only after it has drained and
cleared the last one. During that time the next tile's beats keep loading until
the buffers are full.

Drain port
----------

Every beat is one row of one set of one column group:

=================  ============  ==================================
``drain_tag``      Field         Meaning
=================  ============  ==================================
``15:10``          tile          Tile number, modulo 64
``9``              set           0 gate, 1 up
``8:7``            group         Columns ``8*group`` to ``8*group+7``
``6:0``            row           Row 0 to 127
=================  ============  ==================================

``drain_data`` bits ``32j+31:32j`` hold column ``8*group+j`` as FP32, for
``j`` from 0 to 7. While ``drain_valid`` is low, ``drain_data`` and
``drain_tag`` carry no meaning. They happen to hold the last beat, but a
receiver must not rely on it.

A tile is drained as exactly 1,024 beats, each (set, group, row) once. Tiles
are numbered from 0 after a core reset and counted by ``act_last``. The top
runs a drain frame of eight port cycles, in which group ``p`` owns cycles
``2p`` and ``2p+1``, with the gate beat of a row in the first and the up beat
of the same row in the second. Within one group, rows rise, the gate beat of a
row comes directly before its up beat, and every beat of one tile leaves before any beat of
the next. The groups finish their last token at slightly different times, so
the interleaving of groups at the port is free, and beats of two tiles can meet
at the port when the tiles are short. The tag tells them apart. A slot whose
group has nothing to send stays empty.

With ``drain_ready`` high, every beat reaches the east port register six
cycles after its accumulator read. When all four groups drain together, the
port carries a beat every cycle, and a tile takes 1,024 cycles.

``drain_valid`` can rise while ``drain_ready`` is low, and the beat is then
held until it is taken. A receiver may wait for ``drain_valid`` before it
raises ``drain_ready``. When ``drain_ready`` stays low, the beats already read
wait in a FIFO ahead of the port register, and the frame stops once the FIFO
could not hold the beats still in flight. No beat is lost or reordered. A
stalled drain holds back the next tile, and in time both input streams.

Registers
---------

The register block answers word accesses on ``ahb_haddr[11:0]`` with zero wait
states. An address phase is taken at a rising edge of ``hclk`` at which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY
transfers get OKAY with no wait and have no effect.

.. list-table::
   :header-rows: 1
   :widths: 8 10 8 14 60

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - CTRL
     - RW
     - 0x00000000
     - [0] mode, 0 SwiGLU and 1 GELU
   * - 0x04
     - CMD
     - W
     - reads 0
     - [0] write 1 to request a clear
   * - 0x08
     - STATUS
     - RO
     - see below
     - [0] core_ready, [1] clear_pending, [2] busy, [3] error (from release 1.4)
   * - 0x0C
     - TILES
     - RO
     - 0x00000000
     - [15:0] tiles whose 1,024 beats have all been taken at the drain port
   * - 0x10
     - TOKENS
     - RO
     - 0x00000000
     - [31:0] activation tokens taken, discarded ones included
   * - 0x14
     - ERROR
     - RW1C
     - 0x00000000
     - [0] misplaced ``act_last``, [1] NaN gradient, [2] error response given
   * - 0x18
     - ID
     - RO
     - 0x44575501
     - Block identifier

Unused bits read 0 and ignore writes. A write to a read-only register gets
OKAY and changes nothing. A read that follows a write to the same register
returns the written value.

* ``core_ready`` is 1 while the core is out of reset.
* ``clear_pending`` is 1 from the transfer after a CMD write until the clear
  has been attached to a token.
* ``busy`` is 1 while any partition holds a token, a sweep or a drain, or any
  beat is inside the top. An open tile whose tokens have all been accumulated
  is not busy.
* TILES counts from 0 after a core reset and wraps at 65,536. TOKENS counts
  the 16th beat of every activation token from 0 after a core reset and wraps
  at 2\ :sup:`32`.
* ``ERROR[1]`` is set when a derivative result (``dgate`` or ``dup``) is the
  quiet NaN. ``ERROR[2]`` is set when the block gives an error response.
  Writing 1 to an ERROR bit clears it. When a flag is set in the same cycle
  as it is cleared, the set wins.
* ``error`` (``STATUS[3]``, from release 1.4) reads 1 exactly when ERROR,
  read in the same transfer, would have any of bits [2:0] set. It is formed
  from the flags themselves and has no register of its own, so it follows
  every set, write-1-to-clear and fabric reset of ERROR with no lag. The
  transfer after a write that clears the last flag reads 0, and a flag set in
  the cycle that it is cleared keeps ``error`` at 1. Releases 1.0 to 1.3 read
  0 in this bit.

STATUS, TILES and TOKENS show core state through a clock crossing, so a value
read is at most 16 ``hclk`` cycles old at the edge that ends the read's data
phase, and a counter is never read torn.
A core event reaches ``ERROR[0]`` or ``ERROR[1]`` within 16 ``hclk`` cycles.

Error responses
~~~~~~~~~~~~~~~

A transfer gets the two-cycle ERROR response when ``ahb_hsize`` is not word,
when ``ahb_haddr[1:0]`` is not zero, or when the offset is not in the table.
In the first cycle ``ahb_hreadyout`` is low and ``ahb_hresp`` high, and in the
second both are high. The transfer has no effect besides setting ``ERROR[2]``.
Reads and writes are treated alike. A fabric reset that asserts between the
two cycles does not change the second.

Mode and clear
--------------

The partitions latch nothing from the registers. The top samples the mode and
any pending clear once, at the first beat of each activation token, and sends
both with that token to all four partitions.

* The mode of a tile is the mode carried by its first token. A first token is
  the first after a core reset, the first after a token with ``act_last``, or
  a token that carries a clear. The top holds that mode and sends it in the
  tag of every token of the tile, so a CTRL write in the middle of a tile
  never changes that tile. Each token is computed in the mode of its own tag.
* A clear is carried by exactly one token. Every partition finishes any drain
  in progress, writes zero into all 128 rows of both sets, and then
  accumulates the marked token. The tokens of the same tile before the marker
  are discarded, and that tile is never drained. The marked token starts the
  tile again under the same tile number, in its own mode.
* A clear that no token picks up stays pending, and ``clear_pending`` stays 1.

Let T be the ``hclk`` edge that ends the data phase of a CTRL or CMD write.
A token whose first beat is taken before T carries the old value. A token
whose first beat is taken at the fourth ``clk`` rising edge after T, or later,
carries the new one. Between the two the outcome is free, but it is the same
for all four partitions.

To change both, software writes CTRL before CMD. A clear is not offered to
tokens until the core holds the current CTRL value, so the token that carries
the clear always carries the mode written before the CMD. When the CTRL write
changed the mode and came shortly before, this delays the clear by up to four
``hclk`` cycles, and T for the CMD write moves by as much. A CTRL write that
changes the mode while a clear waits delays it in the same way.

Resets
------

Each reset input is synchronized in its own domain, for assertion and release.
Counting rising edges of the domain's clock after the reset input changes:

==================================================  ============  ============
Event                                               Core          Fabric
==================================================  ============  ============
Last transfer that can complete after the fall      3rd or 4th    2nd or 3rd
First edge at which the domain's logic is reset     5th or 6th    4th or 5th
First transfer that can complete after the rise     5th or 6th    4th or 5th
==================================================  ============  ============

A pulse of ``rst_n`` that spans no rising edge of ``clk`` may be ignored, or
act as one that spans one edge. ``hresetn`` must be low at three or more
``hclk`` rising edges.

The core reset has one synchronizer, so ``act_ready``, ``grad_ready`` and
``drain_valid`` always close and open at the same edges. They are forced low
from just after the last possible transfer until just before the first, and
``ahb_hreadyout`` follows the rules for the fabric reset below. So no port
takes a transfer while the logic behind it is in reset, and no transfer
completes in the cycle in which a reset arrives. For the register port a
transfer here is one that takes effect.

With ``test_mode`` high the raw resets go straight to the flop resets, while
the ports are still gated as in functional operation. The table then does not
hold, and a port can stay open for a cycle or two after the logic behind it is
reset. This mode is for test only.

In test mode the first register transfer that can complete after ``hresetn``
rises does so at the 3rd ``hclk`` rising edge, one edge earlier than the table
gives for functional operation. The bypass takes ``hresetn`` past the
synchronizer to the register that drives the block's flop reset, so that reset
ends at the 1st edge. ``ahb_hreadyout`` still waits for the synchronized reset,
which ends at the 2nd edge. A data phase whose address phase was taken at the
1st edge or earlier is therefore held for one cycle and ends at the 3rd. A
CMD write that ends there takes effect as if T were the 4th edge. The
count assumes that ``hresetn`` changes away from an ``hclk`` edge, as a tester
drives it.

Core reset alone
~~~~~~~~~~~~~~~~

* ``act_ready``, ``grad_ready`` and ``drain_valid`` are low. Beats in flight,
  partial tokens and drain beats not yet taken are lost. ``drain_valid`` may
  fall without its beat having been taken only here.
* The sender must restart both streams with beat 0 of a new token.
* The tile count, TILES and TOKENS return to 0. Every partition clears both
  sets before its first accumulation.
* The register block keeps running. CTRL, ERROR and a pending clear are kept,
  and the clear is attached to the first token after the reset.
  ``core_ready`` reads 0.
* ``act_ready`` and ``grad_ready`` are high within 16 cycles after the first
  possible transfer.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

* CTRL and ERROR return to 0 at the second ``hclk`` edge after R, where R is
  the ``hclk`` edge at which the synchronized fabric reset asserts, and a
  pending clear is dropped at the first. A token whose first beat is taken
  at the eighth ``clk`` rising edge after R, or later, carries neither the
  clear nor the old mode. An earlier token may still carry them. The bound counts the
  two ``hclk`` cycles to the register reset (up to five ``clk`` edges) and
  the three ``clk`` edges of the crossing, and holds for the nominal clocks
  only.
* A core event before the 4th ``hclk`` edge after ``hresetn`` rises may be
  lost.
* The core keeps running. A tile in progress finishes in the mode of its own
  tag, and the next tile takes the mode after the reset, SwiGLU unless it is
  written again. TILES and TOKENS keep counting.
* ``ahb_hreadyout`` stays high during the reset, as the bus requires, except
  for a data phase whose address phase was taken while the synchronized reset
  was asserted.
* A data phase whose address phase was taken before the synchronized reset
  asserted, and that is still open when it asserts, ends in that cycle with
  ``ahb_hreadyout`` high, OKAY, no effect and zero read data. A write is never
  committed after the reset.
* An ERROR response whose first cycle has been given ends with its second
  cycle as usual, with ``ahb_hresp`` high, whatever the reset does.
* A data phase whose address phase was taken while the synchronized reset was
  asserted is held with ``ahb_hreadyout`` low until the register block leaves
  reset, and then completes normally. This includes an address phase taken
  with ``ahb_hready`` high in the cycle in which ``hresetn`` rises, so the
  first transfer after the reset is never lost.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Accumulation, drain and clear on the same accumulator macros
     - They never overlap in a partition. Accumulation of a tile ends with its
       last write, then the drain reads each row and writes zero behind it,
       then any sweep runs, then the next tile accumulates. A read issued for
       accumulation always gets its write.
   * - Read and write of the same accumulator row in one cycle
     - The read returns the old word. Accumulation never does this.
   * - Clear during a drain
     - The drain finishes in full, the sweep follows, then the marked token.
   * - Clear on a token that also carries ``act_last``
     - The token forms a tile of its own and is drained.
   * - Clear written twice before a token
     - One marker. A CMD write is merged with a clear that no token has taken
       yet.
   * - Mode written in the middle of a tile
     - Applies from the next first token.
   * - Mode and clear written together before a token
     - Software writes CTRL first. The marked token carries the clear and the
       new mode, and the restarted tile runs in that mode.
   * - Clear or mode write against a core reset
     - Kept, and carried by the first token after the reset.
   * - Clear against a fabric reset
     - Dropped, except in the window given under fabric reset.
   * - ``act_last`` not on beat 15
     - Ignored, ``ERROR[0]`` is set, and the tile goes on.
   * - ERROR flag set and cleared in one cycle
     - The flag stays set.
   * - AHB transfer during or just after either reset
     - As given under each reset. A core reset does not change AHB timing.
   * - Beats of two tiles at the drain port
     - Interleaved between groups, never within one group.

Partition ports
---------------

Each of ``u_part_nw``, ``u_part_sw``, ``u_part_ne`` and ``u_part_se`` is the
same ``dwu_part`` with ``LANES`` = 8 and serves column group 0, 1, 2 or 3 in
that order. All pins are on the spine edge.

.. list-table::
   :header-rows: 1
   :widths: 16 7 5 72

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - Core clock
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset, active low, leaves reset at the same edge as the
       top's west units. A beat may arrive at the first edge at which
       ``rst_n`` is sampled high.
   * - ``act_valid``
     - 1
     - in
     - Broadcast beat, seen by all four partitions in the same cycle
   * - ``act_data``
     - 128
     - in
     - As on the top port
   * - ``act_tag``
     - 8
     - in
     - {tile[5:0], clear, mode}, the same on all 16 beats of a token
   * - ``act_last``
     - 1
     - in
     - Beat 15 of a tile's last token, never misplaced
   * - ``act_credit``
     - 1
     - out
     - One-cycle pulse, one of the four activation token slots freed
   * - ``grad_valid``
     - 1
     - in
     - A gradient beat for this partition
   * - ``grad_data``
     - 96
     - in
     - Local beat ``q`` (0 to 3) carries local columns ``2q`` and ``2q+1``,
       laid out as on the top port
   * - ``grad_credit``
     - 1
     - out
     - One-cycle pulse, one of the two raw gradient slots freed
   * - ``drain_slot``
     - 1
     - in
     - One-cycle pulse, the first of this partition's two slots in a frame
   * - ``drain_valid``
     - 1
     - out
     - Drain beat on ``drain_*``
   * - ``drain_data``
     - 256
     - out
     - Bits ``32j+31:32j`` hold local column ``j``
   * - ``drain_set``
     - 1
     - out
     - 0 gate, 1 up
   * - ``drain_row``
     - 7
     - out
     - Row of the beat
   * - ``drain_tile``
     - 6
     - out
     - Tile number from the token tags
   * - ``stat_idle``
     - 1
     - out
     - No beat held, and no token, sweep or drain pending. An open tile whose
       tokens have all been accumulated counts as idle.
   * - ``stat_nan``
     - 1
     - out
     - One-cycle pulse, a derivative result was NaN
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable
   * - ``scan_in``
     - 16
     - in
     - Chain inputs
   * - ``scan_out``
     - 16
     - out
     - Chain outputs

The partition has no ready. The top keeps a credit counter per partition for
each stream, reset to 4 activation tokens and 2 gradient tokens, and sends a
token of either stream only while all four partitions hold a credit for it.
The partition takes every beat it is sent. Gradient group ``p`` gets beats
``4p`` to ``4p+3`` of each top token.

When ``drain_slot`` is high in cycle ``c`` and the partition has a row to
drain, it reads the gate row at the edge that ends cycle ``c+1`` and the up
row one cycle later. The gate beat is then on its ``drain_*`` ports in cycle
``c+4`` and the up beat in cycle ``c+5``. Otherwise ``drain_valid`` is low in
those cycles. While ``drain_valid`` is low the other ``drain_*`` outputs carry
no meaning.

``drain_slot`` pulses at most once in eight cycles, and each partition's pulse
comes from its own register beside the frame counter. While the frame runs,
the pulse of group ``p`` comes ``2p`` cycles after that of group 0 in the same
frame. The frame stops, for room in the drain FIFO, only before the first
cycle of a group's pair, and a stop delays the pulses that follow in that
frame.

While ``rst_n`` is low, the credit, ``drain_valid`` and ``stat_nan`` outputs
are low. ``stat_idle`` stays low after a reset until the partition's first
sweep has finished.

Scan and test
-------------

``scan_en`` and ``test_mode`` are high in the shift mode and low in
functional operation. Chains 0 to 63 run on ``clk`` through partition chain
``c mod 16`` of group ``c / 16``, and chain 64 runs on ``hclk``. Every chain
starts and ends at flops beside the west-edge scan pins. The chains invert,
because the scan flops have only an inverted output. In the RTL the scan
outputs are tied low and the chains are stitched by the flow.
