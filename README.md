# Sulphurbottom-DWU

Sulphurbottom-DWU is the gated-MLP gradient unit of a training accelerator. For
each token it recomputes the SwiGLU or GELU activation and its derivative in
FP32, forms the BF16 gate and up gradients of 32 columns, and accumulates
their outer products with the token's 128 activations into FP32 accumulators
held in register files. It is built in the ASAP7 PDK at 1.1 GHz as a top level,
`dwu_top`, and four instances of one hardened partition, `dwu_part`, with 40
register-file macros in all. It also comes in a 1.2 GHz speed grade, built
from the same RTL by the same flow.

![Routed top level: four partitions in mirrored pairs around the spine](doc/images/top_final.png)

The routed 1.1 GHz top from the clean run of release 1.9 at e332976
(`make top-final`, scaled to 900 pixels). That run's other pictures are in
`doc/images/`.

## Release

**Release 1.9 is commit e332976. It mends the clear crossing of release 1.8, so that a CMD write made just after a fabric reset takes effect from the end of its own data phase, and lays out both grades' tops again; the partition is unchanged. The sign-off command says SIGNOFF PASS at every level of both grades, in the clean run and in the release runs, and our own checks pass, so both grades are signed off.**

| Grade | Core clock | Signed off | Release 1.9 at e332976 |
|---|---|---|---|
| 1.1 GHz | 0.909 ns | yes | SIGNOFF PASS for `dwu_part` (29 passed) and `dwu_top` (30 passed) in the clean run and with `--release`; own checks 64 of 64, spare coverage, port budgets and chain checks on the final layouts passing |
| 1.2 GHz | 0.833 ns | yes | SIGNOFF PASS for `dwu_part_1200` (29 passed) and `dwu_top_1200` (30 passed, its clean-run step run again after an out-of-memory kill) in the clean run and with `--release`; own checks 64 of 64, spare coverage, port budgets and chain checks on the final layouts passing |

The clean `make signoff THREADS=8` at e332976 ran from an empty `build/` and `HOME` and passed 24 of 26 steps in 72 minutes. The kernel's out-of-memory killer stopped its sign-off run of the 1.2 GHz top (exit 137) while two release runs ran beside it, and the grade's `make checks`, which reads that run, failed with it. Both steps were run again alone in the same clone and passed (record "Release 1.9 sign-off"). CI from a fresh clone of 6945dab with an empty `HOME` passed 35 of 35 steps in 29.3 minutes beside the clean run; later commits change only documents, pictures and recorded figures. `make handoff` passed its 7 view checks at each grade on layouts whose final DEFs equal the clean run's. Every release is in the [release notes](doc/release_notes.rst),
and the record "Release 1.9 repairs" gives the fault's failing case on
release 1.8. Pictures of each level with its spare clusters marked are in
`doc/images/spares_*.png` (`make spare-pictures`).

## Targets and results

