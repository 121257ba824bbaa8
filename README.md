# Sulphurbottom-DWU

Sulphurbottom-DWU is the gated-MLP gradient unit of a training accelerator. For
each token it recomputes the SwiGLU or GELU activation and its derivative in
FP32, forms the BF16 gate and up gradients of 32 columns, and accumulates
their outer products with the token's 128 activations into FP32 accumulators
held in register files. It is built in the ASAP7 PDK at 1.1 GHz as a top level,
`dwu_top`, and four instances of one hardened partition, `dwu_part`, with 40
register-file macros in all. From release 1.5 it also comes in a 1.2 GHz
speed grade, the same design implemented again.

![Routed top level: four partitions in mirrored pairs around the spine](doc/images/top_final.png)

The routed 1.1 GHz top from the clean run of release 1.6 at 4dbf398
(`make top-final`, scaled to 900 pixels). That run's other pictures are in
`doc/images/`.

## Release

**Release 1.7 is commit a53038f. It adds spare clusters to every level of
both grades for later metal-only fixes. The sign-off command says SIGNOFF
PASS at every level of both grades, in the clean run and in the four release
runs, but neither grade is fully signed off: our spare coverage check misses
the plan's 20 um reach at one level of each grade.**

| Grade | Core clock | Signed off | Release 1.7 at a53038f |
|---|---|---|---|
| 1.1 GHz | 0.909 ns | no: spare coverage 29.40 um at the partition (`spare_coverage_part`) | SIGNOFF PASS for `dwu_part` (29 passed) and the released top on `signoff/dwu_top_spare.toml` (30 passed), in the clean run and with `--release`; own checks 64 of 64, port budgets and chain checks on the final layouts passing |
| 1.2 GHz | 0.833 ns | no: spare coverage 22.55 um at the top (`spare_coverage_top_1200`) | SIGNOFF PASS for `dwu_part_1200` (29 passed) and `dwu_top_1200` (30 passed), in the clean run and with `--release`; own checks 64 of 64, port budgets and chain checks on the final layouts passing |

The clean `make signoff THREADS=8` at a53038f ran from an empty `build/` and
`HOME` and passed 25 of 27 steps in 82 minutes (record "Release 1.7 sign-off"); the two
failing steps are the spare coverage misses. `make handoff` passed its view
checks at both grades, and CI alone on the machine passed 47 of 47 steps in 28.8
minutes. No cell or wire of release
1.6 moved: the frozen checks show only the spares and their tie nets added,
and timing, drop and power stay within noise of release 1.6's (record,
section "Before and after"). Every release is in the [release
notes](doc/release_notes.rst).
Pictures of each level with its spare clusters marked are in
`doc/images/spares_*.png` (`make spare-pictures`).

## Targets and results

