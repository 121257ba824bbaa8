include = "signoff/dwu_top.limits.toml"
design = "designs/dwu_top.json"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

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

[power]
workload = "test=workload"