Both result columns come from the clean run of release 1.9 at e332976
(record "Release 1.9 sign-off", which compares them with release 1.8's). The
run table and the records are in [runs/](runs/README.rst), and each level's
sign-off figures in `runs/signoff.csv`. The spare rows are the plan's
(specification, section "Spare cells").

| Target | Specification | 1.1 GHz (0.909 ns) | 1.2 GHz (0.833 ns) | Check |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | the grade's period | setup +28.6 ps partition, +85.1 ps top, +28.5 ps flat | setup +17.9 ps partition, +17.6 ps top, +17.7 ps flat | sign-off slack, `make flat-timing` |
| Hold, FF | 0 | +6.4 ps partition, +8.9 ps top, +8.9 ps flat | +7.5 ps partition, +10.2 ps top, +7.5 ps flat | sign-off slack, `make flat-timing` |
| Core clock, TT (flat) | the grade's period | setup +201.2 ps, hold +21.4 ps | setup +126.0 ps, hold +13.0 ps | `make flat-timing` |
| Fabric clock | 2.0 ns | met | met | top sign-off slack |
| Throughput | 1024/`LANES` = 128 cycles a token | 128 (`+test=workload`) | 128 (`+test=workload`) | sign-off bench |
| Activation port register to buffer write | at most 6 cycles, equal at all four | 4 at all four | 4 at all four | `make latency` |
| Accumulator read to east port register | at most 7 cycles | 7 | 7 | `make latency` |
| Core skew across both levels | 120 ps | 48.9 ps SS, 49.9 ps TT, 52.4 ps FF (flat) | 47.5 ps SS, 50.9 ps TT, 54.6 ps FF (flat) | `make flat-timing` |
| Port registers from their mean | 5% of the period | west 9.9 ps, east 8.7 ps (flat, SS) | west 9.6 ps, east 11.7 ps (flat, SS) | `make flat-timing` |
| Partition port budgets | every context within its group's budget | all four contexts pass, 8.9 ps least headroom | all four contexts pass, 14.4 ps least headroom (the grade's budgets) | `make port-budgets` |
| Scan enable, last shift edge to capture (shift, 10 ns) | changed 0 to 4.0 ns after the mean clock arrival, with setup before capture and after hold at every `SE` pin | setup +4,822.0 ps; hold +65.4 ps SS, +6.8 ps FF; top alone +33.1 ps at FF against 27.3 ps | setup +4,859.9 ps; hold +84.5 ps SS, +20.9 ps FF; top alone +46.5 ps at FF against 27.3 ps | `make flat-timing`, `make enable-top-alone` |
| Static IR drop, partition share | 1.0% | 0.38% VDD, 0.33% VSS | 0.46% VDD, 0.35% VSS | partition sign-off ir |
| Static IR drop, top share | 2.0% | 1.58% VDD, 1.83% VSS | 1.71% VDD, 1.98% VSS | top sign-off ir |
| Static IR drop, both levels | 3% per rail | 1.96% VDD, 2.16% VSS | 2.17% VDD, 2.34% VSS | `make ir-sum` |
| Power on the workload | (no limit) | 78.87 mW partition, 327.07 mW top | 85.36 mW partition, 354.97 mW top | sign-off power, `make ir-sum` |
| SLVT share | at most 35% | 0% at both levels | 8.4% partition, 16.6% top (the spare gates are SLVT) | `make vt-share` |
| Partition starting utilization | 63% | 63.9% at the floorplan | 64.3% at the floorplan | `make utilization` |
| Cells | 140,000 partition, 60,000 top (ceilings) | 42,265 partition, 15,673 top synthesized; the layout adds 972 and 878 spares | 42,388 partition, 15,610 top synthesized; the layout adds 972 and 898 spares | sign-off size, `make spare-coverage` |
| Spare reach | every standard cell within about 20 um of a cluster holding every type | 18.52 um partition, 19.60 um top | 18.44 um partition, 19.87 um top | `make spare-coverage` |
| Spare area | about 1.5% of each level's standard-cell area | 1.49% partition, 1.96% top | 1.50% partition, 2.01% top | `make spare-coverage` |
| Outline | 14,580 um2 partition, 82,313 um2 top | die 574.128 x 143.370 um, partition 281.232 x 51.840 um | the same outline, pins and pin order | sign-off goals, `make handoff` |
| Bench at the grade's period | every run passes | 12 of 12 at the top, 11 of 11 at the partition | 12 of 12 at the top, 11 of 11 at the partition | sign-off bench |
| Code coverage of the bench | at least 90% of lines and of branches | lines 99.2% partition, 99.5% top; branches 99.0%, 99.4% | the same | sign-off coverage |
| Mutants caught | at least 85% over all modules, 70% in control logic | 93.3% and 95.0% at both levels | the same | sign-off mutants |
| Gate-level runs | every run passes on the synthesized and final netlists | 22 of 22 partition, 24 of 24 top | 22 of 22 partition, 24 of 24 top | sign-off gatesim |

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
* the sign-off command's function checks (lock, design, bench, coverage, mutants) on the partition and on the top
* both grades' flows side by side at 7 threads each (`make ci-flows`) through detailed routing, the partition's views, the top's ECO and spare stages and the final stage
* at 1.1 GHz, the floorplan checks and a gate on router violations and slack at both levels, equivalence of both last netlists with the RTL, the early sign-off checks on the placed layouts, the scan shift simulations, `scan_en` hold on the top alone and flat at FF and SS, and the chain checks on the final layouts
* at 1.2 GHz, the design descriptions, the `lock`, `design` and `bench` checks of both grade configurations (so the bench runs at 0.833 ns), and the same floorplan checks, gates, equivalence, early checks, `scan_en` checks and chain checks

