Sulphurbottom-DWU specification
===============================

Sulphurbottom-DWU computes the weight gradients of the gate and up projections
of a gated MLP, for one weight tile of 128 rows by 32 columns. The chip holds
16 of these units, one per compute cluster. We build it in the ASAP7 PDK at
1.1 GHz as a top level, ``dwu_top``, and four instances of one hardened
partition, ``dwu_part``. From release 1.5 a second speed grade runs the same
design at 1.2 GHz (section "Speed grade 1.2 GHz"). The requirements are in
"Sulphurbottom-DWU: top-level implementation specification", whose limits we
call the specification's. What is seen at the ports and registers is given in
the interface note.

Function
--------

For every token the unit takes the saved pre-activations ``g`` (gate) and
``u`` (up) and the incoming gradient ``dy`` of each of the 32 columns, and the
token's 128 activations ``x``. With ``act`` either SwiGLU's ``g*sigmoid(g)``
or GELU in tanh form, ``g*sigmoid(A*g + B*g^3)``, it forms for each column
``j``:

* ``dup_j = bf16(dy_j * act(g_j))``
* ``dgate_j = bf16(dy_j * u_j * act'(g_j))``

and for each row ``i`` accumulates in FP32:

* ``Wgate[i][j] += x_i * dgate_j``
* ``Wup[i][j] += x_i * dup_j``

A tile is any number of tokens, ended by ``act_last``. The finished tile
leaves through the drain port as 1,024 beats and the accumulators are cleared
behind it. The mode (SwiGLU or GELU) is set in a register and holds for a
whole tile.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Column group
     - Columns
     - Place
     - Orientation
   * - ``u_part_nw``
     - 0
     - 0 to 7
     - north, west half
     - R0
   * - ``u_part_sw``
     - 1
     - 8 to 15
     - south, west half
     - MX
   * - ``u_part_ne``
     - 2
     - 16 to 23
     - north, east half
     - R0
   * - ``u_part_se``
     - 3
     - 24 to 31
     - south, east half
     - MX

The four instances share one netlist with no parameter override and no
instance number. The top decides which beats a partition gets and adds the
group to the drain tag.

``dwu_part`` contains:

* the column sequencer, which collects a token's four gradient beats into one
  of two raw slots, runs the row loop and issues accumulator reads;
* the derivative pipeline, two engines that compute ``dgate`` and ``dup`` for
  eight columns;
* the gate and up lane arrays, ``LANES`` lanes each;
* the activation buffer, two ``fakeregfile_64x64`` macros side by side;
* accumulator control and eight ``fakeregfile_128x64`` macros, four a set.

``dwu_top`` contains ingress staging for both streams, the activation
broadcast, gradient distribution, the drain frame and merge with its FIFO, the
AHB-Lite register block on ``hclk``, the reset synchronizers and the crossings
between ``hclk`` and ``clk``.

Every SRAM, clock gate and synchronizer sits behind a wrapper:
``dwu_acc_ram``, ``dwu_act_ram``, ``dwu_clock_gate`` and ``dwu_sync``. The PDK
has no usable simulation model for the two register files, so we keep our own
with the pins of the kit's LEF. A read of the word being written in the same
cycle returns the old word.

Data flow
---------

Activations arrive 16 beats a token, beat ``k`` holding rows ``8k`` to
``8k+7``. Gradients arrive 16 beats a token, beat ``b`` holding columns ``2b``
and ``2b+1``, so beats ``4p`` to ``4p+3`` belong to group ``p``. The n-th
activation token pairs with the n-th gradient token.

Lane ``j`` of a set holds the coefficient ``c_j`` of the current token
(``dgate_j`` in the gate set, ``dup_j`` in the up set). In the cycle given to
row ``i`` it multiplies ``x_i`` by ``c_j`` and adds the product to
``acc[i][j]``. The accumulator address is the row. Macro ``k`` of a set holds
column ``2k`` in bits 31:0 and column ``2k+1`` in bits 63:32, so one address
across the four macros of a set is the 256-bit row of that set.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - MACs per cycle, unit
     - 4 partitions x 2 sets x ``LANES`` = 64 at ``LANES`` = 8
   * - Cycles per token
     - 128 x 32 x 2 / 64 = 1024/``LANES``
   * - Accumulator bits per set
     - 128 rows x 8 columns x 32 = 4 x (128 x 64)
   * - Activation buffer
     - 64 words of 128 bits = 4 tokens of 16 words
   * - Drain beats per tile
     - 128 rows x 2 sets x 4 groups = 1,024

With ``LANES`` = 8, lane ``j`` holds local column ``j`` and a token takes one
row a cycle. With ``LANES`` = 4, lane ``j`` holds columns ``j`` and ``j+4`` in
two passes over the rows.

Arithmetic
----------

The RTL and the Python model (``model/dwu_model.py``) must agree bit for bit.

Number rules
~~~~~~~~~~~~

* Inputs are BF16 and every internal value is FP32.
* Every FP32 operation rounds the exact result to nearest even, to a 24-bit
  significand (8 bits for BF16) with an unbounded exponent. A rounded
  magnitude of 2\ :sup:`128` or more becomes infinity. One below
  2\ :sup:`-126` becomes zero with the sign of the exact result.
* Subnormal inputs and results are flushed to zero, keeping their sign.
* A NaN result is always the quiet NaN 0x7FC00000, and 0x7FC0 in BF16.
* Infinities follow IEEE 754: ``inf - inf`` and ``0 * inf`` give NaN, and
  overflow rounds to infinity.
* An exactly zero sum of nonzero operands is +0, and ``(-0) + (-0)`` is -0.
* Rounding FP32 to BF16 keeps 16 bits, to nearest even. NaN gives 0x7FC0, and
  a carry into the exponent is normal, so 0x7F7F8000 and above give infinity.

Every arithmetic step is ``r = fadd(fmul(a, b), c)`` with two roundings, never
fused. A multiply alone uses ``c = -0.0`` and an add alone uses ``b = 1.0``,
both exact. Negating an operand flips its sign and is exact.

Constants
~~~~~~~~~

Each constant is rounded to FP32 from the double-precision value given.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
   * - ``A``
     - 2*sqrt(2/pi) = 1.5957691216057308
   * - ``B``
     - ``A`` * 0.044715, the double product
   * - ``B3``
     - 3 * ``B``, the double product
   * - ``NLOG2E``
     - -log2(e) = -1.4426950408889634
   * - ``C0`` to ``C6``
     - (ln 2)\ :sup:`k` / k! for k = 0 to 6, so ``C0`` = 1.0 and ``C1`` = ln 2
   * - ``T[i]``, i = 0 to 31
     - 1 / (1 + (i + 0.5)/32) = 64 / (65 + 2i), the reciprocal seed table

Operation sequence
~~~~~~~~~~~~~~~~~~

For one column, ``g``, ``u`` and ``dy`` are widened from BF16 to FP32 after
the flush. The sequence computes ``exp(-z)`` as a power of two, the sigmoid by
two Newton steps from the seed table, then the value and slope of the
activation::

   SwiGLU: z = g ; zp = 1.0
   GELU:   g2 = g*g ; q = g2*B + A ; z = g*q ; zp = g2*B3 + A

   t  = z * NLOG2E                               (multiply alone)
   tc = clamp(t, -126.0, 126.0)                  (NaN stays NaN)
   n  = round_half_even_to_integer(tc)
   f  = tc - n                                   (exact; tc NaN gives n = 0, f = NaN)
   p  = f*C6 + C5 ; p = p*f + C4 ; p = p*f + C3
   p  = p*f + C2 ; p = p*f + C1 ; p = p*f + C0
   e  = ldexp(p, n)                              (below the normal range gives +0; NaN stays NaN)

   d  = e + 1.0                                  (add alone)
   E  = unbiased exponent of d
   m  = d with its exponent set to 0, so 1 <= m < 2
                                                 (d NaN: m = NaN, E = 0; d inf: m = 1.0, E = 128)
   y  = T[fraction bits 22:18 of m]              (m NaN gives NaN)
   h  = (-m)*y + 2.0 ; y = y*h
   h  = (-m)*y + 2.0 ; y = y*h
   s  = ldexp(y, -E)                             (below the normal range gives +0)

   act = g*s
   v   = saturate(g*zp)                          (multiply alone, infinity becomes FLT_MAX
                                                  with its sign, NaN stays NaN)
   ed  = d + (-1.0)                              (add alone)
   om  = ed*s                                    (multiply alone)
   k   = om*v + 1.0
   da  = k*s                                     (multiply alone)
   m1  = dy*u
   dup   = bf16(dy*act)                          (multiply alone, then BF16)
   dgate = bf16(m1*da)                           (multiply alone, then BF16)

A few points follow from the rules and are fixed here so that the model and
the RTL settle them alike:

* When ``n`` is 0, ``f`` is ``tc`` itself, a negative zero included.
  Otherwise an exactly zero ``f`` is +0. The sign of a zero ``f`` never
  reaches a result, because ``f*C6 + C5`` is ``C5`` for either sign.
* ``d`` is at least 1.0 or NaN, so the infinity case of the exponent split is
  never reached, and neither ``e`` nor ``s`` can overflow.
* A NaN in ``g`` reaches both results. A NaN in ``dy`` or ``u`` alone reaches
  ``dgate``, and one in ``dy`` also reaches ``dup``.

The slope ``da = s + s*(1 - s)*v`` takes ``1 - s`` as ``(d - 1)*s``, which is
``e*s`` to within the rounding of ``d``. The difference ``1.0 - s`` would keep
the rounding error of ``s``, about 2\ :sup:`-24`, and ``v`` grows as
``g``\ :sup:`3` in GELU and as ``g`` in SwiGLU. Once ``d`` rounds to 1.0,
``om`` is 0 and ``da`` is ``s``. Where ``d`` lies between 1.0 and 2.0, its
rounding costs at most 2\ :sup:`-24` times ``v`` in ``da``, and ``v`` stays
below 34 there. Above 2.0 it adds one relative rounding to ``om``.

The product ``g*zp`` overflows in GELU from ``abs(g)`` = 0x552A (about
1.17e13) upward, and in both modes when ``g`` is infinite. The special step
then holds ``v`` at FLT_MAX with the sign of the product, because ``om`` is 0
wherever this happens and ``0*inf`` would make ``da`` NaN. With the hold,
``om*v`` is a zero, ``k`` is 1.0 and ``da`` is ``s``.

With ``u = dy = 1.0``, ``dgate`` is ``bf16(da)`` and lies within one BF16
unit of the exact derivative for every ``g`` in both modes, except that a
slope below 2\ :sup:`-118` can come out as zero. For an infinite ``g`` the
limit stands in, which is 1 for +inf and 0 for -inf. A few points stay as the
fixed sequence gives them, and the model reproduces them:

* For ``m`` = 1.0 the two Newton steps from ``T[0]`` end at
  1 - 2\ :sup:`-24` and not at 1.0, so ``s`` is one ulp low at ``g`` = 0 and
  for large positive ``g``. It can still move a ``dgate`` whose exact value
  lies close to a BF16 rounding tie.
* ``s`` is flushed to +0 where ``t`` reaches the clamp at 126, while the exact
  slope there can still be a few hundred times larger. A slope below
  2\ :sup:`-118` can therefore come out as zero.
* At ``g`` = -inf, ``act`` is ``-inf*0`` and therefore NaN, so ``dup`` is NaN
  and ``stat_nan`` is pulsed, although ``g*sigmoid(g)`` tends to 0 there.
  At ``g`` = +inf, ``dup`` is an infinity with the sign of ``dy``, and NaN
  when ``dy`` is zero.

The ends of the range give the following values in both modes, with
``u = dy = 1.0``. Between them ``dgate`` follows the sequence and meets the
one-unit bound above.

.. list-table::
   :header-rows: 1

   * - ``g``
     - ``s``
     - ``om``
     - ``v``
     - ``da``
     - ``dgate``
     - ``dup``
   * - +0 or -0
     - 0x3EFFFFFF
     - 0x3EFFFFFF
     - ``g``
     - 0x3EFFFFFF
     - 0x3F00
     - ``g``
   * - ``t`` at or below -25 (large positive ``g``), up to 0x7F7F
     - 0x3F7FFFFF
     - 0
     - ``g*zp``, held at FLT_MAX in GELU from 0x552A
     - 0x3F7FFFFF
     - 0x3F80
     - ``g``
   * - +inf
     - 0x3F7FFFFF
     - 0
     - FLT_MAX
     - 0x3F7FFFFF
     - 0x3F80
     - +inf
   * - ``t`` at 126 (large negative ``g``), down to 0xFF7F
     - +0
     - 0
     - ``g*zp``, held at -FLT_MAX in GELU from 0xD52A
     - +0
     - 0x0000
     - 0x8000
   * - -inf
     - +0
     - 0
     - -FLT_MAX
     - +0
     - 0x0000
     - NaN
   * - NaN
     - NaN
     - NaN
     - NaN
     - NaN
     - NaN
     - NaN

Lane arithmetic
~~~~~~~~~~~~~~~

The product ``x * c`` of two flushed BF16 values is kept exact: its sign, the
16-bit product of the 8-bit significands, and a widened exponent. Only the sum
is rounded, once, to nearest even, and a subnormal sum is then flushed to zero
with the sign of the exact sum. A NaN in ``acc``, ``x`` or ``c`` gives the
quiet NaN, as do ``inf * 0`` and ``inf + (-inf)``. An infinite product added
to a finite ``acc`` gives that infinity.

The product can neither overflow nor underflow on its own. For example, with
``x = c = 2^64`` and ``acc = -FLT_MAX`` the result is exactly 2\ :sup:`104`,
where rounding the product to FP32 first would give infinity.

Derivative engines
------------------

The lanes need the eight coefficients of the next token when the current one
ends, so the derivative pipeline must deliver eight columns per token time,
128 cycles at ``LANES`` = 8.

* Two identical engines take tokens in turn, token ``k`` on engine
  ``k mod 2`` counted from reset.
* An engine starts a token when its raw slot is full and the token's tag has
  arrived, because the tag carries the mode. It copies all eight columns at
  the start, and the raw slot is freed (``grad_credit``) in the next cycle.
* Each engine has one multiply-add datapath: a pipelined FP32 multiply, a
  special step (range split, ``ldexp``, BF16 rounding or the hold of an
  infinity at FLT_MAX) and an FP32 add. A result is written seven cycles
  after its operands are read.
* The operation sequence is a fixed program of 26 instructions. Each
  instruction is issued for columns 0 to 7 in eight consecutive cycles, so a
  column's result is written just before the next instruction reads it.
* Intermediate values live in three FP32 registers per column. All three are
  in use during the Newton steps, so ``e`` is not kept and the slope uses
  ``d - 1`` instead. ``d`` stays in the register that feeds the exponent split
  until ``d - 1`` is formed, and ``s`` is kept in another until ``da``.
* The last result of a token is written 216 cycles after the start. Results
  wait in the engine until the single shadow bank is free, move to the shadow
  bank, and are loaded into the lanes' coefficient registers at the token
  boundary.

The pair therefore sustains a token every 107 to 108 cycles, as the
derivative unit bench measures, against the 128 that the lanes take. One
engine starts every 256 cycles at the lanes' rate, and the refill of its raw
slot takes about 21 cycles (credit to the top, 16 gradient beats of which
group 3 gets the last four, and the distribution registers), so the slot is
full again long before that engine starts its next token.

With ``LANES`` = 4 a token takes 256 cycles and the margins double.

Accumulator control
-------------------

Accumulation is a read-modify-write. The read of row ``i`` is issued at cycle
``t`` and its write lands at ``t+P``, with ``P`` below 16. A row is read again
only 1024/``LANES`` cycles later, or 128 cycles later in the second pass at
``LANES`` = 4, so a read never meets a pending write to its row. The RTL
asserts this.

A token starts accumulating when its 16 activation beats are in the buffer,
its coefficients are in the shadow bank, the lanes have issued the previous
token's last read, and no drain or sweep is pending. Tokens then follow back
to back.

The read port serves accumulation and drain, and the write port serves
accumulation and clear. They are never shared at the same time, because a
partition works through fixed phases:

1. Accumulation of a tile, until the token that carries ``act_last`` has
   retired its last write. A read issued for accumulation always gets its
   write, so the pipeline never stops mid-flight.
2. Drain. In its first slot of a drain frame the partition reads row ``i`` of
   the gate set, one cycle later row ``i`` of the up set, and once both are
   read it writes zero to row ``i`` of both sets. Rows rise, so a drain takes
   128 frames.
3. Sweep, when the next token carries a clear. Zero is written into all 128
   rows of both sets, which takes 128 cycles. Every partition also sweeps once
   after a core reset, before its first accumulation read.
4. Accumulation of the next tile.

Activation and gradient beats of the next tile keep loading during phases 2
and 3, up to the four activation slots and the two raw gradient slots.

Top level
---------

Broadcast and credits
~~~~~~~~~~~~~~~~~~~~~

Every partition stores every token's activations. Flow control is by credits
in whole tokens, so no ready signal runs the length of the die. The top keeps
a counter per partition for each stream, reset to four activation tokens and
two gradient tokens. A partition returns a credit pulse when it frees an
activation slot or a raw gradient slot, and the top sends a token of either
stream only while all four partitions hold a credit for it.

Token tags
~~~~~~~~~~

Ingress samples the synchronized mode and any pending clear once, at the first
beat of a token, and sends them with that token on the broadcast as
``act_tag = {tile[5:0], clear, mode}``, held for all 16 beats. All four
partitions therefore act on the same token. The derivative engines start a
token only once its tag has arrived, and the partitions latch nothing from the
registers.

* The mode of a tile is taken at its first token: the first after a core
  reset, the first after an ``act_last`` token, or a token that carries a
  clear. A clear restarts the tile, so the marked token's own mode applies
  until ``act_last``.
* Ingress holds the tile's mode (``tile_mode``) from the first token on and
  puts it in the tag of every token of the tile (``tag_mode``). A CTRL write
  in mid-tile reaches no tag before the next first token.
* Each derivative engine takes the mode from its own token's tag when it
  starts that token, never from a later one.
* Software writes CTRL before CMD when it changes both. The core's mode is
  synchronized back to ``hclk`` (the mode echo), and a CMD write takes effect
  only once the echo matches CTRL, so the core already holds the new mode
  when the clear reaches ingress. The two synchronizers can resolve in either
  order without effect on the tag.
* ``tile`` counts tiles ended by ``act_last`` since the core reset, modulo 64.
  A tile abandoned by a clear is not drained and does not advance the count.
* On a clear marker every partition finishes any drain in progress, sweeps,
  then accumulates the marked token. Tokens of the same tile before the marker
  are discarded.
* ``act_last`` on any beat but the 16th of a token is ignored and sets
  ``ERROR[0]``.

The clear command crosses into the core as a count:

* Each CMD write steps a 3-bit Gray count on ``hclk`` (``clear_count``) once
  the mode echo matches. A write made while the mode is still crossing is
  held in ``clear_wanted`` and steps the count when the echo matches.
* The count crosses into ``clk`` through a two-flop synchronizer. The core
  marks a clear pending (``clear_held``) on every step that it sees, and the
  next token takes the marker. Writes that reach the core before that token
  therefore share one marker, and a write that reaches it after the take
  makes a new one.
* The count steps at most once an ``hclk`` cycle, which the crossing relies
  on. A ``clk`` sample then differs from the one before it in one bit at
  most.
* The marker has no core reset, so a pending clear survives a core reset and
  goes with the first token after it.
* A level ``clear_live`` on ``hclk`` reaches the core through a
  synchronizer and gates the marker. It follows the synchronized fabric
  reset, so a fabric reset takes it low one cycle ahead of the register
  reset, which drops a pending clear, and it rises at the edge at which the
  register block leaves reset. The count steps only while ``clear_live`` is
  high, so the first write after a reset steps it at its own data phase and
  the step reaches the core after ``clear_live`` has.
* A reset that holds ``clear_live`` low for two cycles returns the count to
  zero, at least one ``hclk`` cycle before ``clear_live`` rises, and the core
  ignores the return. A shorter reset leaves the count as it is.
* Each of these orders rests on one ``hclk`` cycle between two changes
  launched on ``hclk``, which is longer than two ``clk`` periods in both
  grades.
* STATUS ``clear_pending`` is high while ``clear_wanted`` is set, for six
  ``hclk`` cycles after each step (``clear_recent``, the time for a step to
  reach the core and its marker to return), and while the synchronized marker
  is set and ``clear_echo_live`` is high. ``clear_echo_live`` rises seven
  ``hclk`` edges after the register reset ends, when a marker dropped by the
  reset has returned as zero.

Drain frame and tags
~~~~~~~~~~~~~~~~~~~~

The top runs a drain frame of eight cycles and sends each partition a
``drain_slot`` pulse from it, all with the same latency. Partition ``p`` owns
port cycles ``8r+2p`` and ``8r+2p+1``. The taps and merges are fixed-slot
multiplexers with no queue, so a slot that its partition cannot fill stays
empty. Each beat carries ``drain_tag = {tile[5:0], set, group[1:0], row[6:0]}``
with set 0 for gate.

The frame advances while the FIFO ahead of the east port register has room for
the beats of every slot already issued. A slot's gate beat reaches the port
register eight cycles after its ``drain_slot`` pulse, so the FIFO holds that
round trip plus two, 10 beats. The frame therefore runs while the port is empty even
when ``drain_ready`` is low, so a receiver that waits for ``drain_valid`` is
served, and it stops only when the FIFO could not hold the beats in flight.

The frame's credit counts slots, not arrivals. Issuing a slot reserves two
beats, whether or not its partition fills them. A reservation is given back
when the slot reaches the final merge with no beat, when its beat passes
straight to the port register, or when the beat leaves the FIFO. The count
is therefore the beats of every slot issued in the last round trip plus the
FIFO's contents, and a new slot is issued only while it is at most the depth
less two.

A beat from the final merge bypasses the FIFO only while the FIFO is empty and
the port register is empty or being taken in that cycle. Otherwise it is
written into the FIFO, and the port register loads the FIFO's head.

While the frame runs, group ``p`` gets its ``drain_slot`` pulse ``2p`` cycles
after group 0. The frame can only stop before the first cycle of a group's
pair, and a stop there delays the slots that follow it in that frame.

Registers
~~~~~~~~~

The register block on ``hclk`` holds the mode, the clear command, status, the
tile and token counts and sticky error flags. Its map and bus behaviour are in
the interface note. The mode reaches the partitions only in the token tags.

Latencies
---------

Each stage is one register, counted from the edge at which the first one
samples the data.

.. list-table::
   :header-rows: 1

   * - Path
     - Stages
     - Planned
     - Specification's limit
   * - Activation port register to buffer write
     - port register (N), spine register (N+1), tap register opposite the
       partition's pin field (N+2), partition input register (N+3), macro
       write (N+4)
     - 4, equal at all four partitions
     - 6
   * - Accumulator read to east port register
     - macro read (R), read data register (R+1), partition drain register
       (R+2), top tap (R+3), half merge (R+4), final merge (R+5), port
       register (R+6)
     - 6, for both beats of a row with ``drain_ready`` high
     - 7

The drain FIFO sits between the final merge and the port register. The margins
are two cycles on the broadcast and one on the drain. The register file's
clock-to-output of 218 ps comes from its typical view only, so timing through
the macros is an estimate until sign-off.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Setup uncertainty
   * - core
     - ``clk``
     - 0.909 ns
     - 10 ns
     - 30 ps
   * - fabric
     - ``hclk``
     - 2.0 ns, asynchronous to ``clk``
     - 10 ns
     - 60 ps

Hold uncertainty is 8 ps on both. Setup is checked at SS, 0.63 V, 100 C and
hold also at FF. The ``shift`` mode holds ``scan_en`` and ``test_mode`` at 1,
and ``func`` holds both at 0.

``rst_n`` and ``hresetn`` are raw asynchronous inputs. Each is synchronized in
its own domain by a ``dwu_sync`` of two flops without reset, for assertion and
release alike, so every output changes only at a clock edge. Flops have a
synchronous reset or none, because the ASAP7 scan flops have no asynchronous
reset.

``rst_n`` has exactly one synchronizer, ``u_reset.u_core_sync``, placed at
the die center. A second synchronizer could resolve a short or edge-aligned
pulse the other way, so that the drain units ran on while the partitions swept,
or reset alone and dropped beats. Every other core reset signal is taken from
this one output through plain registers, and none takes a second sample of
``rst_n``.

.. list-table::
   :header-rows: 1

   * - Register
     - Depth after ``u_core_sync``
     - Placed
     - Drives
   * - ``u_reset.west_rst``
     - 1
     - beside the west edge
     - gate of ``act_ready`` and ``grad_ready``, STATUS ``core_ready``
   * - ``u_reset.east_rst``
     - 1
     - beside the east edge
     - gate of ``drain_valid``
   * - ``u_reset.west_rst_late``
     - 2
     - by the port gates that it drives
     - gate of ``act_ready`` and ``grad_ready``
   * - ``u_reset.east_rst_late``
     - 2
     - by the port gates that it drives
     - gate of ``drain_valid``
   * - ``u_reset.core_rst[4:0]``
     - 2
     - by the logic it resets
     - crossings and status, drain frame and merge, gradient distribution,
       broadcast, ingress
   * - ``u_reset.part_rst_n[3:0]``
     - 2
     - by the partition it resets
     - ``u_part_se``, ``u_part_ne``, ``u_part_sw``, ``u_part_nw``

The drain units and the east pair of partitions take their reset from
``east_rst``, the others from ``west_rst``. All nine flop resets sit at the
same depth, so the top and the partitions leave reset at the same edge. The
fabric reset has one synchronizer, which gates the register port directly, and
one register stage after it for the flops.

* The edge copies force their ports low in the cycle after the synchronizer
  asserts. The flops are reset from the next register stage, so the outputs
  fall one cycle before the logic is reset. ``ahb_hreadyout`` follows the bus
  rules of the interface note.
* The late copies (``west_rst_late`` and ``east_rst_late``) are the edge
  copies one cycle later, so they are high exactly when the flop resets are
  in functional operation, and they also close the ports. A pulse that the
  synchronizer sees at one edge holds each edge copy for one cycle while the
  flop resets follow a cycle later, and the ports stay closed through both
  cycles.
* On release, a ready register that is held in reset loads the released edge
  copy, so after a pulse of more than one edge a port opens where it did
  without the late copies. In either case it opens at the edge at which the
  logic behind it leaves reset, never earlier.
* ``test_mode`` high takes the raw resets past the synchronizers to the flop
  resets only, so that scan controls them. The ports stay gated by the edge
  and late copies, so no input reaches an output without a register in
  either mode. With ``test_mode`` high a port can therefore stay open for a
  cycle or two after the flops are reset, which matters only in test.
* The enable of every clock gate includes its domain's reset, so the
  registers behind it see the reset.

A core reset alone keeps the register block, which shows the core as not ready
and restarts the tile and token counts. A fabric reset alone returns the
registers to their defaults and drops an undelivered clear, while the core
keeps running and the tile in progress finishes in the mode of its tag. The
fabric-side copies of core state (``ready_hold``, the held Gray counts and
the binary TILES and TOKENS registers) take no fabric reset, so TILES and
TOKENS keep their values through a fabric reset alone. The
AHB address-phase registers have no reset, and a data phase that begins while
the fabric reset is asserted waits until it ends, so the first transfer after
``hresetn`` rises is never lost. The cycle-level rules are in the interface
note.

Scan and test
-------------

Every flop is a scan flop except the four of the two reset synchronizers
(``u_reset.u_core_sync`` and ``u_reset.u_fabric_sync``). The flops of the
crossing synchronizers are scan flops too, so the crossings and the
handshake logic behind them can be set and observed. The scan swap leaves
only those four as plain flops, and the top's floorplan check fails any
other flop without scan at the top, as the partition's check does for the
partition.

The partition has 16 chains. The top has 65: chains 0 to 63 run on ``clk``
through partition chain ``c mod 16`` of group ``c / 16``, and chain 64 runs on
``hclk``. Each flop joins a chain of its own clock, so the crossing
synchronizers clocked by ``clk`` are on chains 0 to 63 and those clocked by
``hclk`` on chain 64. Chains never mix the two clocks, so no lockup latch is
needed.

Every chain starts and ends at the free top-level flops of its clock nearest
the west-edge scan pins, whatever their function, except that a
synchronizer's first stage is never a chain end. Only flops within 22 um of
the edge are taken, so that legalization leaves every end within the 30 um
that the floorplan check allows. ``scan_out`` is gated by ``scan_en``, so a
chain's last flop never reaches a pin in functional operation. A chain end
in the east half would otherwise need about 575 ps to reach its
pin against 515 ps at the functional clock.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``dwu_clock_gate`` with
their test enable on ``scan_en``. ``SDFH`` has only an inverted output,
so the chains invert. The RTL ties the scan outputs low, and the flow swaps the
flops after the floorplan and stitches the chains by location.

Scan enable timing
~~~~~~~~~~~~~~~~~~

``scan_en`` falls after the last shift edge of a load and must be low at
every scan flop's and clock gate's ``SE`` pin before the capture edge, one
shift period (10 ns) later. After capture it rises again before the first
shift edge of the unload. It takes the scan ports' budget: the tester
changes it between 0 and 4.0 ns (40% of the shift period) after the mean
clock arrival at the registers of each shift clock. At every ``SE`` pin it
must then

* arrive, with that pin's setup time, before the pin's capture edge: at the
  latest 10 ns - 4.0 ns - 30 ps of uncertainty after the mean arrival, plus
  the pin's own clock offset from the mean;
* arrive no earlier than that pin's hold time after its last shift edge, plus
  8 ps of uncertainty, for a change at the mean arrival itself.

``scan_out`` is gated by ``scan_en``, so the same change also reaches the
scan outputs, which keep their 40% output budget.

Both sign-off modes hold ``scan_en`` constant, so the sign-off command does
not time it. Our flat timing of the routed layouts of both levels does
(``make flat-timing``, sessions ``enable`` at SS and FF, shift constraints
with ``scan_en`` free, extracted parasitics and 5% OCV). The tree delay is
taken from the port, its outside driver included, to each ``SE`` pin.

The top's flow times ``scan_en`` on the top alone, against the top register
nearest the mean of the top's registers. In release 1.2 that reference lay
17.3 ps later than the mean over both levels (run record "Scan enable hold
at FF: diagnosis and ECO"), so a top that passes alone can miss hold flat.
The top's flow of each grade therefore builds a delay in at the root of the
tree. Two ``BUFx2_ASAP7_75t_R`` sit between the
``scan_en`` port and the trunk (flow setting ``SCAN_EN_ROOT_BUFFERS=2``), and
they delay every ``SE`` pin alike. Setup keeps most of the 6 ns that the
budget leaves, so the cost binds nothing.

* ``make enable-top-alone`` holds the top alone to at least 27.3 ps of hold
  at FF, the 17.3 ps of release 1.2 plus a 10 ps margin.
* The flat ``enable`` sessions at SS and FF (``make enable-flat``) gate each
  grade.

The tree delays of release 1.8 and the slack at the ``SE`` pins and the gated
scan outputs are in the run record "Release 1.8 sign-off".

Floorplan
---------

The outline is 4:1 with the long axis east-west, fixed by the cluster
floorplan between the matrix engine to the north and the scratchpad to the
south ("Sulphurbottom-DWU: top-level implementation specification", section
"Floorplan"). The four partitions sit in mirrored pairs, two north and two
south of an east-west spine, so every partition shows the same pin order to
the spine. The west and east halves are at most 12 um apart.

The sizes below are derived from the first synthesis. The floorplan scripts
compute them in the same way from the netlist and the LEF views.

Partition size
~~~~~~~~~~~~~~

We size the partition at 63% utilization, with cells and macros counted over
the partition core. The first synthesis gave 42,047 cells with
6,507 um\ :sup:`2` of cell area, or 0.155 um\ :sup:`2` a cell.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um\ :sup:`2`)
   * - Standard cells
     - 6,507
   * - 8 x ``fakeregfile_128x64``, 8.36 x 33.6 um each
     - 2,247
   * - 2 x ``fakeregfile_64x64``, 8.36 x 28.0 um each
     - 468
   * - Partition core at 63%, (6,507 + 2,715) / 0.63
     - 14,638

Die size
~~~~~~~~

With partition width ``w``, partition height ``h``, a spine of about 40 um
and a 12 um channel, the die is ``W = 2w + 12`` by ``H = 2h + 40``, and
``W = 4H`` gives ``w = 4h + 74``. Setting ``w * h`` to 14,638 um\ :sup:`2`
gives ``h`` = 51.95 um. We then round to the grids:

* ``h`` to a whole number of 2.16 um steps (8 rows, 45 M4 tracks), so that
  macros flush with the outer edge keep their M4 pins on track: 51.84 um.
* ``w`` to 0.432 um steps (sites, M3 and M5 tracks): 281.232 um.
* The channel to the largest 0.432 um step under 12 um that keeps the east
  partitions on the same grid: 11.664 um.
* The spine to whole rows of what the 4:1 outline leaves,
  574.128 / 4 - 2 x 51.84 = 39.85 um, so 39.69 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Partition
     - 281.232 x 51.840 um, 63.9% utilization over its rows
   * - Spine
     - 574.128 x 39.69 um
   * - Channel between the halves
     - 11.664 um
   * - Die
     - 574.128 x 143.370 um (4.005:1), 0.0823 mm\ :sup:`2`

The rows stop 0.27 um short of both long edges of the partition, so that the
outer rails stay inside it, and ``h`` was rounded down, so the utilization
over the rows is 63.9%.

Spine height
~~~~~~~~~~~~

The partitions own M1 to M6 over their area, and the top has only M7
(north-south) over them, so every east-west top wire runs in the spine on M2,
M4 or M6. The spine must carry the signals that cross its middle:

.. list-table::
   :header-rows: 1

   * - Signals crossing the die center
     - Wires
   * - Activation broadcast to the east pair (data, valid, last, tag)
     - 138
   * - Gradient distribution to the east pair (data, valid)
     - 97
   * - West pair's merged drain (data, set, row, tile, group, valid)
     - 273
   * - Credits, status and ``drain_slot`` of the east pair
     - 10
   * - Total
     - 518

M4 (48 nm pitch) and M6 (64 nm pitch) give 36.5 tracks per um of spine
height. M2 is left to the spine's own cells. If through wires may take half of
the M4 and M6 tracks, with the rest for the spine's logic, its power straps and
the taps' connections into the pin fields, the 518 wires need 28.4 um of the
39.69 um. The east pair's 32 scan chains out and back and ``scan_en`` add 65
wires and bring the need to 32.0 um, which still fits. The top's 17,826 cells
(2,960 um\ :sup:`2`) fill 13% of the spine, so wiring and not cell area sets
its height.

The spine also carries every top-level pin, because only its ends are free of
partition metal on the horizontal layers. The west edge has 451 signal pins
and the east edge 274, alternating between M4 and M6. At two-track spacing a
spine end holds 407 pins on M4 and 257 on M6 clear of the M6 straps, so the
west edge, with 226 a layer, fits.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

* The accumulator macros sit flush with the outer (die-edge) side, one
  column group in each quarter of the width. Group ``k`` holds gate macro
  ``k`` (R0) and up macro ``k`` (MY) back to back on the quarter's center
  line, 16.7 um wide and 33.6 um tall, pins facing out.
* The lane logic is left to the placer, which keeps gate lane ``j``, up
  lane ``j`` and the activation register and multiplier encoding that they
  share close together. Every trial that held gate lanes west and up lanes
  east of their pair lost placed slack, and those that kept the sides also
  lengthened the wire, so the placer's own lane placement is kept (run record
  "Lane placement beside the register-file pairs").