Both result columns come from the clean run of release 1.7 at a53038f
(record "Release 1.7 sign-off", which compares them with release 1.6's). The
run table and the records are in [runs/](runs/README.rst), and each level's
sign-off figures in `runs/signoff.csv`. The spare rows are the plan's
(specification, section "Spare cells").

| Target | Specification | 1.1 GHz (0.909 ns), clean run of release 1.7 at a53038f | 1.2 GHz (0.833 ns), clean run of release 1.7 at a53038f | Check |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | the grade's period | setup +18.6 ps partition, +5.4 ps top, +7.1 ps flat | setup +18.4 ps partition, +19.3 ps top, +17.6 ps flat | sign-off slack, `make flat-timing` |
| Hold, FF | 0 | +9.6 ps partition, +11.4 ps top, +9.6 ps flat | +5.4 ps partition, +10.4 ps top, +5.4 ps flat | sign-off slack, `make flat-timing` |
| Core clock, TT (flat) | the grade's period | setup +158.3 ps, hold +19.2 ps | setup +134.7 ps, hold +11.4 ps | `make flat-timing` |
| Fabric clock | 2.0 ns | met | met | top sign-off slack |
| Throughput | 1024/`LANES` = 128 cycles a token | 128 (`+test=workload`) | 128 (`+test=workload`) | sign-off bench |
| Activation port register to buffer write | at most 6 cycles, equal at all four | 4 at all four | 4 at all four | `make latency` |
| Accumulator read to east port register | at most 7 cycles | 6 with `drain_ready` high, 7 through the drain FIFO | 7 | `make latency` |
| Core skew across both levels | 120 ps | 36.5 ps SS, 39.2 ps TT, 43.9 ps FF (flat) | 55.2 ps SS, 58.9 ps TT, 61.5 ps FF (flat) | `make flat-timing` |
| Port registers from their mean | 5% of the period | west 5.6 ps, east 5.6 ps (flat, SS) | west 9.8 ps, east 11.7 ps (flat, SS) | `make flat-timing` |
| Partition port budgets | every context within its group's budget | all four contexts pass, 7.1 ps least headroom | all four contexts pass, 4.9 ps least headroom (the grade's budgets) | `make port-budgets` |
| Scan enable, last shift edge to capture (shift, 10 ns) | changed 0 to 4.0 ns after the mean clock arrival, with setup before capture and after hold at every `SE` pin | setup +4,877.7 ps; hold +62.8 ps SS, +11.3 ps FF | setup +4,920.9 ps; hold +82.1 ps SS, +17.8 ps FF; top alone +43.6 ps at FF against 27.3 ps | `make flat-timing`, `make enable-top-alone` |
| Static IR drop, partition share | 1.0% | 0.94% VDD, 0.64% VSS | 0.86% VDD, 0.73% VSS | partition sign-off ir |
| Static IR drop, top share | 2.0% | 1.57% VDD, 1.81% VSS | 1.71% VDD, 1.97% VSS | top sign-off ir |
| Static IR drop, both levels | 3% per rail | 2.51% VDD, 2.46% VSS | 2.56% VDD, 2.71% VSS | `make ir-sum` |
| Power on the workload | (no limit) | 78.21 mW partition, 324.39 mW top | 85.06 mW partition, 353.61 mW top | sign-off power, `make ir-sum` |
| SLVT share | at most 35% | 0% at both levels | 8.0% partition, 16.8% top (the spare gates are SLVT) | `make vt-share` |
| Partition starting utilization | 63% | 63.8% at the floorplan | 64.4% at the floorplan | `make utilization` |
| Cells | 140,000 partition, 60,000 top (ceilings) | 42,118 partition, 15,671 top synthesized; the layout adds 972 and 888 spares | 42,647 partition, 15,304 top synthesized; the layout adds 1,044 and 858 spares | sign-off size, `make spare-coverage` |
| Spare reach | every standard cell within about 20 um of a cluster holding every type | 29.40 um partition (miss, `spare_coverage_part`), 19.98 um top | 19.84 um partition, 22.55 um top (miss, `spare_coverage_top_1200`) | `make spare-coverage` |
| Spare area | about 1.5% of each level's standard-cell area | 1.49% partition, 1.99% top | 1.62% partition, 1.88% top | `make spare-coverage` |
| Outline | 14,580 um2 partition, 82,313 um2 top | die 574.128 x 143.370 um, partition 281.232 x 51.840 um | the same outline, pins and pin order | sign-off goals, `make handoff` |
| Bench at the grade's period | every run passes | 11 of 11 | 11 of 11 | sign-off bench |
| Code coverage of the bench | at least 90% of lines and of branches | lines 99.1% partition, 99.4% top; branches 99.0%, 99.4% | the same | sign-off coverage |
| Mutants caught | at least 85% over all modules, 70% in control logic | 93.3% and 95.0% at both levels | the same | sign-off mutants |
| Gate-level runs | every run passes on the synthesized and final netlists | 22 of 22 at both levels | 22 of 22 at both levels | sign-off gatesim |

The register files carry only a typical timing and power view. Their power
in the drop figures is the model's own on the workload, about 6.05 mW each,
above the specification's estimates of 2.0 mW and 1.2 mW, with nothing
added, so timing through them and the drop figures are estimates.

## Building and testing

The machine needs the sign-off command `signoff`, which the project uses
and does not contain, the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, KLayout and the implementation tools that
[tools/README.rst](tools/README.rst) lists with the step each one runs. Only
SIGNOFF PASS signs a level off. The command exits 0 on SIGNOFF OPEN too, so
a passing step is not a sign-off.