The grade's coverage and mutants run in CI once, at 1.1 GHz, because both
grades' configurations read the same RTL and bench. `make signoff` runs them
at both grades. No step has left CI for time.

`make signoff` runs outside CI, takes every step even after one fails, keeps
one log a step in `build/steps_signoff/` and ends with a count of passed and
failed steps. For each grade it builds the partition to GDS with its views
at SS, TT and FF and the top on them, both with their spare clusters, then
runs the `scan_en` checks, equivalence, the scan shift simulations, the
four-state check, the sign-off command on the partition and then on the top
(one at a time, since the top's levels check reads the partition's run),
`make checks CHECK_STAGE=route`, the spare coverage, the chain checks on the
final layouts and `make port-budgets`. The 1.2 GHz grade works in folders of
its own, on `signoff/dwu_part_1200.toml` and `signoff/dwu_top_1200.toml`.

| Target | What it does |
|---|---|
| `make handoff` | the integrator's views of both grades' levels in `build/handoff` and `build/handoff_1200`, with their checks (integration notes, "Hand-off views" and "Speed grades") |
| `make GRADE=1200 ...` | any flow target for the 1.2 GHz grade (`flow/grade.mk`, specification, "Speed grade 1.2 GHz"). `make part-1200` and `make top-1200` build its levels. Without `GRADE` the flow builds the 1.1 GHz grade |
| `make checks` | flat timing of both levels (`func` at SS, TT and FF, `shift` and `scan_en` at SS and FF, insertion delays in the reports), both latencies, the SLVT share, the starting utilization and the summed IR drop, each even after one has failed, with a summary of every result line. `CHECK_STAGE=place` (the default) or `cts` read each level's database with estimated parasitics, and `route` the sign-off runs' netlists and extraction. At `route` the summed drop takes each level's share from its sign-off drop check and checks that the top counts every partition at the power of the partition's own run, and our own routed drop run (`make ir-routed`) is printed beside it, not judged |
| `make flat-timing`, `make port-budgets`, `make ir-sum` | one of those checks alone |
| `make spare-coverage`, `make spare-probes`, `make spare-pictures` | the spare reach and area of both levels, the probes that show the spare checks failing on a bad copy, and the pictures of each level with its clusters marked |
| `make bench-sweep` | every bench case at eight core periods from 0.800 to 0.950 ns, one period a job (`BENCH_SWEEP_PERIODS`, `BENCH_SWEEP_JOBS`), into `build/bench_sweep/summary.txt`, and fails when any run fails. It runs outside CI |
| `make status-mutants` | hand mutants of the `STATUS[3]` expression, each of which the top bench must catch. It runs outside CI |
| `make spare-trial` | the trial metal-only ECO on a copy of each level's final layout (record "Trial metal-only ECO on the spare cells"). It runs outside CI and `make signoff` |
| `make ahb-timing` | setup and hold at each `ahb_hrdata` port from a sign-off run |
| `make pin-table` | the pin-order appendix, from the routed top |

Releases 1.3 to 1.7 built the 1.1 GHz top as release 1.2's routed top with
two ECOs (`eco/`, `flow/eco.mk`, `flow/status.mk`) and a spare step
(`flow/spare.mk`), with their own sign-off configurations
(`signoff/dwu_top_eco.toml`, `dwu_top_status.toml`, `dwu_top_spare.toml`).
Release 1.8 lays both grades out again and needs none of them. They stay in
the tree, outside the build and CI, and run at commit a53038f.

