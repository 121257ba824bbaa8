# Sulphurbottom-DWU

Sulphurbottom-DWU is the gated-MLP gradient unit of a training accelerator. For
each token it recomputes the SwiGLU or GELU activation and its derivative in
FP32, forms the BF16 gate and up gradients of 32 columns, and accumulates
their outer products with the token's 128 activations into FP32 accumulators
held in register files. It is built in the ASAP7 PDK at 1.1 GHz as a top level,
`dwu_top`, and four instances of one hardened partition, `dwu_part`, with 40
register-file macros in all.

![Routed top level: four partitions in mirrored pairs around the spine](doc/images/top_final.png)

The picture is made by `make top-final` from the routed top (its
`final.png`) and scaled down for this page; `doc/images/part_final.png` shows
the routed partition.

**The design is not signed off.** The partition passes the sign-off command
(SIGNOFF PASS). At 8547d67 the top passed every check but its share of the
static IR drop (SIGNOFF OPEN). The supply grid has since been reworked
(record "Top supply drop", runs/top_ir_closure.rst): the top's VSS share of
2.24% is still over its 2.0% and stands open in `signoff/pending`, while both
rails sum to 2.88% against 3%. Whole sign-off runs of both levels and a clean
`make signoff` at the current commit have not been made, so release 1.0 is not
cut. The RTL is frozen (see the specification's "RTL freeze").

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 0.909 ns | setup +30.8 ps partition, +36.9 ps top, +30.8 ps flat; hold at FF +8.8 ps partition, +9.3 ps top, +8.8 ps flat | part-signoff, top-signoff, own-checks-routed; 8547d67 |
| Fabric clock | 2.0 ns | met (top sign-off) | top-signoff, 8547d67 |
| Throughput | 1024/`LANES` = 128 cycles a token | 128 (`+test=workload`) | top-signoff, 8547d67 |
| Activation port register to buffer write | at most 6 cycles, equal at all four | 4 at all four | own-checks-routed, 8547d67 |
| Accumulator read to east port register | at most 7 cycles | 6 with `drain_ready` high, 7 through the drain FIFO | own-checks-routed, 8547d67 |
| Core skew across both levels | 120 ps | 43.9 ps SS, 46.9 ps FF (flat) | own-checks-routed, 8547d67 |
| Port registers from their mean | 45 ps | west 16.4 ps, east 6.2 ps (flat, SS) | own-checks-routed, 8547d67 |
| Static IR drop, partition share | 1.0% | 0.94% VDD, 0.64% VSS | top-supply-drop (drop check only), 457598f |
| Static IR drop, top share | 2.0% | 1.94% VDD, 2.24% VSS (VSS open) | top-supply-drop (drop check only), aa83c20 |
| Static IR drop, both levels | 3% per rail | 2.88% VDD, 2.88% VSS, summed by hand (`make ir-sum` not yet run on whole runs) | top-supply-drop, aa83c20 |
| SLVT share | at most 35% | 0% at both levels | own-checks-routed, 8547d67 |
| Partition starting utilization | 63% | 63.9% at the floorplan | own-checks-routed |
| Cells | 140,000 partition, 60,000 top (ceilings) | 42,037 partition, 15,665 top, as the sign-off command counts them | part-signoff, top-signoff |
| Outline | (joins the limits at RTL freeze) | die 574.128 x 143.370 um (82,313 um2), partition 281.232 x 51.840 um (14,579 um2) | top-signoff |

The register files carry only a typical timing view, and their power in the
drop figures is the kit Liberty's own with the specification's 2.0 mW and
1.2 mW added on top, so timing through them and the drop figures are
estimates.

Runs and their records are in [runs/](runs/README.rst), and the sign-off
figures of each level in `runs/signoff.csv`. Open items stand in
`signoff/pending`.

## Building and testing

The test command, which CI runs on every landing, is:

    make test

It runs the model's tests, the unit benches, the four-state reset check, the
sign-off command's function checks (lock, design, bench, coverage, mutants) at
both levels, the flow at full size through detailed routing at both levels
with the floorplan checks and a gate on router violations and slack,
equivalence of both levels' last netlists with their RTL, the early sign-off
checks on the placed layouts, and the scan shift simulations of the routed
netlists. A failing step stops the rest. Results go to `build/`, which should
be a link to a cache folder.

`make signoff` runs outside CI. It takes every step below even when an earlier
one fails, keeps one log a step in `build/steps_signoff/`, and closes with a
count of passed and failed steps:

1. the partition flow from synthesis through the floorplan, placement, clock
   tree, routing, ECO and final stages to GDS, and its LEF and timing views
   at SS, TT and FF;
2. the top flow to GDS on those views, with the partition's GDS placed in its
   four instances;
3. the scan shift simulations of both routed netlists, through every chain;
4. the four-state reset check on the RTL;
5. the sign-off command on the partition, then on the top, whose levels
   check reads the partition's run (one sign-off run at a time on the
   machine);
6. `make checks CHECK_STAGE=route`, our own checks on the sign-off runs'
   netlists and extraction;
7. `make port-budgets`, every context of the routed top against the
   partition's port budgets.

A stage reruns only when the content of one of its inputs has changed, so a
clean rebuild starts from an empty `build/`.

`make checks` runs flat timing of both levels (`func` and `shift` at SS and
FF), the two latencies, the SLVT share, the partition's starting utilization
and the summed IR drop, then writes a summary of every result line. Every
check runs even after one has failed. `CHECK_STAGE` picks the data read:
`place` (the default) or `cts` take each level's database with estimated
parasitics, and `route` takes the sign-off runs' netlists and extracted
parasitics. `make flat-timing`, `make port-budgets` and `make ir-sum` run one
check alone.

`make handoff` builds both levels to their final stage and writes the views
for chip integration into `build/handoff`: GDS, LEF, Liberty, netlist, SPEF
and SDC of each level, and the pin order of both edges. It then checks each
abstract against its GDS and each timing view against its routed level, and
writes the folder's README only if those checks pass. `make pin-table`
generates the pin-order appendix of the documents from the routed top.

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and KLayout, and the
implementation tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, wrappers and register-file models |
| `tb/`, `tests/` | top-level testbench, test cases, unit benches, scan shift and four-state checks |
| `model/` | bit-exact reference model in Python and its tests |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | make files and scripts of every layout stage, GDS, scan maps and hand-off views |
| `scripts/` | own checks, floorplan checks, pin tables, port budgets and the step runner |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review, pin-order appendix |
| `tools/` | everything that names the implementation tools |
| `runs/` | run table, run records and the sign-off figures |
| `.ci/` | the CI entry point, which installs the test's packages and runs `make test` |
