Release 1.9 repairs
===================

Release 1.9 mends one fault of release 1.8 in the clear crossing and lays
out both grades' tops again. The partition's RTL did not change, and its
layouts came out byte-equal to release 1.8's.

A CMD write just after a fabric reset
-------------------------------------

Release 1.8 held a CMD write that ended in the first cycles after a fabric
reset and stepped the clear count only at the 10th or 11th ``hclk`` edge
after ``hresetn`` rose. A token taken at the 4th ``clk`` edge after the
write's data phase then carried no clear, and it was accumulated onto the
token before it instead of starting the tile again.

The cause was ``clear_live``, the level that gates the marker in the core.
The register reset cleared a wait count that started only when the reset
ended, and ``clear_live`` rose when it reached six. That wait let the core
see the count's return to zero after a long reset, but the return came two
cycles after ``clear_live`` fell, long before a long reset ends, and a short
reset did not return the count at all.

``clear_live`` now follows the synchronized fabric reset itself. It falls
one cycle ahead of the register reset and rises at the edge at which the
register block leaves reset, so the first write after a reset steps the
count at the end of its own data phase. The count returns to zero only in a
reset that holds ``clear_live`` low for two cycles, at least one cycle
before ``clear_live`` rises. The STATUS echo of the marker keeps the old
wait of seven edges (``clear_echo_live``), because a marker that the reset
drops takes that long to come back as zero. A fabric reset still drops a
pending clear, two CMD writes before a token still make one marker, and a
write that reaches the core after the take still makes a new one.

The new case ``reset_clear`` of ``+test=repairs`` gives 28 two-token tiles.
Each takes token A, holds ``hresetn`` low at 1 to 7 ``hclk`` edges, makes a
CMD write, and offers token B so that its first beat is taken at the 4th
``clk`` edge after the write's data phase ends. On release 1.8's RTL (commit
db0cd08, the bench of commit 11c2b22) the run fails 26 of the tiles, and
the four older cases of the run pass::

  17401.525 ns: case reset_clear: 56 tokens, 28 tiles
  17986.605 ns: hresetn low at 1 hclk edges, CMD write ended at edge 6 after the rise, first beat at clk edge 4 after it
  ERROR 19253.325 ns: tile 0 drained with 1024 of its 1024 beats wrong
  29148.665 ns: hresetn low at 7 hclk edges, CMD write ended at edge 6 after the rise, first beat at clk edge 4 after it
  ERROR 30415.385 ns: tile 6 drained with 1024 of its 1024 beats wrong
  30996.875 ns: hresetn low at 1 hclk edges, CMD write ended at edge 4 after the rise, first beat at clk edge 4 after it
  ERROR 32264.505 ns: tile 7 drained with 1024 of its 1024 beats wrong
  53256.385 ns: hresetn low at 1 hclk edges, CMD write ended at edge 9 after the rise, first beat at clk edge 4 after it
  ERROR 54523.105 ns: tile 19 drained with 1024 of its 1024 beats wrong
  55116.425 ns: hresetn low at 1 hclk edges, CMD write ended at edge 10 after the rise, first beat at clk edge 4 after it
  56974.645 ns: hresetn low at 6 hclk edges, CMD write ended at edge 4 after the rise, first beat at clk edge 4 after it
  ERROR 58241.365 ns: tile 21 drained with 1024 of its 1024 beats wrong
  56 tokens, 28 tiles, 26650 errors
  BENCH FAIL

The two tiles that pass there have the write ending at edge 10, where
release 1.8 already stepped the count. With the expected data changed to A
and B accumulated together, release 1.8 drained every tile as expected,
which confirms the cause. On the mended RTL the run passes with every beat
taken at the 4th edge, and all twelve bench runs pass.

Setting the wait to zero alone would not have served. The one-edge cases
then pass, but a write whose data phase is held through a reset of three or
four cycles still steps a cycle late, because ``clear_live`` would rise
only at the edge at which that write completes.

Left open: the orders of ``clear_live`` against a count change one
``hclk`` cycle apart rest on the ``hclk`` period being more than two
``clk`` periods. The simulator has no metastability, so the bench checks
them only with the synchronizers taking the earlier edge.