* The activation buffer macros stand back to back at the center, also flush
  with the outer side, with the sequencer, the derivative engines and the
  interface registers between them and the pin field.
* The 18.2 um between the accumulator macros and the spine edge stay free of
  macros, for pin access and the drain registers.
* Macros are placed R0 or MY only, so their M4 pins and supply stay on track.
* The 546 signal pins form one field centered on the spine edge, alternating
  between M3 and M5 at 0.144 um, so the field is 78.5 um wide
  (x = 101.4 to 179.9 um). A pin that would sit under an M5 strap goes to M3.
  Mirrored and unmirrored instances show the same order to the spine.
* From west to east the field holds half the scan ports, drain columns 0 to
  3, the status and credit outputs, the activation inputs, the clock, reset,
  ``drain_slot`` and ``scan_en``, the gradient inputs, drain columns 4 to 7,
  and the other half of the scan ports, so each part faces the units it
  serves.

The top's tap registers sit in a 10.8 um band of the spine opposite each pin
field, on the side that faces its partition, from x = 97.1 to 184.2 um for
the west pair and from 390.0 to 477.1 um for the east pair. The port
registers and the two core reset edge copies are held within 21.6 um of
their edge, and the core reset synchronizer at the die center.

Clock tree
----------

The core tree runs from the west pin along the spine to the die center, then
to the four partition clock pins and to the spine's register groups. Each
partition builds its own tree, and the top balances against the insertion
delay in the partition views. Core skew must stay within 120 ps across both
levels at every corner, measured at SS, TT and FF by our flat timing script. The
port registers at the west and east edges must also each arrive within 5% of
the period (45 ps) of their mean, so both ends are fed from matched branches at the die
center.

