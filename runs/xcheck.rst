Four-state reset check
======================

``make xcheck`` simulates the RTL of the whole top in four states from an
unknown start, releases both resets, and requires every control output
(``act_ready``, ``grad_ready``, ``drain_valid``, ``scan_out``,
``ahb_hreadyout``, ``ahb_hresp``) and a STATUS read to be known for 800
cycles after the reset.

The first run passed its own check but fired the partition's assertions at
1.4 ns, before any reset had reached the flops: they were disabled by
``!rst_n``, which is unknown at start. They now wait for ``rst_n`` to be
known high.

The check was seen to fail on a bad input: with the activation credit
counters left out of reset (in a scratch copy of the ingress), it reported
``act_ready=x`` and ``XCHECK FAIL: 801 unknown samples``.
