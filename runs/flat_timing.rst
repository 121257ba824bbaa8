Flat timing in both modes
=========================

The flat check times ``dwu_top`` with the partition netlist in all four
instances, each level with its own extracted parasitics, in one session for
each mode and corner. It now covers ``shift`` as well as ``func``, so that the
hand-off has flat figures for both modes that the sign-off command times.
The figures below are from the layouts of commit 3e1184b. Record "Clean
sign-off" gives those of release 1.0 (commit 5a3d2fd).

We ran ``make flat-timing CHECK_STAGE=route`` at commit 369b43a on the results
of the last whole sign-off runs of both levels:

- ``dwu_part``: SIGNOFF PASS, on the layout built at commit 3e1184b;
- ``dwu_top``: SIGNOFF OPEN (static drop only), on the layout built at commit
  3e1184b against that partition's views.

Each session read the sign-off command's final netlist of each level and its
SS or FF extraction, and the top constraints in its own mode with propagated
clocks. The four sessions took about 26 s together.

Results
-------

Setup is judged at SS and hold at FF. The other two figures are reported as
well and must also be met. The port-register window is 5% of the core period
of the mode (45.45 ps in ``func``, 500 ps in ``shift``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - Setup WNS (ps)
     - 0
     - +30.8
     - +254.3
     - +5213.7
     - +5574.6
   * - Setup TNS (ps)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Hold WNS (ps)
     - 0
     - +27.7
     - +8.8
     - +27.7
     - +8.8
   * - Hold TNS (ps)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Core skew across both levels (ps)
     - 120
     - 43.9
     - 46.9
     - 43.9
     - 46.9
   * - West port registers from the mean (ps)
     - 5% of period
     - 16.4
     - 10.1
     - 16.4
     - 10.1
   * - East port registers from the mean (ps)
     - 5% of period
     - 6.2
     - 6.5
     - 6.2
     - 6.5

All four sessions and the closing line passed:

.. code-block:: text

   RESULT func_slow_failed_figures 0 <=0 PASS route
   RESULT func_fast_failed_figures 0 <=0 PASS route
   RESULT shift_slow_failed_figures 0 <=0 PASS route
   RESULT shift_fast_failed_figures 0 <=0 PASS route
   RESULT flat_timing_failed_sessions 0 <=0 PASS route

The ``func`` figures are the same as those of the earlier check on the routed
levels, which timed ``func`` alone. The layouts of 3e1184b give the same
timing as those it read, so the table below compares the modes rather than
two layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, func only
     - After, func
     - After, shift
   * - Setup WNS at SS (ps)
     - +30.8
     - +30.8
     - +5213.7
   * - Hold WNS at FF (ps)
     - +8.8
     - +8.8
     - +8.8
   * - Skew at SS / FF (ps)
     - 43.9 / 46.9
     - 43.9 / 46.9
     - 43.9 / 46.9
   * - West port registers at SS (ps)
     - 16.4
     - 16.4
     - 16.4

Skew and port-register arrival come out the same in both modes, as the clock
tree is the same and the mode changes only case analysis on ``scan_en`` and
``test_mode`` and the periods. The skew spans 51,794 core clock sinks, the register files'
``rclk`` and ``wclk`` among them. The earliest sink at SS is in
``u_part_sw`` (595.7 ps) and the latest in the top's drain merge (639.6 ps).
There are 262 port registers on the west edge and 304 on the east edge.

Worst paths
-----------

Setup at SS in ``func``, ten worst endpoints of the core clock group. The
worst paths are the partition's own (the derivative pipeline's adder), equal
in all four instances within 0.1 ps.

