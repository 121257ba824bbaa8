# Sulphurbottom-DWU

Sulphurbottom-DWU is the gated-MLP gradient unit of a training accelerator. For
each token it recomputes the SwiGLU or GELU activation and its derivative in
FP32, forms the BF16 gate and up gradients of 32 columns, and accumulates
their outer products with the token's 128 activations into FP32 accumulators
held in register files. It is built in the ASAP7 PDK at 1.1 GHz as a top level,
`dwu_top`, and four instances of one hardened partition, `dwu_part`, with 40
register-file macros in all.

![Placed top level: four partitions in mirrored pairs around the spine](doc/images/top_place.png)

The picture is made by `make top-picture` from the placed top and scaled down
for this page.

**The design is not signed off.** Both levels are placed at 0.909 ns; the
clock tree, routing, GDS and the whole sign-off run are the next work.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 0.909 ns | partition +31.8 ps, top +64.5 ps (placed, estimated parasitics) | placement-both, 8c42d76 |
| Fabric clock | 2.0 ns | met at placement | placement-both, 8c42d76 |
| Throughput | 1024/`LANES` = 128 cycles a token | 128 (`+test=workload`) | bench, 8c42d76 |
| Activation port register to buffer write | at most 6 cycles, equal at all four | 4 at all four (placed netlists) | `make latency`, 8c42d76 |
| Accumulator read to east port register | at most 7 cycles | 6 with `drain_ready` high, 7 through the drain FIFO | `make latency`, 8c42d76 |
| SLVT share | at most 35% | 0% at both levels | `make vt-share`, 8c42d76 |
| Partition starting utilization | 63% | 63.9% at the floorplan | `make utilization`, 8c42d76 |
| Core skew across both levels | 120 ps | not measured (no clock tree yet) | |
| Static IR drop per rail | 3% (1.0% partition, 2.0% top) | not measured | |
| Cells | 140,000 partition, 60,000 top (ceilings) | 42,047 and 17,826 synthesized | first-synthesis |

Runs and their records are in [runs/](runs/README.rst). Open items stand in
`signoff/pending`.

## Building and testing

The test command, which CI runs, is:

    make test

It runs the model's tests, the unit benches, the four-state reset check, the
sign-off command's function checks (lock, design, bench, mutants) at both
levels, the flow at full size through placement at both levels with the
floorplan checks, equivalence of the placed partition with its RTL, the
early sign-off checks on the placed layouts, and the scan shift simulations.
Results go to `build/`, which should be a link to a cache folder.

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
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, clock tree, routing and own checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `tools/` | everything that names the implementation tools |
| `runs/` | run table and run records |