## Open

* The register files' timing and power rest on a typical-only model and are estimates.
* At `g` = -inf the activation is `-inf*0`, so `dup` is NaN and `stat_nan` pulses, although the product tends to 0 there. A gate slope below 2^-118 can come out as zero, because `s` is flushed at the clamp of `t` (specification, section "Operation sequence").
* The clear crossing relies on the clear count stepping at most once an `hclk` cycle, and on one `hclk` cycle lasting more than two `clk` periods, as in both grades: `clear_live` and a count change launched one `hclk` edge apart then reach the core in that order (specification, section "Token tags"). The simulator has no metastability, so the bench sees these orders only with each synchronizer taking the earlier edge.
* The case `reset_clear` takes token A as accumulated after a fixed wait of 600 `clk` cycles, because `STATUS.busy` stays high while B's gradients are inside. Its four passes reuse the same seven tiles of data.
* The trial metal-only ECO (`make spare-trial`) ran on release 1.7's layouts, not on those of releases 1.8 and 1.9, outside CI and `make signoff`. The sign-off `drc` samples windows, and no draw held the 1.2 GHz partition's edit (record "Trial metal-only ECO on the spare cells"). The kit has no antenna rules, so a layer jump was never tried.
* Three mutants of the command's draw survive at each level of both grades: 4, 7 and 96 at the partition and 13, 25 and 94 at the top. The top's three are among the six of release 1.0 that only unit benches catch (record "Mutant survivors of release 1.0"). The partition's draw moved with the derivative engine's change, and its survivors 4 and 7 were not traced against those six in this release.
* The command draws no mutant in the `STATUS[3]` expression, so hand mutants stand in (`make status-mutants`, outside CI).
* The bench's guard tells callers apart by the state of the slots, because the command's bench build does not compile `process::self()` in this bench. A caller that fills a slot without taking the bus while no one holds it is not caught. The stream's check of a beat offered at a clk edge covers the activation stream's normal drive point only.
* The repairs run plays its five cases one after another, so a case that hangs ends the run before the later cases report. The partitions' configurations run the eleven older bench runs and not the repairs run, so the gate-slope case reaches the partition's netlists only through the equivalence checks that tie them to its RTL.
* The partitions' grid is release 1.4's. Its drop peaks in the top rows of the channels between the register files, where the core's M5 straps stop at the macros' halo and the row ends are fed from one side.
* The grade's partition port budgets rest on three builds of one flow, between which the top's contexts moved by up to 82 ps (record "Partition port budgets of the 1.2 GHz grade").
* CI meets its 30-minute aim only just beside other runs. At 6945dab it passed 35 of 35 steps in 29.3 minutes beside our clean sign-off run, and at cd9cf98 in 21.7 minutes alone. The longest steps are both grades' flows side by side and the command's function checks.

`signoff/pending` lists the sign-off command's items under keys with a colon
(none) and our own checks' misses under the name of their check.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, wrappers and register-file models |
| `tb/`, `tests/` | top-level testbench, test cases, unit benches, scan shift and four-state checks, the spare probes, the hand mutants, and the probes of releases 1.3 to 1.7's ECOs |
| `model/` | bit-exact reference model in Python and its tests |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | make files and scripts of every layout stage, GDS, scan maps and hand-off views |
| `eco/` | the routed-edit checks that the spare stages use, and the scan enable hold ECO and STATUS error ECO of releases 1.3 to 1.7 with release 1.4's patch, which run at a53038f |
| `scripts/` | own checks, floorplan checks, pin tables, port budgets and the step runner |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review, pin-order appendix, release notes, layout pictures |
| `tools/` | everything that names the implementation tools |
| `runs/` | run table, run records and the sign-off figures |
| `.ci/` | the CI entry point, which installs the test's packages and runs `make test` |
