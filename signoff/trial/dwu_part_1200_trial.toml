# Trial metal-only ECO on the 1.2 GHz partition's final layout with spares
# (make GRADE=1200 spare-trial): an inverter pair from one cluster put into
# a live net ahead of a flop input, and a spare flop of that cluster joined
# to its nearest leaf clock net.
name = "dwu_part_1200"
include = "signoff/dwu_part_1200.limits.toml"
design = "build/status/dwu_part_1200.json"

[files]
synth = "build/part_1200/synth.v"
def = "build/trial/part_1200/final.def"
gds = "build/trial/part_1200/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwu_part_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwu_part_1200.sdc"]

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
reason = "spare cells (names spare_*) are placed in the routed layout for later metal-only fixes, and the trial joins two spare inverters in series into a live net and one spare flop's clock to a leaf clock net; the flop's D, SI and SE stay tied and its output open"

[frozen]
start = "build/part_1200/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change: every cell, fill included, stays where the final layout with spares has it, and only the wires and vias of the edited nets, their tie nets and the leaf clock net change; logic and clock_tree are left out because the trial changes a net's polarity twice and adds a flop to a leaf by design"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The live net, the two new nets between the inverters and the flop input,
# the leaf clock net, and the cluster's high and low tie nets.
[[goal]]
figure = "nets_rerouted"
max = 6
