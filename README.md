# Sulphurbottom-DWU

Sulphurbottom-DWU is the gated-MLP gradient unit of a training accelerator. For
each token it recomputes the SwiGLU or GELU activation and its derivative in
FP32, forms the BF16 gate and up gradients of 32 columns, and accumulates
their outer products with the token's 128 activations into FP32 accumulators
held in register files. It is built in the ASAP7 PDK at 1.1 GHz as a top level,
`dwu_top`, and four instances of one hardened partition, `dwu_part`, with 40
register-file macros in all. From release 1.5 it comes in a second speed
grade, the same design implemented again for 1.2 GHz.

![Routed top level: four partitions in mirrored pairs around the spine](doc/images/top_final.png)

![Routed top level of the 1.2 GHz grade](doc/images/top_final_1200.png)

The pictures are made by `make top-final` and `make GRADE=1200 top-final`
from the routed tops (their `final.png`) in the clean run of release 1.6 at
4dbf398, and scaled down for this page to 900 pixels wide (ImageMagick's
`convert -resize`); `doc/images/part_final.png` and
`doc/images/part_final_1200.png` show the routed partitions of that run at
700 pixels. The layouts of releases 1.1 and 1.2 are those of release 1.0.
Release 1.3 adds one buffer to the top by an ECO and release 1.4 four gates
by a second ECO, which the picture does not show at this scale (`make
status-eco` draws the released top as `build/status/final.png`).

**Release 1.6 is commit 4dbf398. Both speed grades are signed off.** The
sign-off command says SIGNOFF PASS at every level of both grades, in the
clean run and in the release runs, and every own check that `make signoff`
runs passes. Release 1.6 fixes a race in the testbench's AHB manager, which had
kept the 1.2 GHz grade open in release 1.5. The design, the constraints,
the flow settings and the layouts of both grades are release 1.5's.

One clean `make signoff THREADS=8` at 4dbf398, from an empty `build/` and an
empty `HOME`, ran all 22 steps in 72 minutes and passed 22 (record
"Release 1.6 sign-off", runs/release_1_6.rst). The commits after 4dbf398
change only documents and pictures. The counts below are from that clone,
where `lock` has nothing to compare; in the work tree it passes.

* 1.1 GHz: SIGNOFF PASS for `dwu_part` (28 passed) and for the released top
  on `signoff/dwu_top_status.toml` (30 passed); own checks 64 of 64 and
  port budgets passing.
* 1.2 GHz: SIGNOFF PASS for `dwu_part_1200` (28 passed) and `dwu_top_1200`
  (29 passed), the bench, coverage, mutant and gate-level checks and the
  top's levels check among them; own checks 64 of 64 and port budgets
  passing in all four contexts (4.9 ps least headroom).
* `signoff run --release` on `dwu_part`, `dwu_top_status`, `dwu_part_1200`
  and `dwu_top_1200`: SIGNOFF PASS at all four. `make handoff` wrote both
  grades' views, and all 7 view checks of each passed.
* Every sign-off figure that release 1.5 recorded equals release 1.6's at
  both grades (`record` passed at all four levels), and both
  grades' synthesized netlists and routed DEFs are byte for byte those of
  release 1.5's sources built on the same machine.

The race: the bench's `ahb_write` and `ahb_read` filled a transfer slot
before `ahb_run` waited for the bus, so the STATUS poll that the
`core_reset` run leaves running could overwrite a CTRL write on the bus. At
0.833 ns the write went out with data `0xBAD00000` and selected the wrong
mode; at 0.909 ns it went out as a STATUS read and was lost unseen. Every
caller now takes the bus before it fills a slot and gives it back after
reading the results, and a guard fails the run when a slot is filled while
another caller holds the bus (specification, "Verification"; review row
R28). `make bench-sweep` runs every bench case at eight core periods from
0.800 to 0.950 ns outside CI: 175 of 176 runs pass, and the one miss, the
special case's `ERROR[1]` sweep at 0.950 ns, stands in `signoff/pending`
(see "Open").

Release 1.5 was commit 281b7c2. Its 1.1 GHz grade (release 1.4's design,
unchanged) was signed off, and its 1.2 GHz grade was not: the grade's
layouts closed every limit, but the sign-off command said SIGNOFF OPEN at
both of its levels, and SIGNOFF FAIL in their release runs, because the
locked bench failed its `core_reset` run at 0.833 ns from the race above
(record "Release 1.5 sign-off").