In the partition every tree buffer is moved along its row onto the nearest
M5 strap that crosses the row before the repair legalizes it. A buffer
switches the whole load of its branch, and between two strap pairs that
current would run along the thin M1 and M2 rails, which at 1.2 GHz took a
pair of leaf buffers at a row end beside a register file over the
partition's 1.0% drop share.

Power
-----

The design has one supply, ``VDD`` and ``VSS``.

* The partition has M1 and M2 rails, M5 and M6 straps, and its supply pins on
  M6. The M5 straps cross each macro's M4 supply pins.
* The top has rails and M5 and M6 straps in the spine, and M7, M8 and M9
  straps over the whole die that drop onto the partitions' M6 pins, with via
  cut pitches that meet the deck. M7 is 0.544 um wide at a 1.35 um pitch,
  with full V6 arrays at every crossing of a partition pin. M8 and M9 are
  2.0 um wide at a 6.0 um pitch for the pair, the widest straps at the 1.0 um
  spacing that the deck asks of long shapes. The top's supply pins are on M9.
* The partition's M6 pins are 0.416 um wide every 3.6 um, as dense as its own
  M6 signal routing allows.

The specification's 3% static drop per rail is split 1.0% in the partition and
2.0% in the top, because the two drops add. Drop is computed at the workload's
power, with each register file at its kit model's own power on the workload
and nothing added. In the sign-off run of release 1.4 (run record "Release
1.4 sign-off") that was about 6.05 mW a register file (5.91 mW of internal
power at its clock pins and 0.13 mW of leakage), above the specification's
estimates of 2.0 mW per 128x64 and 1.2 mW per 64x64 macro, so the drop is
judged at the higher figure. The register files then took 60.5 mW of the
partition's 78.2 mW, and the whole unit drew 324 mW on the workload,
3.9 W/mm\ :sup:`2` over the die. A single feed point at each bump would
push all of a bump's current through one via stack and leave too little of the
top's 2.0% for the straps. We therefore model the supply as bumps on a 50 um
pitch per rail, in one checkerboard array, each feeding the M9 straps under
its pad at points along their length.