The test command, which CI (`.ci/run`) runs on every landing, is:

    make test

It stops at the first failing step. Results go to `build/`, which should be
a link to a cache folder, and a stage reruns only when the content of one of
its inputs has changed. In order, it runs:

* the model's tests, the unit benches, every run of the top bench in the simulator and the four-state reset check
* the sign-off command's function checks (lock, design, bench, coverage, mutants) on the partition and on the frozen top (`signoff/dwu_top.toml`)
* both levels' flow at full size through detailed routing, with the floorplan checks and a gate on router violations and slack, then the scan enable hold ECO under the same gate with its flat `scan_en` timing
* equivalence of the partition's and release 1.3's top's last netlists with their RTL, and the early sign-off checks on the placed layouts
* release 1.4's steps on the patched copy: the top bench, top unit bench and four-state check, the function checks of `signoff/dwu_top_status.toml`, the STATUS error ECO under the same gate, its equivalence with the patched RTL and the released top's scan shift simulation
* the 1.2 GHz grade: both grades' flows side by side at 7 threads each (`make ci-flows`), the design descriptions, the `lock`, `design` and `bench` checks of both grade configurations (so the bench runs at 0.833 ns), the floorplan checks and gates, equivalence with the patched RTL, the early checks, and `scan_en` hold on the top alone and flat at FF and SS

In CI the grade's coverage and mutants run once, in release 1.4's steps,
because its configurations read exactly the same patched copy and partition
RTL (the partition's with release 1.3's bench, which differs only in its
STATUS checks). `make signoff` runs them whole. No step has left CI for time.

