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
(SIGNOFF PASS). The top passes every check but its share of the static IR
drop (SIGNOFF OPEN), which stands open in `signoff/pending` with its figure and
cause. The RTL is frozen (see the specification's "RTL freeze").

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
| Static IR drop, partition share | 1.0% | 0.71% | part-signoff |
| Static IR drop, top share | 2.0% | 2.61% VDD, 4.60% VSS (open) | top-signoff, 8547d67 |
| Static IR drop, both levels | 3% per rail | 3.31% VDD, 5.23% VSS (open) | own-checks-routed, 8547d67 |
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

The test command, which CI runs, is:

    make test

It runs the model's tests, the unit benches, the four-state reset check, the
sign-off command's function checks (lock, design, bench, coverage, mutants) at
both levels, the flow at full size through detailed routing at both levels
with the floorplan checks and a gate on router violations and slack,
equivalence of both levels' last netlists with their RTL, the early sign-off checks on
the placed layouts, and the scan shift simulations of the routed netlists.
Results go to `build/`, which should be a link to a cache folder.

`make signoff` rebuilds both levels to GDS and runs the sign-off command on
each level and the project's own checks; `make handoff` gathers the hand-off
views. Both run outside CI.

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and KLayout, and the
implementation tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, wrappers and register-file models |
| `tb/`, `tests/` | top-level testbench, test vectors and their generator, unit benches, scan and four-state checks |
| `model/` | bit-exact reference model in Python and its tests |
| `constraints/` | SDC of both levels, by mode |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and own checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `tools/` | everything that names the implementation tools |
| `runs/` | run table, run records and the sign-off figures |