Each level's drop is taken from its own sign-off drop check, and the top
counts each partition at the power of the partition's own sign-off run. The
figures of release 1.8 are in the run record "Release 1.8 sign-off". All drop
figures rest on the register files' typical-only model and are estimates.

Constraints and budgets
-----------------------

Constraints are written by mode, ``func`` and ``shift``, for each level.
Outside drivers are ``BUFx2_ASAP7_75t_L`` and outside loads 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside budget
     - Left inside
   * - ``act_*``, ``grad_*`` (``clk``)
     - 410 ps in and out
     - 909 - 410 - 30 = 469 ps
   * - ``drain_*`` (``clk``)
     - 365 ps in and out
     - 909 - 365 - 30 = 514 ps
   * - ``ahb_*`` inputs (``hclk``)
     - 1.0 ns
     - 2000 - 1000 - 60 = 940 ps
   * - ``ahb_*`` outputs (``hclk``)
     - 0.9 ns
     - 2000 - 900 - 60 = 1040 ps
   * - Scan ports (``shift``)
     - 40% of 10 ns
     - about 6 ns

A stream's ready and the drain's ready take their interface's budget. Timing
is checked with extracted parasitics and 5% OCV.

The partition's port budgets are our own. Every partition port is a
register-to-register path through a top tap register. We set the budgets
first from obstacle-aware wirelength estimates between the tap registers and
the pin field, following "Toward Better Wireload Models in the Presence of
Obstacles" (sections "Two-terminal Nets with a Single Obstacle" and
"Two-terminal Nets with Multiple Obstacles"):