`make signoff` runs outside CI, takes every step even after one fails, keeps
one log a step in `build/steps_signoff/` and ends with a count of passed and
failed steps. It builds the partition to GDS with its views at SS, TT and
FF, the frozen top of release 1.2 on them (`build/top`), and the
released top by the scan enable hold ECO (`make eco`, `build/eco`) and the
STATUS error ECO (`make status-synth status-eco`, `build/status`). It then
runs the scan shift simulations, the four-state check on the patched RTL,
the sign-off command on `signoff/dwu_part.toml` and then
`signoff/dwu_top_status.toml` (one at a time, since the top's levels check
reads the partition's run), `make checks CHECK_STAGE=route` and `make
port-budgets`. The 1.2 GHz grade follows with the same steps in folders of
its own, on `signoff/dwu_part_1200.toml` and `signoff/dwu_top_1200.toml`, and
adds its design descriptions, its `scan_en` hold on the top alone and flat,
and the equivalence of both last netlists with the patched RTL.

| Target | What it does |
|---|---|
| `make handoff` | the integrator's views of the released levels in `build/handoff` and of the 1.2 GHz grade in `build/handoff_1200`, with their checks (integration notes, "Hand-off views" and "Speed grades") |
| `make GRADE=1200 ...` | any flow target for the 1.2 GHz grade (`flow/grade.mk`, specification, "Speed grade 1.2 GHz"). `make part-1200` and `make top-1200` build its levels. Without `GRADE` the flow builds release 1.4's grade |
| `make checks` | flat timing of both levels (`func` at SS, TT and FF, `shift` and `scan_en` at SS and FF, insertion delays in the reports), both latencies, the SLVT share, the starting utilization and the summed IR drop, each even after one has failed, with a summary of every result line. `CHECK_STAGE=place` (the default) or `cts` read each level's database with estimated parasitics, and `route` the sign-off runs' netlists and extraction. At `route` the summed drop takes each level's share from its sign-off drop check and checks that the top counts every partition at the power of the partition's own run, and our own routed drop run (`make ir-routed`) is printed beside it, not judged |
| `make flat-timing`, `make port-budgets`, `make ir-sum` | one of those checks alone |
| `make bench-sweep` | every bench case at eight core periods from 0.800 to 0.950 ns on the patched copy and on the checked-out RTL, one period and copy a job (`BENCH_SWEEP_PERIODS`, `BENCH_SWEEP_JOBS`), into `build/bench_sweep/summary.txt`, and fails when any run fails. It runs outside CI, in about a minute at 8 jobs |
| `make status-equiv`, `status-bench`, `status-unit`, `status-xcheck`, `status-mutants` | the checks of the patched copy alone |
| `make ahb-timing` | setup and hold at each `ahb_hrdata` port from a sign-off run |
| `make pin-table` | the pin-order appendix, from the routed top |

## Open

* Spare coverage misses the plan's 20 um at the 1.1 GHz partition (29.40 um, no clear site for a scan flop within 26.57 um of some cells) and the 1.2 GHz top (22.55 um, bound 20.30 um), with no cell allowed to move. The tops' spare area is 1.9% to 2.0% against about 1.5%.
* The trial metal-only ECO (`make spare-trial`) ran once, outside CI and `make signoff`. The sign-off `drc` samples windows, and no draw held the 1.2 GHz partition's edit (record "Trial metal-only ECO on the spare cells"). The kit has no antenna rules, so a layer jump was never tried.

* The register files' timing and power rest on a typical-only model and are estimates.
* Six mutants that the command's draw of release 1.0 counted as survivors are caught only by unit benches (record "Mutant survivors of release 1.0"). The draws of release 1.6 leave three at each level of both grades, all among those six (3, 6 and 96 at the partition, 13, 25 and 94 at the top).
* The command draws no mutant in the `STATUS[3]` expression, so hand mutants stand in. The top bench's same-cycle check of `ERROR[1]` aims at the arrival seen on earlier tokens, and only the unit bench sweeps it.
* The fill under the ECOs' new cells is re-laid, and the frozen check counts no fill.
* `make bench-sweep` (`bench_sweep`) fails at 0.950 ns, where the special case's `ERROR[1]` sweep never meets the flag in its clearing cycle. The second NaN token's flag arrives one `hclk` edge later than the first's, and the sweep aims every later write at the first token's edge. Release 1.5's bench misses it the same way, neither grade runs at 0.950 ns, and the stimulus is left as it is.
* The bench's guard tells callers apart by the state of the slots, because the command's bench build does not compile `process::self()` in this bench. A caller that fills a slot without taking the bus while no one holds it is not caught.
* The grade partition's grid and clock leaf-buffer placement are release 1.4's. Its drop peaks in the top rows of the channels between the register files, where the core's M5 straps stop at the macros' halo and the row ends are fed from one side (0.86% VDD and 0.73% VSS against 1.0% in release 1.7's clean run). Our estimate on the first placed layout had read 1.02% and 1.08%.
* The grade's partition port budgets rest on three builds of one flow, between which the top's contexts moved by up to 82 ps (record "Partition port budgets of the 1.2 GHz grade").
* CI meets its 30-minute aim only alone. On the machine of the release runs it took 28.8 minutes alone at a53038f (record "Release 1.7 sign-off"), 34.4 beside `make signoff` at 66b32d6, 26.0 alone at 4dbf398 (record "Release 1.6 sign-off"), and 22.5 minutes alone and 32.1 beside `make signoff` at 281b7c2 (record "Release 1.5 sign-off"). On an earlier build machine its 42 steps took 64 and 66 minutes beside `make signoff` at 3c87d9b and a1d0dbf. The longest steps are both grades' flows side by side (6.4 minutes at a53038f) and the command's function checks (1.9 to 4.2 minutes each).

`signoff/pending` lists the sign-off command's items under keys with a colon
(none) and our own checks' misses under the name of their check.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, wrappers and register-file models |
| `tb/`, `tests/` | top-level testbench, test cases, unit benches, scan shift and four-state checks, the probes of the ECOs' checks, the patch and the hand mutants |
| `model/` | bit-exact reference model in Python and its tests |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | make files and scripts of every layout stage, GDS, scan maps and hand-off views |
| `eco/` | the scan enable hold ECO and the STATUS error ECO on the routed top, their checks, and release 1.4's RTL and bench patch |
| `scripts/` | own checks, floorplan checks, pin tables, port budgets and the step runner |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review, pin-order appendix, release notes, layout pictures |
| `tools/` | everything that names the implementation tools |
| `runs/` | run table, run records and the sign-off figures |
| `.ci/` | the CI entry point, which installs the test's packages and runs `make test` |