.. code-block:: text

   u_part_nw/u_deriv.g_engine[0].u_engine.u_add.s1_exp[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1471.9 1441.1   30.8 (MET)
   u_part_sw/u_deriv.g_engine[0].u_engine.u_add.s1_exp[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1471.8 1441.1   30.8 (MET)
   u_part_ne/u_deriv.g_engine[0].u_engine.u_add.s1_exp[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1485.0 1454.3   30.8 (MET)
   u_part_se/u_deriv.g_engine[0].u_engine.u_add.s1_exp[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1478.3 1447.5   30.8 (MET)
   u_part_se/u_lane_array.g_lane[0].u_up_lane.s4_exp[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1490.9 1458.3   32.7 (MET)
   u_part_sw/u_lane_array.g_lane[0].u_up_lane.s4_exp[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1484.5 1451.8   32.7 (MET)
   u_part_ne/u_lane_array.g_lane[0].u_up_lane.s4_exp[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1497.7 1465.0   32.7 (MET)
   u_part_nw/u_lane_array.g_lane[0].u_up_lane.s4_exp[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1484.5 1451.8   32.7 (MET)
   u_part_sw/u_lane_array.g_lane[1].u_up_lane.s4_exp[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1485.9 1453.1   32.8 (MET)
   u_part_ne/u_lane_array.g_lane[1].u_up_lane.s4_exp[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1499.1 1466.3   32.8 (MET)

Setup at SS in ``shift``. The slowest core-clock paths are ``rst_n`` to the
reset registers, which ``test_mode`` turns into ordinary synchronous inputs
with 40% of the shift period as input delay.

.. code-block:: text

   u_reset.core_rst[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 10526.4 5312.7 5213.7 (MET)
   u_reset.core_rst[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 10526.4 5312.7 5213.7 (MET)
   u_reset.core_rst[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 10528.3 5312.6 5215.7 (MET)
   u_reset.part_rst_n[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 10516.3 5282.6 5233.7 (MET)
   u_reset.part_rst_n[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 10517.2 5282.7 5234.6 (MET)
   u_reset.core_rst[0]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 10517.3 5213.5 5303.7 (MET)
   u_reset.part_rst_n[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 10520.3 5190.8 5329.5 (MET)
   u_reset.part_rst_n[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 10521.6 5191.7 5329.8 (MET)
   u_reset.core_rst[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 10526.1 5119.9 5406.2 (MET)
   u_drain_merge.drain_data[214]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 10543.7 5033.5 5510.2 (MET)

Hold at FF, core clock group, the same in both modes. Every one is a scan
input inside a partition.

.. code-block:: text

   u_part_sw/u_deriv.g_engine[0].u_engine.u_dup.g_entry[6].value[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  370.6  379.4    8.8 (MET)
   u_part_nw/u_deriv.g_engine[0].u_engine.u_dup.g_entry[6].value[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  370.6  379.4    8.8 (MET)
   u_part_ne/u_deriv.g_engine[0].u_engine.u_dup.g_entry[6].value[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  375.8  384.6    8.8 (MET)
   u_part_se/u_deriv.g_engine[0].u_engine.u_dup.g_entry[6].value[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  375.3  384.2    8.8 (MET)
   u_part_sw/u_deriv.g_engine[1].u_engine.u_dup.g_entry[4].value[13]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  370.8  379.7    8.9 (MET)
   u_part_nw/u_deriv.g_engine[1].u_engine.u_dup.g_entry[4].value[13]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  370.8  379.7    8.9 (MET)
   u_part_ne/u_deriv.g_engine[1].u_engine.u_dup.g_entry[4].value[13]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  376.0  384.9    8.9 (MET)
   u_part_se/u_deriv.g_engine[1].u_engine.u_dup.g_entry[4].value[13]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  375.6  384.5    8.9 (MET)
   u_part_sw/u_deriv.g_engine[1].u_engine.u_r2.g_entry[7].value[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  353.7  362.8    9.1 (MET)
   u_part_se/u_deriv.g_engine[1].u_engine.u_r2.g_entry[7].value[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  358.5  367.5    9.1 (MET)

Hold at FF, fabric clock group in ``shift``. Only this mode times
``hresetn`` into the first stage of its synchronizer, since ``func`` drops hold
on that asynchronous input. It leads the group with 11.7 ps. On the
placement-estimated parasitics of the clock-tree stage the same path had
-3.4 ps, so it should be watched after any change near the west edge.

.. code-block:: text

   u_reset.u_fabric_sync.stage1$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)   69.8   81.6   11.7 (MET)
   u_cdc.fabric_tokens[15]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)   65.8   80.5   14.7 (MET)
   u_regs.phase_index[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)   62.9   77.7   14.8 (MET)
   u_cdc.u_count_sync.stage2[47]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)   67.5   82.3   14.8 (MET)
   u_cdc.u_count_sync.stage2[43]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)   67.4   82.5   15.1 (MET)
   u_cdc.u_count_sync.stage2[31]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)   66.8   81.9   15.1 (MET)
   u_cdc.u_count_sync.stage2[41]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)   67.1   82.3   15.2 (MET)
   u_cdc.u_count_sync.stage2[33]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)   67.3   82.6   15.3 (MET)
   u_cdc.u_count_sync.stage2[25]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)   65.9   81.4   15.5 (MET)
   u_cdc.u_count_sync.stage2[44]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)   67.4   82.9   15.5 (MET)

The worst hold path at FF, in both modes:

.. code-block:: text

   Startpoint: u_part_sw/u_col_seq.shadow_dgate[98]$_DFF_P_
   Endpoint: u_part_sw/u_deriv.g_engine[0].u_engine.u_dup.g_entry[6].value[5]$_DFF_P_
      0.0    0.0   clock clk (rise edge)
    327.2  327.2   clock network delay (propagated)
    36.9  364.1 v u_part_sw/u_col_seq.shadow_dgate[98]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    15.3  379.4 v u_part_sw/hold9141/Y (BUFx2_ASAP7_75t_R)
     0.0  379.4 v u_part_sw/u_deriv.g_engine[0].u_engine.u_dup.g_entry[6].value[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    380.3  380.3   clock network delay (propagated)
      8.0  388.3   clock uncertainty
    -26.5  361.8   clock reconvergence pessimism
      8.8  370.6   library hold time
            8.8   slack (MET)

Each session's report also holds the ten worst endpoints of every path
group for setup and hold, and the full worst path of each.

Check of the check
------------------

The new shift sessions were run once on a copy of the top constraints, kept
out of the repository, whose shift core period was cut from 10 ns to 400 ps
(``FLAT_SDC``). Both failed, and so did the closing line:

.. code-block:: text

   RESULT shift_slow_setup_wns_ps -546.3 >=0 FAIL route
   RESULT shift_slow_failed_figures 2 <=0 FAIL route
   RESULT shift_fast_setup_wns_ps -185.4 >=0 FAIL route
   RESULT shift_fast_failed_figures 2 <=0 FAIL route
   RESULT flat_timing_failed_sessions 2 <=0 FAIL route

On the clock-tree stage's estimated views, a missing partition netlist and a
constraint file without the core clock each stopped all four sessions. Each
stopped session got a line of its own (``RESULT func_slow_failed_figures -
<=0 FAIL cts,stopped``) and the closing line counted 4 failed sessions.

Hand-off
--------

``FLAT_TIMING_DIR`` sends the four reports, their logs and the closing line
to any folder (by default the checks folder), and ``make checks`` reads them
from there for its summary. We ran ``make checks CHECK_STAGE=route`` once to
see the 33 flat timing lines reach the summary.

Not checked
-----------

- The typical corner is not timed flat. The sign-off runs of each level time
  it.
- The register files have a typical-only timing view with a 10% derate, so
  slack on their paths is an estimate.
- The partition's own constraints are not read. The flat session times the
  partition's ports as inner pins, under the top constraints alone.