* Inside the partition, a third of the half perimeter of the 53 by 24 um
  interface region between column groups 1 and 2 (26 um), plus 12% for ten
  obstacles over a fifth of the area, gives 29 um.
* From the tap to the pin, at most half the spine, 20 um.
* Such a path needs about 185 ps at SS: clock-to-output 80 ps, the two wires
  and their buffers 50 ps, setup 25 ps and uncertainty 30 ps.

That first estimate gave the top 30% of the period (273 ps) late and 15 ps
early at every partition port. Flat timing of the routed top showed
contexts well outside it in both directions, so each port group now has a
budget of its own, derived from the four placed contexts as the subsection
"Partition port budgets" below describes. Every timing exception carries a
written reason in the constraints.

Other targets from the specification's section "Targets": SLVT cells at most 35% of
all cells with LVT unrestricted, a starting partition utilization of 63%, and
the latency and skew limits above. Our own scripts measure the Vt mix,
utilization, skew, both latencies and flat timing. Flat timing runs in both
modes, ``func`` and ``shift``, at SS and at FF (``func`` at TT too), and
times ``scan_en`` in test at SS and FF, one session each.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

We set one budget for each port group, taken from the placed
contexts of the four partition instances in two routed tops. The same
figures stand in the partition's constraints and in its sign-off
configuration, and ``make port-budgets`` holds every context to them.

A context is the delay that the partition's constraints would have to state
at one pin of one instance. We time the routed top with the four partitions
flat and with extracted parasitics, in one session for each corner and mode.
Late contexts come from SS and early ones from FF. Every context is counted
from the mean clock arrival at the instance's own registers, the reference
that ``at_mean_arrival clk`` gives the partition. Each register's arrival is
taken midway between its early and late latency, and clock gates and
register files are left out.

* An input's context is the data arrival at the pin less that mean. It holds
  the tap register's clock arrival, its clock-to-output delay, and the
  spine's wire and buffers.
* An output's context is the output delay that gives the top's required time
  at the pin. For setup that is the period less the setup uncertainty plus
  the mean, less the required time. For hold it is the mean plus the hold
  uncertainty, less the required time. It holds the wire and buffers to the
  tap, the tap's setup or hold time and the tap's clock arrival against the
  mean. The uncertainty is taken back out because the partition's own
  constraints apply it to their port paths.
* A pin's times are read on the cell pins of the net that crosses the
  boundary, so that net's wire (about 1 ps) counts on the top's side.

The two tops are:

* the main build's routed top around the partition with the former uniform
  budgets, with the sign-off command's netlists and extraction of both
  levels;
* the same top rebuilt by the current flow around a partition built with a
  first set of group budgets, with the flow's own extraction.

Each group's budget is the worst of its contexts in both tops plus 25 ps
late, and less 15 ps early, rounded outward to 5 ps. The margins cover small
changes of a top after it has been checked, such as an ECO on the spine or
hold buffers added there, and the flow's own extraction, whose worst
contexts lie within 14 ps of the sign-off command's and never more than
4.1 ps on the optimistic side. They do not cover a rebuilt top. The top's
flow repairs the paths to the partition pins against the partition's timing
views, not against these budgets, and between the two tops a group's worst
context moved by up to 64 ps late (gradient in) and 22 ps early (reset).
Every routed top must therefore pass ``make port-budgets``.

