include = "signoff/dwu_part.limits.toml"
design = "designs/dwu_part.json"

[files]
synth = "build/part/synth.v"
def = "build/part/final.def"
gds = "build/part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwu_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwu_part.sdc"]

# Partition budgets: 30% of the period for the top's tap and wire on every
# port, as derived in the partition SDC; scan ports take 40% in shift.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.15, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
input_pct = [1.7, 30.0]
output_pct = [0.0, 30.0]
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

[power]
workload = "test=workload"
