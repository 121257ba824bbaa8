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
(SIGNOFF PASS). The top misses its share of the static IR drop and stands open
in `signoff/pending`. The RTL is frozen (see the specification's "RTL freeze").

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 0.909 ns | partition +30.8 ps setup, +8.8 ps hold at FF (sign-off); top +44.9 ps setup, +9.5 ps hold (flow's own extraction) | part-signoff; top-routed, 8547d67 |
| Fabric clock | 2.0 ns | met (top sign-off) | top-signoff |
| Throughput | 1024/`LANES` = 128 cycles a token | 128 (`+test=workload`) | part-signoff |
| Activation port register to buffer write | at most 6 cycles, equal at all four | 4 at all four | `make latency`, placed netlists |
| Accumulator read to east port register | at most 7 cycles | 6 with `drain_ready` high, 7 through the drain FIFO | `make latency`, placed netlists |
| Core skew across both levels | 120 ps | partition 20.5 ps, top registers 23 ps; flat figure not measured | part-signoff, top-clock-tree |
| Port-register arrival | within 45 ps of the mean | partition 9.6 ps, top 10 ps | part-signoff, top-clock-tree |
| Static IR drop, partition share | 1.0% | 0.71% | part-signoff |
| Static IR drop, top share | 2.0% | 2.61% VDD, 4.60% VSS (open) | top-signoff |
| SLVT share | at most 35% | 0% at both levels | `make vt-share` |
| Partition starting utilization | 63% | 63.9% at the floorplan | `make utilization` |
| Cells | 140,000 partition, 60,000 top (ceilings) | 42,037 and about 17,800 synthesized | part-signoff, first-synthesis |
| Outline | (joins the limits at RTL freeze) | die 574.128 x 143.370 um (82,313 um2), partition 281.232 x 51.840 um (14,579 um2) | top-floorplan |

Runs and their records are in [runs/](runs/README.rst), and the sign-off
figures of each level in `runs/signoff.csv`. Open items stand in
`signoff/pending`. Figures that pass through the register files rest on the
kit's typical-only view and are estimates.

## Building and testing

The test command, which CI runs, is:

    make test

It runs the model's tests, the unit benches, the four-state reset check, the
sign-off command's function checks (lock, design, bench, coverage, mutants) at
both levels, the flow at full size through detailed routing at both levels
with the floorplan checks and a gate on router violations and slack,
equivalence of the routed partition with its RTL, the early sign-off checks on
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