Note that the partition's own timing of a budget is stricter than the flat
view, because its reference register takes the late clock latency for input
arrivals and the early one for output required times, about 26 ps either
side of the mean at SS.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Late budget (ps)
     - Worst late, main top (ps)
     - Worst late, rebuilt top (ps)
     - Early budget (ps)
     - Worst early, main top (ps)
     - Worst early, rebuilt top (ps)
   * - Reset
     - ``rst_n``
     - 255
     - 226.7 (``sw``)
     - 223.2 (``se``)
     - 25
     - 62.1 (``ne``)
     - 40.4 (``sw``)
   * - Activation in
     - ``act_valid``, ``act_data``, ``act_tag``, ``act_last``
     - 335
     - 305.1 (``se``)
     - 272.4 (``se``)
     - 15
     - 52.2 (``ne``)
     - 33.6 (``ne``)
   * - Activation credit
     - ``act_credit``
     - 205
     - 174.5 (``sw``)
     - 178.7 (``nw``)
     - -10
     - 7.5 (``nw``)
     - 33.6 (``ne``)
   * - Gradient in
     - ``grad_valid``, ``grad_data``
     - 435
     - 343.8 (``ne``)
     - 407.3 (``se``)
     - 20
     - 50.6 (``ne``)
     - 35.3 (``nw``)
   * - Gradient credit
     - ``grad_credit``
     - 230
     - 201.0 (``ne``)
     - 177.5 (``se``)
     - -10
     - 6.9 (``nw``)
     - 30.0 (``nw``)
   * - Drain slot
     - ``drain_slot``
     - 360
     - 331.0 (``sw``)
     - 306.6 (``nw``)
     - 35
     - 68.2 (``ne``)
     - 51.6 (``se``)
   * - Drain out
     - ``drain_valid``, ``drain_data``, ``drain_set``, ``drain_row``, ``drain_tile``
     - 300
     - 274.3 (``ne``)
     - 236.8 (``ne``)
     - -55
     - -38.9 (``sw``)
     - -28.3 (``se``)
   * - Status
     - ``stat_idle``, ``stat_nan``
     - 390
     - 337.5 (``sw``)
     - 364.7 (``sw``)
     - -15
     - 2.9 (``nw``)
     - 30.0 (``nw``)
   * - Scan in
     - ``scan_in``
     - 680
     - 605.5 (``nw``, ``shift``)
     - 653.2 (``nw``, ``shift``)
     - 80
     - 112.6 (``ne``, ``shift``)
     - 98.9 (``ne``, ``shift``)
   * - Scan out
     - ``scan_out``
     - 570
     - 514.4 (``nw``)
     - 541.6 (``sw``)
     - -15
     - 0.3 (``ne``)
     - 17.1 (``ne``)
   * - Scan enable
     - ``scan_en``
     - 273
     - untimed
     - untimed
     - 15
     - untimed
     - untimed

Instances are named by their place (``sw`` is ``u_part_sw``). The contexts
are the same to 0.1 ps in ``func`` and ``shift``, because case analysis
changes no path that reaches a partition pin, except that ``scan_in`` is
untimed in ``func`` and ``scan_en`` in both modes. Each budget holds in both
modes. ``scan_en`` has no context in either mode, so it keeps the former 30%
of the functional period, which only steers the flow's repair. Its timing in
test is in "Scan enable timing" above.

Most groups are set by one or two instances. The status budget is set by
``stat_idle`` of ``u_part_sw``, which needs about twice the time of the other
three instances in both tops, and the late scan budgets by the west
instances. The drain outputs must hold up to 39 ps past the mean arrival
at FF, because the drain taps are clocked late against the partitions, so
their early budget is negative.

The run record "Partition port budgets from the placed contexts" gives the
runs, the two tops and the partition's slack with these budgets. A new
context for the partition, in this top or another, must stay within these
budgets, which ``make port-budgets`` checks on its layout. A third top,
rebuilt by the flow around the partition with these budgets when they were
set, passed with 1.6 ps to spare at ``scan_out`` of ``u_part_sw``
(568.4 ps), so one rebuild can use up the late scan budget. The 1.1 GHz top
of release 1.8 is such a rebuild, and its result is in the run record
"Release 1.8 sign-off".

Sizing
------

``LANES`` is the number of lanes per set in each partition. It is planned at 8
and accepted from 4 to 8, and the RTL supports 4 and 8, the divisors of eight
columns that keep whole passes. A token takes 1024/``LANES`` cycles, and the
throughput goal follows it.

* After the first synthesis we set ``LANES`` to the value whose partition cell
  count is nearest 70,000, and the locked throughput goal is restated as
  1024/``LANES``.
* A partition above about 110,000 synthesized cells does not fit the sign-off
  run on this machine and forces a lower value.
* The locked cell ceilings (140,000 and 60,000) are twice the first estimates
  of 70,000 and 30,000 cells, and leave room for synthesis settings, which
  alone move the count by half.
* If the count stays far from the estimate, we correct the planned size here
  and never pad or cut function.

The first synthesis at ``LANES`` = 8 gave 42,047 cells a partition, 11,275 of
them registers, and 17,826 cells in the top with the partitions as black
boxes. ``LANES`` = 8 is
the value in range nearest 70,000 cells, so it stays, and a token takes
128 cycles, which is the locked throughput goal. The estimates were high for
this RTL, and the planned sizes are now 42,047 and 17,826 cells. Nothing was
padded or cut to move the count.

Layout stages
-------------

Each level is built by its own sequence of stages, and each stage reads the
database that the stage before it saved.

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
   * - ``dwu_part``
     - floorplan, macros, taps, pdn, pins, scan_swap, global_place,
       scan_stitch, place, cts, groute, droute, eco, spare, final
   * - ``dwu_top``
     - floorplan, pdn, scan_swap, global_place, scan_stitch, place (with the
       ``scan_en`` tree), cts, global_route, route, eco, spare, final

At both levels the ECO stage sits between routing and the final stage. At
the top it times the route stage's own extraction in ``func`` and ``shift``
at SS and FF, and repairs a mode only where setup is negative or hold is
under 5 ps. When it makes no edit, its DEF must equal the route stage's. The
spare stage adds the spare clusters to the ECO stage's layout (section
"Spare cells"). The final stage opens the spare stage's database and writes
the DEF, netlist and parasitics, and the GDS is made from that DEF, so the
sign-off configuration reads the layout with its spares. Both grades run the
same stages from the same RTL, and the 1.1 GHz top is a new run of this flow
like the 1.2 GHz top.

The scripts, patch and sign-off configurations of the ECOs of releases 1.3
and 1.4 and of release 1.7's spare step on the released top stay in the
tree, outside the build and CI, and run at the commit of release 1.7
(a53038f).

RTL freeze
----------

The RTL is frozen at the commit that builds the test-mode reset select from
kit cells (the last change that the first routed runs of both levels called
for). From there on, an RTL change needs a reason from a report, a review or a
failing test, and the run record that carries that reason names the change.
A change asked for as an ECO leaves the frozen RTL and scripts as they are and
comes as a patch with its own script on the routed database.

The changes of release 1.8 are not ECOs. They are made in the RTL itself,
which also holds the ``STATUS[3]`` change that release 1.4 made as a patch,
and both grades are laid out again by a new run of the flow from that RTL.

Verification
------------

The top-level testbench runs every case listed in the design description
(``+test=NAME``), each at the core period of the configuration that runs
it, with ``hclk`` at 2.0 ns. Its AHB manager stands in for the fabric's
manager. It keeps eight transfer slots,
which one run issues back to back with address and data phases overlapping.
Several processes of a case use the registers at the same time: the stream
process writes ``CTRL`` and ``CMD`` ahead of its tokens, while the
``STATUS`` poll after a core reset and the ``ERROR[1]`` sweep of the special
case run beside it.

The manager serializes its callers with one bus token:

* a caller takes the token before it fills a slot, and waits at ``hclk``
  edges while another caller holds it;
* it fills its slots, runs them, and reads their responses and data;
* it gives the token back, and a waiting caller takes it at the next
  ``hclk`` edge.

The slots close when the holder's run starts and stay closed until the
token is given back. A slot filled in that span can only come from another
caller, and it fails the run. Where a
caller forks a run beside a timed event (a fabric reset, or a beat let go
into a burst), the process that took the token fills the slots before the
fork.

Whether two callers meet depends on where the ``hclk`` edges fall against
``clk``. ``make bench-sweep`` therefore runs every case at eight core
periods from 0.800 to 0.950 ns on the checked-out RTL, outside CI.

Speed grade 1.2 GHz
-------------------

From release 1.5 the block comes in a second speed grade, with the core clock
at 0.833 ns (1.2 GHz). Both grades are built from one RTL by the same flow.
The grade shares the bench, the 40 register files, the outline, the
floorplan, the pins and their order with the 1.1 GHz grade, and so the
latencies of 6 and 7 cycles. It differs in its core period, its constraints,
its late partition port budgets and its Vt rules. These targets also hold
unchanged:

* the top's port delays in absolute ns and the clock uncertainties;
* the static drop split of 1.0% in the partition and 2.0% in the top;
* core skew within 120 ps across both levels;
* SLVT at most 35% of the cells and a starting partition utilization of 63%.

The grade has sign-off configurations of its own, ``dwu_part_1200`` and
``dwu_top_1200``, while the modules and the partition's LEF macro keep the
names ``dwu_part`` and ``dwu_top``. Its design descriptions are generated
from the project's with the grade's period and constraints (``make
grade-designs``, into ``build/grade``). The flow builds the grade with ``make
GRADE=1200``, from the constraints ``dwu_part_1200.sdc`` and
``dwu_top_1200.sdc``, into folders of its own (``build/part_1200``,
``build/top_1200``, ``build/checks_1200``, ``build/scan_1200`` and
``build/handoff_1200``).

Clocks of both grades
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``, 1.1 GHz
     - ``func``, 1.2 GHz
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - core
     - ``clk``
     - 0.909 ns
     - 0.833 ns
     - 10 ns
     - 30 ps
     - 8 ps
   * - fabric
     - ``hclk``
     - 2.0 ns
     - 2.0 ns
     - 10 ns
     - 60 ps
     - 8 ps

One ``hclk`` period is 2000 / 909 = 2.2 core periods at 1.1 GHz and
2000 / 833 = 2.4 at 1.2 GHz. The phases at which ``hclk`` edges fall between
``clk`` edges therefore differ between the grades, and each grade runs the
bench at its own period.

