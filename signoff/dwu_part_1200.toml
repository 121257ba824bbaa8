# The partition of the 1.2 GHz speed grade: release 1.4's RTL (the patched
# copy that make status-src builds), implemented for a core clock of
# 0.833 ns in build/part_1200 (make GRADE=1200).
name = "dwu_part_1200"
include = "signoff/dwu_part_1200.limits.toml"
design = "build/grade/dwu_part_1200.json"

[files]
synth = "build/part_1200/synth.v"
def = "build/part_1200/final.def"
gds = "build/part_1200/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwu_part_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwu_part_1200.sdc"]

# Partition port budgets of the grade by group, the same figures as the
# grade's partition constraints.
# Each group's entry stands ahead of "*" so that it binds alone, and "*"
# gives only the driver and load.
[[timing.port]]
name = "rst_n"
input_ns = [0.025, 0.245]

[[timing.port]]
name = ["act_valid", "act_data", "act_tag", "act_last"]
input_ns = [0.015, 0.370]

[[timing.port]]
name = "act_credit"
output_ns = [-0.010, 0.240]

[[timing.port]]
name = ["grad_valid", "grad_data"]
input_ns = [0.020, 0.425]

[[timing.port]]
name = "grad_credit"
output_ns = [-0.010, 0.285]

[[timing.port]]
name = "drain_slot"
input_ns = [0.035, 0.445]

[[timing.port]]
name = ["drain_valid", "drain_data", "drain_set", "drain_row", "drain_tile"]
output_ns = [-0.055, 0.440]

[[timing.port]]
name = ["stat_idle", "stat_nan"]
output_ns = [-0.015, 0.290]

[[timing.port]]
name = "scan_in"
input_ns = [0.080, 0.630]

[[timing.port]]
name = "scan_out"
output_ns = [-0.015, 0.535]

[[timing.port]]
name = "scan_en"
input_ns = [0.015, 0.273]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

[[inserted]]
stage = "layout"
reason = "spare cells (instances named spare_*) go into the routed layout for later metal-only fixes: gate inputs and the flops' D, SI, SE and CLK are tied to the cluster's tie cells, outputs are open, and no RTL register matches a spare flop"

[frozen]
start = "build/part_1200/eco.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare stage adds cells and their tie nets to the routed layout after its ECO stage and moves nothing; the fill placed after the spares is not compared; the spare flops, whose clock pins are tied low, are left out of the clock tree's sinks"

# The spare stage's own targets: its spares added, no cell of the routed
# layout moved, removed or resized, and no net routed again but the new tie
# nets (flow/spare.tcl reports both counts).
[[goal]]
figure = "cells_added"
min = 972
max = 972

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 108

[power]
workload = "test=workload"
