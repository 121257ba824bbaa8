# Trial metal-only ECO on the 1.1 GHz top's final layout with spares (make
# spare-trial): an inverter pair from spares put into a live net ahead of a
# flop input, and the nearest spare flop joined to its nearest leaf clock
# net. A top cluster holds one inverter, so the pair takes the inverters of
# two neighbouring clusters.
name = "dwu_top"
include = "signoff/dwu_top.limits.toml"
design = "build/status/dwu_top.json"

[files]
synth = "build/status/synth.v"
def = "build/trial/top/final.def"
gds = "build/trial/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwu_top.sdc"]

[[macro]]
name = "dwu_part"
lef = "build/part/dwu_part.lef"
gds = "build/part/final.gds"
lib = { slow = "build/part/dwu_part_slow.lib", typical = "build/part/dwu_part_typ.lib", fast = "build/part/dwu_part_fast.lib" }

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
start = "build/spare/final.def"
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
# the leaf clock net, the high tie nets of both inverters' clusters and the
# flop's low tie net.
[[goal]]
figure = "nets_rerouted"
max = 7