Budgets at 0.833 ns
~~~~~~~~~~~~~~~~~~~

A core register-to-register path has the period less the setup uncertainty,
833 - 30 = 803 ps, against 909 - 30 = 879 ps at 1.1 GHz. Sign-off adds 5%
late OCV on cells and nets and 10% on the register files, whose only timing
view is typical. Before clock skew and the derate of the clock paths, a path
of cells and wires can then take 803 / 1.05 = 764.8 ps of delay as the
libraries give it, and the register files' clock-to-output of 218 ps counts
as 218 x 1.10 = 239.8 ps. The 76 ps that the period loses is
76 / 1.05 = 72.4 ps of library delay on a path of cells and wires.

The outside budgets at the top's ports are absolute, so the time left inside
the block shrinks by the full 76 ps on the core interfaces and stays on the
fabric interface:

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside budget
     - Left inside, 1.1 GHz
     - Left inside, 1.2 GHz
   * - ``act_*``, ``grad_*`` (``clk``)
     - 410 ps
     - 469 ps
     - 833 - 410 - 30 = 393 ps
   * - ``drain_*`` (``clk``)
     - 365 ps
     - 514 ps
     - 833 - 365 - 30 = 438 ps
   * - ``ahb_*`` inputs (``hclk``)
     - 1.0 ns
     - 940 ps
     - 2000 - 1000 - 60 = 940 ps
   * - ``ahb_*`` outputs (``hclk``)
     - 0.9 ns
     - 1040 ps
     - 2000 - 900 - 60 = 1040 ps

The top's constraints give the bounds below as a share or a multiple of the
core period, so they follow it. In ``shift`` every port keeps 40% of 10 ns.

.. list-table::
   :header-rows: 1

   * - Bound in ``func``
     - Rule
     - 1.1 GHz
     - 1.2 GHz
   * - Input and output delay of the core chains' scan ports, ``scan_en``,
       ``test_mode`` and ``rst_n``
     - 40% of the core period, rounded up
     - 364 ps
     - ceil(0.4 x 833) = 334 ps
   * - Crossings between ``clk`` and ``hclk``
     - min(core, fabric)
     - 909 ps
     - min(833, 2000) = 833 ps
   * - ``rst_n`` to its first synchronizer stage
     - two core periods
     - 1818 ps
     - 2 x 833 = 1666 ps
   * - ``hresetn`` to its first synchronizer stage
     - one fabric period
     - 2000 ps
     - 2000 ps

Partition port budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's port budgets are absolute too. Kept at the 1.1 GHz
figures, they would leave the partition's side of every port path the whole
76 ps short, so we derive the late budgets again and share the 76 ps group by
group between the top's context and the partition. The early budgets stay
those of the 1.1 GHz grade, because hold does not depend on the period, and
``scan_en`` keeps its budget, which only steers the flow's repair.

Each late budget is the worst placed context of its group in the grade's
first three routed tops plus 25 ps, rounded up to 5 ps. Where the
partition's side of the path keeps more than 150 ps at that figure, the top
gets a further 50 ps. The contexts are measured as in "Partition port
budgets" above, at SS in ``func`` and, for ``scan_in``, in ``shift``. Each
top after the first was built on a partition laid out to the budgets of the
tops before it, and the contexts moved by up to 82 ps from one build to the
next (gradient in at ``u_part_se``, 266.0 to 348.1 ps), so all three are
taken. The last column is what the partition's side of the path gains (+)
or loses (-) against the 1.1 GHz budget, before the 76 ps of the shorter
period. The three tops are those of release 1.5 (run record "Partition port
budgets of the 1.2 GHz grade").

.. list-table::
   :header-rows: 1

   * - Group
     - Late budget, 1.1 GHz (ps)
     - Worst late, first top (ps)
     - Second top (ps)
     - Third top (ps)
     - Late budget, grade (ps)
     - Partition's side (ps)
   * - ``rst_n``
     - 255
     - 205.1
     - 218.5
     - 194.9
     - 245
     - +10
   * - Activation in
     - 335
     - 294.9
     - 263.3
     - 292.5
     - 370
     - -35
   * - ``act_credit``
     - 205
     - 160.6
     - 150.8
     - 156.1
     - 240
     - -35
   * - Gradient in
     - 435
     - 314.7
     - 266.0
     - 348.1
     - 425
     - +10
   * - ``grad_credit``
     - 230
     - 206.3
     - 163.1
     - 186.3
     - 285
     - -55
   * - ``drain_slot``
     - 360
     - 327.4
     - 368.5
     - 292.8
     - 445
     - -85
   * - Drain out
     - 300
     - 410.0
     - 414.8
     - 288.3
     - 440
     - -140
   * - Status
     - 390
     - 214.9
     - 166.6
     - 206.4
     - 290
     - +100
   * - ``scan_in``
     - 680
     - 603.0
     - 547.2
     - 583.6
     - 630
     - +50
   * - ``scan_out``
     - 570
     - 457.0
     - 509.0
     - 507.5
     - 535
     - +35

For example, the status group's worst context is 214.9 + 25 = 239.9 ps,
rounded up to 240 ps. The partition's status outputs kept 292.0 ps of slack
at 240 ps in the third build, so the top gets 290 ps, and the partition's
side gains 390 - 290 = 100 ps. ``rst_n``, the drain outputs, ``scan_in`` and
``scan_out`` are the tight groups, where the partition kept 12.6 to 52.3 ps,
and their budgets are the plain rule.

The drain outputs' budget grows by 140 ps. In the first top one drain
context, ``drain_data[204]`` of ``u_part_ne`` to its drain tap, took 410.0 ps
through eleven buffers against the 300 ps budget, while the partition's
drain outputs had 106.3 ps of slack at SS against 300 ps. There was more
room inside the partition than on the spine, so the grade gives that group
to the top and the partition closes the rest. The top's repair works against
the partition's timing views and spends whatever slack they show, so its
contexts move from one build to the next, and ``make port-budgets`` checks
each new top.

The design review's figures for ``scan_in`` (-45.2 ps), ``scan_out``
(-15.0 ps) and ``rst_n`` (-5.6 ps) at release 1.4's budgets were a projection
from release 1.4's slack less the 76 ps, not a measurement. ``make GRADE=1200
port-budgets`` checks the grade's budgets in all four placed contexts of the
grade's routed top.

Scan enable in the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade's top builds in the same root delay and is held to the same
27.3 ps target on the top alone (``make GRADE=1200 enable-top-alone``), and
its flat enable sessions at SS and FF (``make GRADE=1200 enable-flat``) gate
the grade, as section "Scan enable timing" gives.

The margin is thin. In the grade's first routed top of release 1.5 (run
record "First layouts at 0.833 ns") the top alone read 39.7 ps of hold at FF
and flat FF 13.3 ps, so the top alone read 26.4 ps more than flat, against
the 17.3 ps of release 1.2. The target covered that difference with 0.9 ps
to spare. A larger difference would pass on the top alone and show only in
the flat session, which is why that session gates the grade.

Vt plan
~~~~~~~

Synthesis maps to LVT and RVT as at 1.1 GHz, with SLVT barred. In the
layout, repair may choose SLVT on the paths that need it, and may size and
swap the scan flops, which the 1.1 GHz layout keeps at the size and Vt that
the scan swap gave them. SLVT stays at most 35% of the cells at each level,
counted by our own script (``make vt-share``). The shares of release 1.8 are
in the run record "Release 1.8 sign-off".

Power and drop
~~~~~~~~~~~~~~

Power rises with the clock and with SLVT leakage, while the drop shares and
the grids are those of the 1.1 GHz grade. The design review (finding G1)
scaled release 1.4's figures to the grade:

* The partition's VDD drop, whose worst point is a clock leaf buffer, goes
  from 0.94% to about 0.94 x 1.2 / 1.1 = 1.03% against its 1.0% share.
* The top's VSS drop follows the partitions' power at about 0.023% a
  milliwatt and goes from 1.81% to about 1.98% against 2.0%.

We therefore estimated both levels' drop on the grade's first placed layouts
of release 1.5 with our own script (``make GRADE=1200 CHECK_STAGE=place
ir-sum``). These are own estimates and not the sign-off command's figures.
They put the partition just above its 1.0% share on both rails, while both
sums stay under 3%.

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition (1.0%)
     - Top (2.0%)
     - Sum (3%)
   * - VDD
     - 1.02%
     - 0.78%
     - 1.80%
   * - VSS
     - 1.08%
     - 1.05%
     - 2.13%

The grids were kept on that estimate. The top's own sign-off drop check of
the grade decides whether its share holds, and the figures of both levels of
release 1.8 are in the run record "Release 1.8 sign-off". Like all drop
figures they rest on the register files' typical-only model and are
estimates.

Spare cells
-----------

Every level of both grades holds clusters of spare cells, so that a later
functional fix can be made in the metal and via layers alone. The spares go
in by a layout stage after each level's routed ECO stage
(``flow/spare.tcl``), in each level's own flow, and no cell of the routed
layout moves. The sign-off configuration of each level holds its final
layout to the ECO stage's layout, with the spares as the only cells added.

Mix
~~~