Release 1.4 was commit c250bfb, and it was signed off. One clean
`make signoff THREADS=8` at that commit, from an empty `build/` and an empty
`HOME`, passed all 11 of its steps: SIGNOFF PASS for the partition and for
the released top, and every one of our own checks (`make checks
CHECK_STAGE=route`, 64 targets, `make port-budgets`, the scan shift
simulations and the four-state reset check). `signoff run --release` on that
build gave SIGNOFF PASS at both levels, and `make handoff` wrote the
integrator's views, whose checks passed (record "Release 1.4 sign-off",
runs/release_1_4.rst); `signoff/pending` then listed nothing. The RTL of releases 1.0 to 1.3 is frozen (see the
specification's "RTL freeze"); release 1.4's change is a patch on it.

Release 1.4 adds `STATUS[3]` (`error`), which reads 1 exactly when ERROR,
read in the same transfer, has any flag set (`doc/interface.rst`,
"Registers"). It is a functional ECO on release 1.3's released top: the RTL
and bench change is `eco/status_error.patch`, which make applies to a copy
in `build/status/src` while the checked-out `rtl/` and `tb/` stay release
1.3's, and `make status-eco` adds four gates ahead of the `ahb_hrdata[3]`
port buffer, placed beside their fan-in without moving any cell, with the
16 nets that they touch routed again. The sign-off configuration of the
released top, `signoff/dwu_top_status.toml`, reads the patched copy and
holds the layout to that edit by its frozen check: ports, pins, pin order,
outline, clock tree and placement unchanged, 4 cells added, none removed,
resized or moved. The ECO's netlist is proved equal to the patched RTL and
shown to differ from release 1.3's at `ahb_hrdata[3]`. The partition, the
ports, the pin order and the LEF do not change.

Release 1.3 was commit d2105ef, and the design was signed off there: one
clean `make signoff` passed all 10 steps, with SIGNOFF PASS at both levels
also in the release runs, and every own check passing (record "Release 1.3
sign-off"). Its released top is the frozen routed top of release 1.2 with
the scan enable hold ECO (`make eco`): one buffer between the `scan_en` port
and the root of its tree, which makes up the 0.4 ps of hold that `scan_en`
missed at FF and leaves 10.7 ps (record "Scan enable hold at FF: diagnosis
and ECO"); `signoff/dwu_top_eco.toml` stays as its configuration.
Release 1.2 was commit af92284. There the sign-off command passed at both
levels, also in the release runs, but our flat timing of `scan_en` missed
hold at FF by 0.4 ps, so the design was not signed off (record "Release 1.2
sign-off"; its README said otherwise until the miss was listed).
Release 1.1 was commit 21c2eb0. There the sign-off command passed every
check but the partition's power and static drop checks, which stopped with
an error on the locked limits' register-file power setting of zero; the
partition and the top said SIGNOFF OPEN, and both failed their release runs
(record "Release 1.1 sign-off", with its correction). Release 1.0 was commit
5a3d2fd. There the partition passed the command and the top was open on its
VSS share of the static drop, 2.24% against 2.0%, with the register files
counted at their model's power plus the specification's estimates (record
"Clean sign-off").

Closed in release 1.4:

* `STATUS[3]`, checked by the patched top bench and top unit bench against
  each ERROR flag (set, cleared by write-1-to-clear, set and cleared in the
  same cycle, cleared by a fabric reset in mid-traffic, the first read after
  that reset); release 1.3's bench fails on the patched RTL at two STATUS
  reads, and the patched bench catches eight hand mutants of the new bit
  (`make status-mutants`)
* `ahb_hrdata[3]` keeps +601.3 ps of setup at SS and +69.2 ps of hold at FF,
  and every other sign-off slack, drop and power figure equals release
  1.3's
* `make signoff`, CI, the scan shift simulation, the four-state check, the
  port budgets, flat timing and the hand-off all take the new released top

Closed in release 1.3 and still closed:

* the hold of `scan_en` at FF from the last shift edge to the capture edge,
  +10.7 ps at the early bound of its budget, by the ECO on the routed top;
  setup keeps 4.9 ns

Closed in release 1.2 and still closed:

* the partition's power and static drop checks, under the corrected limits
  that add no power to the register files (78.21 mW; 0.94% VDD, 0.64% VSS
  against 1.0%), and with them the top's levels check
* each partition counted at the power of its own sign-off run in the top's
  power and drop checks, with no power set by hand
* supply connection in every saved database: the top's scan swap leaves no
  flop off the supply nets, so the pre-route drop estimate runs on the
  placed top (routed layouts unchanged)
* the timing of `scan_en` from the last shift edge to the capture edge,
  written in the specification ("Scan enable timing") and measured flat at
  SS and FF

Closed in release 1.1 and still closed:

* the top's share of the static drop on both rails (1.57% VDD, 1.81% VSS),
  with the register files at their model's power
* the test-mode reset bypass mutant, now caught by the bench at the edge
  that the interface note gives, and unit checks that catch every other
  survivor of release 1.0's draw
* the top bench in the project's simulator; CI runs every top bench run
  there
* flat timing at the typical corner, and each clock's insertion delay at
  SS, TT and FF

Closed in release 1.0 and still closed:

* timing of both levels and flat timing across them, in `func` and `shift`
  at SS and FF (and `func` at TT), with skew, port-register arrival and
  both latencies
* the partition's port budgets against all four placed contexts
* routing, DRC, LVS, equivalence, gate-level and scan shift simulation, the
  bench, coverage and mutants at both levels

Open:

* the register files' timing and power, which rest on a typical-only model
  and are estimates
* six mutants that the sign-off command's draw of release 1.0 counted as
  survivors; unit benches catch each of them (record "Mutant survivors of
  release 1.0"); the draws of release 1.6 leave three at each level of
  both grades (3, 6 and 96 at the partition, 13, 25 and 94 at the top), all
  among those six
* the command's draw has no mutant in the new `STATUS[3]` expression, so
  hand mutants stand in for it; the same-cycle check of `ERROR[1]` in the
  top bench aims at the arrival seen on earlier tokens rather than sweeping
  (the unit bench sweeps it)
* the fill under the ECOs' new cells is re-laid, and the frozen check counts
  no fill
* `make bench-sweep` (`bench_sweep` in `signoff/pending`): at 0.950 ns the
  special case's `ERROR[1]` sweep never meets the flag in its clearing
  cycle, because the second NaN token's flag arrives one `hclk` edge later
  than the first's and the sweep aims every later write at the first
  token's edge. Release 1.5's bench misses it the same way. Neither grade
  runs at 0.950 ns, and the sweep's stimulus is left as it is in this
  release
* the bench's guard tells callers apart by the state of the slots, not by
  process, because the sign-off command's bench build does not compile
  `process::self()` in this bench; a caller that fills a slot without
  taking the bus while no one holds it is not caught
* the grade partition's grid and the placement of its clock leaf buffers
  are release 1.4's, not improved at the drop's hot spots, which lie in the
  top rows of the channels between the register files, where the core's
  M5 straps stop at the macros' halo and the row ends are fed from one side
  (0.86% VDD, 0.77% VSS against 1.0% in the release run; our own estimate
  on the first placed layout had read 1.02% and 1.08%)
* the grade's partition port budgets rest on three builds of one flow: the
  top's contexts moved by up to 82 ps between builds (record "Partition port
  budgets of the 1.2 GHz grade")
* CI's time depends on the machine and on what runs beside it: its 42
  steps took 64 and 66 minutes at 3c87d9b and a1d0dbf on an earlier build
  machine, beside `make signoff`. On the machine of the release runs,
  `.ci/run` took 22.5 minutes alone and 32.1 minutes beside `make signoff`
  at 281b7c2 (record "Release 1.5 sign-off"), and 26.0 minutes alone at
  4dbf398 (record "Release 1.6 sign-off"), within the 30-minute aim only
  when alone. The longest steps are both grades' flows side by side (5.3
  minutes at 4dbf398) and the sign-off command's function checks (1.9 to
  4.2 minutes each).

Closed in release 1.6:

* the race in the bench's AHB manager: every caller takes the bus before it
  fills a slot, and a guard fails the run on a fill while another caller
  holds the bus; `core_reset` passes at 0.833 and 0.909 ns, and at both
  periods every other transfer of every run is the same in time and data
  as with release 1.5's bench
* at the 1.2 GHz grade, the bench (11 of 11 runs), coverage (lines 99.1%
  and 99.4%, branches 99.0% and 99.4%), mutants (93.3% over all modules and
  95.0% in control logic at both levels) and the gate-level runs (22 of 22
  at both levels), and with them the top's levels check
* SIGNOFF PASS for both grade levels, in the clean run and in the release
  runs

Closed in release 1.5:

* the 1.2 GHz grade's timing at both levels and flat, in `func` and `shift`
  at SS, TT and FF, with SLVT at 6.4% and 15.2%, the skew and port-register
  limits, both latencies and the starting utilization
* the static drop of both rails at both levels at the grade's power (top
  VSS 1.97% against 2.0%, as the review's scaling had foretold), with the
  grids of release 1.4
* `scan_en` hold with its root delay built into the grade's top flow, on
  the top alone and flat (review finding G2)
* the grade's partition port budgets, derived again group by group, in all
  four placed contexts (G3)
* equivalence of both grade netlists with the patched RTL, in the sign-off
  command and in the project's own proof

## Targets and results

Both columns are from the clean sign-off run of release 1.6 at 4dbf398
(record "Release 1.6 sign-off"). Its layout, timing, power and drop figures
equal those of release 1.5's clean run at 281b7c2 at both grades, and at
1.1 GHz those of release 1.4's at c250bfb. The grade's coverage, mutant and
gate-level figures are new in release 1.6, since release 1.5's bench failed
there.

| Target | Specification | 1.1 GHz (0.909 ns) | 1.2 GHz (0.833 ns) | Check |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | the grade's period | setup +18.6 ps partition, +6.1 ps top, +9.0 ps flat | setup +18.4 ps partition, +18.4 ps top, +17.6 ps flat | sign-off slack, `make flat-timing` |
| Hold, FF | 0 | +9.6 ps partition, +11.4 ps top, +9.6 ps flat | +5.4 ps partition, +10.5 ps top, +5.4 ps flat | sign-off slack, `make flat-timing` |
| Core clock, TT (flat) | the grade's period | setup +158.4 ps, hold +19.2 ps | setup +134.9 ps, hold +11.4 ps | `make flat-timing` |
| Fabric clock | 2.0 ns | met | met | top sign-off slack |
| Throughput | 1024/`LANES` = 128 cycles a token | 128 (`+test=workload`) | 128 (`+test=workload`) | sign-off bench |
| Activation port register to buffer write | at most 6 cycles, equal at all four | 4 at all four | 4 at all four | `make latency` |
| Accumulator read to east port register | at most 7 cycles | 6 with `drain_ready` high, 7 through the drain FIFO | 7 | `make latency` |
| Core skew across both levels | 120 ps | 36.5 ps SS, 39.2 ps TT, 43.9 ps FF (flat) | 55.2 ps SS, 58.8 ps TT, 61.5 ps FF (flat) | `make flat-timing` |
| Port registers from their mean | 5% of the period | west 5.6 ps, east 5.6 ps (flat, SS) | west 9.8 ps, east 11.7 ps (flat, SS) | `make flat-timing` |
| Partition port budgets | every context within its group's budget | all four contexts pass, 7.2 ps least headroom | all four contexts pass, 4.9 ps least headroom (the grade's budgets) | `make port-budgets` |
| Scan enable, last shift edge to capture (shift, 10 ns) | changed 0 to 4.0 ns after the mean clock arrival, with setup before capture and after hold at every `SE` pin | setup +4,879.5 ps; hold +64.6 ps SS, +10.7 ps FF | setup +4,920.3 ps; hold +81.3 ps SS, +17.8 ps FF; top alone +43.6 ps at FF against 27.3 ps | `make flat-timing`, `make enable-top-alone` |
| Static IR drop, partition share | 1.0% | 0.94% VDD, 0.64% VSS | 0.86% VDD, 0.77% VSS | partition sign-off ir |
| Static IR drop, top share | 2.0% | 1.57% VDD, 1.81% VSS | 1.71% VDD, 1.97% VSS | top sign-off ir |
| Static IR drop, both levels | 3% per rail | 2.51% VDD, 2.46% VSS | 2.56% VDD, 2.74% VSS | `make ir-sum` |
| Power on the workload | (no limit) | 78.21 mW partition, 324.38 mW top | 85.05 mW partition, 353.56 mW top | sign-off power, `make ir-sum` |
| SLVT share | at most 35% | 0% at both levels | 6.4% partition, 15.2% top | `make vt-share` |
| Partition starting utilization | 63% | 63.8% at the floorplan | 64.4% at the floorplan | `make utilization` |
| Cells | 140,000 partition, 60,000 top (ceilings) | 42,118 partition, 15,671 top | 42,647 partition, 15,304 top | sign-off size |
| Outline | 14,580 um2 partition, 82,313 um2 top | die 574.128 x 143.370 um, partition 281.232 x 51.840 um | the same outline, pins and pin order | sign-off goals, `make handoff` |
| Bench at the grade's period | every run passes | 11 of 11 | 11 of 11 | sign-off bench |
| Code coverage of the bench | at least 90% of lines and of branches | lines 99.1% partition, 99.4% top; branches 99.0%, 99.4% | the same | sign-off coverage |
| Mutants caught | at least 85% over all modules, 70% in control logic | 93.3% and 95.0% at both levels | the same | sign-off mutants |
| Gate-level runs | every run passes on the synthesized and final netlists | 22 of 22 at both levels | 22 of 22 at both levels | sign-off gatesim |

The register files carry only a typical timing and power view. Their power
in the drop figures is the model's own on the workload, about 6.05 mW each,
above the specification's estimates of 2.0 mW and 1.2 mW, with nothing
added, so timing through them and the drop figures are estimates.

Runs and their records are in [runs/](runs/README.rst), and the sign-off
figures of each level in `runs/signoff.csv`. `signoff/pending` lists what is open:
the sign-off command's items under keys with a colon (none), and our own
checks' misses under the name of their check (`bench_sweep`).

## Building and testing

The test command, which CI runs on every landing, is:

    make test

It runs the model's tests, the unit benches, every run of the top bench in the
simulator, the four-state reset check, the sign-off command's function checks
(lock, design, bench, coverage, mutants) at both levels, the flow at full size
through detailed routing at both levels with the floorplan checks and a gate on
router violations and slack, the scan enable hold ECO on the routed top with
the same gate and its flat `scan_en` timing, equivalence of the partition's
and release 1.3's top's last netlists with their RTL, the early sign-off
checks on the placed layouts, and then release 1.4's steps: the patch
applied to a copy, the patched top bench, top unit bench and four-state
check on it, the sign-off command's function checks on the released top's
configuration (`signoff/dwu_top_status.toml`, on the patched copy), the
STATUS error ECO after the scan enable ECO with the same gate, its netlist
proved equal to the patched RTL, and the scan shift simulation of the
released top. Then come the 1.2 GHz grade's steps: both grades' flows run
side by side at 7 threads each (`make ci-flows`), and for the grade the
design descriptions, the sign-off command's `lock`, `design` and `bench`
checks on both of its configurations (so the bench runs at 0.833 ns), the
floorplan checks, the same gates on router violations and slack, the
equivalence of both last netlists with the patched RTL, the early checks on
the placed layouts, and `scan_en` hold on the top alone and flat at FF and
SS. Coverage and mutants of the grade's RTL and bench run once, in the
steps of release 1.4's configurations: the released top's configuration
reads exactly the same patched copy, and the partition's configuration
reads the same partition RTL file for file (with release 1.3's bench, which
differs from the patched one only in its STATUS checks), so the grade's
configurations run only the bench in CI. In `make signoff` they run whole.
A failing step stops the rest. Results go
to `build/`, which should be a link to a cache folder. No step has left CI
for time. At release 1.6's commit it took 26.0 minutes alone, from the
package installs to the count, on the machine of the release run (record
"Release 1.6 sign-off"); at release 1.5's it took 22.5 minutes alone and
32.1 minutes beside `make signoff` there. The longest steps are the two
grades' flows side by side (5.3 minutes) and the sign-off command's
function checks (1.9 to 4.2 minutes each). On slower
machines of earlier releases it took 28.7 to 39 minutes before the grade's
steps and 64 to 66 minutes with them beside `make signoff`.

`make signoff` runs outside CI. It takes every step below even when an earlier
one fails, keeps one log a step in `build/steps_signoff/`, and closes with a
count of passed and failed steps:

1. the partition flow from synthesis through the floorplan, placement, clock
   tree, routing, ECO and final stages to GDS, and its LEF and timing views
   at SS, TT and FF;
2. the top flow to GDS on those views, with the partition's GDS placed in its
   four instances: the frozen top of release 1.2, in `build/top`;
3. `make eco`, the scan enable hold ECO on the frozen top's routed database:
   release 1.3's released top, in `build/eco`, with its DEF, netlist,
   extraction, GDS and picture, and flat `scan_en` timing before and after
   it;
4. `make status-synth status-eco`, release 1.4's change: the patched copy
   of the RTL and benches and its synthesis, and the STATUS error ECO on
   release 1.3's top, the released top, in `build/status`, with its DEF,
   netlist, extraction, GDS and picture;
5. the scan shift simulations of the routed partition and the released top,
   through every chain;
6. the four-state reset check on the patched RTL;
7. the sign-off command on the partition, then on the released top
   (`signoff/dwu_top_status.toml`, under the top's name), whose levels check
   reads the partition's run (one sign-off run at a time on the machine);
8. `make checks CHECK_STAGE=route`, our own checks on the sign-off runs'
   netlists and extraction;
9. `make port-budgets`, every context of the released top against the
   partition's port budgets;
10. the 1.2 GHz grade (`make GRADE=1200`): its design descriptions, both
    levels to GDS and views in `build/part_1200` and `build/top_1200`, the
    `scan_en` hold on the top alone and flat, equivalence of both last
    netlists with the patched RTL, the scan shift simulations, the sign-off
    command on `signoff/dwu_part_1200.toml` and then
    `signoff/dwu_top_1200.toml`, our own checks on their runs
    (`build/checks_1200`) and the port budgets of the grade's top.

`signoff/dwu_top.toml` signs off the frozen top alone; CI runs its function
and early checks, and `make signoff` no longer runs it whole.
`signoff/dwu_top_eco.toml` is release 1.3's configuration of its released
top, kept for that release. `make status-equiv`, `make status-bench`, `make
status-unit`, `make status-xcheck` and `make status-mutants` run the checks
of the patched copy alone, and `make ahb-timing` gives setup and hold at
each `ahb_hrdata` port from a sign-off run.

`make bench-sweep` runs every bench case at eight core periods from 0.800 to
0.950 ns, on the patched copy and on the checked-out RTL, one period and
copy a job (`BENCH_SWEEP_PERIODS` and `BENCH_SWEEP_JOBS` change them). It
writes a table of passed and failed runs to `build/bench_sweep/summary.txt`
and fails when any run fails. It runs outside CI, in about a minute at 8
jobs.

Every target of the flow takes `GRADE=1200` for the 1.2 GHz grade
(`flow/grade.mk`), which builds from the patched copy with the grade's
constraints (`constraints/*_1200.sdc`) into folders of its own; `make
part-1200` and `make top-1200` build its levels. Without it the flow builds
release 1.4's grade as before.

A stage reruns only when the content of one of its inputs has changed, so a
clean rebuild starts from an empty `build/`.

`make checks` runs flat timing of both levels (`func` at SS, TT and FF,
`shift` at SS and FF, with each clock's insertion delay in the reports, and
`scan_en` from the last shift edge to the capture edge at SS and FF), the
two latencies, the SLVT share, the partition's starting utilization and the
summed IR drop, then writes a summary of every result line. Every check runs
even after one has failed. `CHECK_STAGE` picks the data read: `place` (the
default) or `cts` take each level's database with estimated parasitics, and
`route` takes the sign-off runs' netlists and extracted parasitics. At
`route`, the summed drop takes each level's share from its sign-off drop
check, and checks that the top's power counts every partition at the power
of the partition's own sign-off run; our own drop run on the routed
partition (`make ir-routed`) is printed beside the partition's figure as a
cross-check and not judged. `make flat-timing`, `make
port-budgets` and `make ir-sum` run one check alone.

`make handoff` builds both levels to their final stage, and the released top
by `make eco` and `make status-eco`, and writes the views for chip integration into
`build/handoff`: GDS, LEF, Liberty, netlist, SPEF
and SDC of each level, and the pin order of both edges. It then checks each
abstract against its GDS and each timing view against its routed level, and
writes the folder's README only if those checks pass. It then does the
same for the 1.2 GHz grade into `build/handoff_1200`. `make pin-table`
generates the pin-order appendix of the documents from the routed top.

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and KLayout, and the
implementation tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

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
| `doc/` | specification, interface, integration notes, design review, pin-order appendix |
| `tools/` | everything that names the implementation tools |
| `runs/` | run table, run records and the sign-off figures |
| `.ci/` | the CI entry point, which installs the test's packages and runs `make test` |