A cluster holds the gates that this block's fixes have needed and the usual
ones. A delay in the ``scan_en`` tree took a buffer, and ``STATUS[3]`` took
four gates (an AND, a NOR, a NAND and an AND-OR). The usual metal fixes are
a missing qualifier (NAND, NOR, AOI, OAI), a one-cycle delay (a flop), a
swapped polarity (an inverter or XOR) and a repeater (a buffer).

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - Partition cluster
     - Top cluster
     - Inputs tied
   * - Inverter
     - ``INVx2``
     - 2
     - 1
     - high
   * - Buffer
     - ``BUFx4``
     - 2
     - 1
     - high
   * - NAND2
     - ``NAND2x1``
     - 2
     - 1
     - high
   * - NOR2
     - ``NOR2x1``
     - 2
     - 1
     - low
   * - AOI21
     - ``AOI21x1``
     - 2
     - 1
     - high
   * - OAI21
     - ``OAI21x1``
     - 2
     - 1
     - low
   * - XOR2, XNOR2
     - ``XOR2x1``, ``XNOR2x1``
     - 1 and 1
     - 1 (XOR2)
     - high
   * - Scan flop
     - ``SDFHx1``
     - 2
     - 1
     - D, SI, SE and CLK low
   * - Tie cells
     - ``TIEHIx1``, ``TIELOx1``
     - 1 and 1
     - 1 and 1
     -
   * - Area
     -
     - 2.30 um2
     - 1.20 um2
     -

Every output is left open. Each tie cell drives about half of its
cluster's inputs. Spare flops are scan flops (SDFH), because the kit's scan
flops have no reset and the partitions have no asynchronous reset net. Only
the top holds flops with an asynchronous set and reset
(``DFFASRHQNx1``, D and CLK low, SETN and RESETN high), two beside each of
the two reset synchronizers (``u_reset.u_core_sync`` and
``u_reset.u_fabric_sync``), in clusters of their own. Every spare instance
is named ``spare_<cluster>_<type><n>``, with the tie nets
``spare_<cluster>_hi`` and ``spare_<cluster>_lo``.

Gates and tie cells take the grade's fastest threshold that its layout
allows, because a metal fix cannot swap them later: LVT at 1.1 GHz and SLVT
at 1.2 GHz. The flops are RVT, as the levels' scan flops are.

Budget and grid
~~~~~~~~~~~~~~~

The budget is about 1.5% of each level's standard-cell area, about 125 um2
in a partition and 80 um2 at the top. Every standard cell should lie within
about 20 um (Manhattan) of a cluster that holds every type. A cluster serves
a cell at the largest distance, over the types, from the cell to the
cluster's nearest member of that type.

Clusters sit on a regular grid over each level's rows. With ``n`` rows of
clusters across a row region of height ``H``, no cell is more than
``H / 2n`` from a cluster row. With a spread ``s`` allowed for the cluster
itself, the column pitch ``p`` must satisfy ``H / 2n + p / 2 + s <= 20 um``:

* Partition: ``H`` = 51.30 um and ``n`` = 3 give 8.55 um. With ``s`` =
  3.5 um, ``p <= 15.9 um``, so 18 columns of 15.62 um across 281.2 um and
  54 clusters, 124 um2.
* Top: the spine is 39.69 um tall, so ``n`` = 2 gives 9.92 um. With ``s`` =
  2.5 um, ``p <= 15.16 um``, so 38 columns of 15.11 um across 574.1 um and
  76 grid clusters. The plan's 58 clusters (a pitch of 19.8 um) would leave
  cells about 23 um from a cluster, so the top takes more clusters than the
  budget and we keep the reach. Three more clusters sit at the centres of
  the AHB registers (``u_regs``), the ingress staging (``u_ingress``) and
  the drain merge (``u_drain_merge``).

Where a dense region still leaves cells beyond 20 um, the stage tries a
repair cluster at the worst cell and keeps it only if that cell comes at
least 1 um closer, up to a quarter of the grid's count. The stage also
reports, for each type, how far the worst cell is from the nearest clear
site for that cell before any spare goes in. No placement can do better than
the largest of these figures.

Placement
~~~~~~~~~

No cell moves. A spare goes only where its M1, V1 and M2 shapes keep the
spacing from every routed and supply shape (two M2 pitches along a track at
line ends, and no line end on the tracks beside an M2 shape within that
reach), and where every pin without M2 of its own can take a via up to a
clear M2 track. A cluster is built around the clear site for its scan flop
nearest the grid point, and the other members are placed nearest that flop.

* In a partition the spares take empty sites of the routed database, and
  the partition's fill follows them. From the first placement on, a box of
  four rows and 3.24 um at each grid point is kept free of cells and of M2
  wires, moved along its rows to clear taps and edge cells and left out over
  a register file (``flow/spare_sites.tcl``). The spare stage takes out
  exactly these boxes before it places the clusters, so a dense region of
  the routed layout still leaves the cluster a clear site at its point.
* At the top the rows are filled before routing, so a spare takes the place
  of whole fill cells and covers them exactly. Only the fill under the
  spares is taken out, and the rows are not filled again.

Only the new tie nets are routed. For that route every other net is made
special, with a copy of its shapes as special wires, and is handed back
unchanged afterwards, because the router otherwise moves neighbouring wires
to reach new pins. A tie cell that abuts a spare tied to the other level can
leave the cluster's two tie nets too close on M2. Where the route leaves
violations only between the two tie nets of one cluster, its two tie cells,
which have the same size, swap places and both nets are routed again, once.
The stage fails on any router violation left after that, or on any wire of
the routed database that changed.

The tops' flows read the partition's views as they were before the spares.
The tie wires change the partition's extraction by a few femtofarads, and a
top built on the new views would rebuild its tree and routing.

Counts
~~~~~~

The spare stage reports each level's clusters (grid, named, repair and
reset), its spares and their area as a share of the level's standard-cell
area, and the clear-site bound of each type. ``make spare-coverage``
measures the worst cell's distance on the final layout. A level whose
densest region has no site clear for a scan flop within 20 um of some cells
misses the reach, and the miss stands in ``signoff/pending`` with its
figure. The counts of release 1.8 are in the
run record "Release 1.8 sign-off".

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix that uses spares keeps every cell, the fill and the base layers:

* It routes in the level's own layers, M1 to M6 in a partition and M1 to M7
  at the top, and holds every other net as the spare stage does.
* No diode can be added, so an antenna violation on a fix's net is mended by
  a jump to a higher layer.
* A spare flop takes its clock from the nearest leaf net of the clock tree,
  and is stitched into its nearest chain (its SI from the chain's net ahead
  of it, its QN to the next SI, with the chain's inversion counted).
* No fill is taken out or added.

Spare flops are on no scan chain until a fix uses one. The chain checks on
the final layouts and the flat timing of ``scan_en`` leave out the instances
named ``spare_*``.

Change history
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Release
     - Change
   * - 1.0
     - First release of both levels, routed at full size
   * - 1.1
     - Static drop of the top closed with the register files at their
       model's power, and the test-mode reset bypass covered by the bench
   * - 1.2
     - Corrected register-file power in the limits, each partition counted
       at the power of its own sign-off run, and the timing of ``scan_en``
       written and measured flat
   * - 1.3
     - Hold of ``scan_en`` at FF closed by a buffer ECO on the routed top,
       with the function unchanged
   * - 1.4
     - ``STATUS[3]`` (``error``) added by a functional ECO on the routed
       top of release 1.3. The change comes as a patch to the frozen RTL and
       benches, applied to a copy by make. The partition, the ports, the pin
       order and the LEF do not change
   * - 1.5
     - Second speed grade at 1.2 GHz (0.833 ns), the design of release 1.4
       implemented again with its own sign-off configurations. The late
       partition port budgets are derived again, layout repair may use SLVT,
       and the top's flow builds in the delay at the root of the ``scan_en``
       tree. The outline, the pins, their order and release 1.4 itself do
       not change
   * - 1.6
     - The bench's AHB manager serializes its callers (section
       "Verification"), so both grades run every bench case at their own
       period. The design, the constraints and the layouts of both grades do
       not change
   * - 1.7
     - Spare clusters in every level of both grades, added after each
       level's routed ECO stage with no cell moved (section "Spare
       cells"). The design, the constraints and the placement and routing of
       release 1.6 do not change
   * - 1.8
     - The gate slope takes 1 - s as (d - 1)*s, and v = g*zp is held at
       FLT_MAX where it overflows. ``dgate`` is now within one BF16 unit of
       the derivative for every g in both modes, the largest finite values
       and the infinities included, except that a slope below
       2\ :sup:`-118` can come out as zero (section "Operation
       sequence"). The derivative program has 26 instructions instead of
       25, a latency of 216 cycles instead of 208, and the engine pair takes
       a token every 107 to 108 cycles instead of 103 to 104

       ``act_ready``, ``grad_ready`` and ``drain_valid`` stay closed through
       the cycle in which the flop resets assert. TILES and TOKENS keep
       their values through a fabric reset alone. The clear crosses as a
       Gray count, so a CMD write that reaches the core after a token took
       the pending clear makes a new one. Every top flop but the four of the
       reset synchronizers is a scan flop. Both grades are laid out again by
       a new run of one flow from one RTL, which holds ``STATUS[3]``, and
       the 1.1 GHz top builds in its ``scan_en`` root delay and takes its
       spares in its own flow
