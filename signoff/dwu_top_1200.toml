# The top of the 1.2 GHz speed grade: release 1.4's RTL (the patched copy
# that make status-src builds), implemented for a core clock of 0.833 ns in
# build/top_1200 (make GRADE=1200) over the grade's partition, with the
# delay at the root of the scan_en tree built in by the flow.
name = "dwu_top_1200"
include = "signoff/dwu_top_1200.limits.toml"
design = "build/grade/dwu_top_1200.json"

[files]
synth = "build/top_1200/synth.v"
def = "build/top_1200/final.def"
gds = "build/top_1200/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dwu_top_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwu_top_1200.sdc"]

[[macro]]
name = "dwu_part"
lef = "build/part_1200/dwu_part.lef"
gds = "build/part_1200/final.gds"
lib = { slow = "build/part_1200/dwu_part_slow.lib", typical = "build/part_1200/dwu_part_typ.lib", fast = "build/part_1200/dwu_part_fast.lib" }
report = "build/signoff/dwu_part_1200/report.json"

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

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata"]
reason = "AHB-Lite inputs with no use in this register map: htrans[0] only tells SEQ from NONSEQ, which the block treats alike, and write data above each register's fields is ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each raw reset reaches only the first stage of its two-flop synchronizer; test_mode, held low in func, closes the bypass select"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in shift, test_mode takes the raw resets past the synchronizers to the flop resets, as scan needs them controllable"

[[crossing]]
scheme = "reset"
from = ["u_cdc.core_ready"]
reason = "the core-out-of-reset level enters a two-flop synchronizer on hclk for STATUS"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.busy_core", "u_cdc.clear_count", "u_cdc.clear_held", "u_cdc.clear_live", "u_cdc.error_ack", "u_cdc.error_request", "u_cdc.tiles_gray", "u_cdc.tokens_gray", "u_cdc.u_mode_sync.stage2", "u_regs.mode"]
reason = "one-bit levels and request and acknowledge handshakes through two-flop synchronizers; the tile, token and clear counts cross Gray-coded, and the clear count steps at most once an hclk cycle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.error_word"]
to = ["u_regs.error_flags"]
reason = "the error word is held until its acknowledge returns, and the fabric side takes it only on the synchronized request"

[[inserted]]
stage = "layout"
reason = "spare cells (instances named spare_*) go into the routed layout for later metal-only fixes: gate inputs and the flops' D, SI, SE and CLK are tied to the cluster's tie cells, outputs are open, and no RTL register matches a spare flop"

# The frozen check leaves fill out, so the 659 fill cells taken out under the
# spares are no change to it and cannot stand under except; they are listed
# by name in runs/spare_fill_top_1200.txt (make spare-fill-lists).
[frozen]
start = "build/top_1200/eco.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare stage adds cells and their tie nets to the routed layout after its ECO stage and moves nothing; only the fill under the spares is taken out, and the rows are not filled again; the spare flops, whose clock pins are tied low, are left out of the clock tree's sinks"

# The spare stage's own targets: its spares added, no cell of the routed
# layout moved, removed or resized, and no net routed again but the new tie
# nets (flow/spare.tcl reports both counts).
[[goal]]
figure = "cells_added"
min = 898
max = 898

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
max = 182

[power]
workload = "test=workload"
# Each partition counts with the power of the partition's own sign-off run,
# the command's default for a hardened block.
# Feed points under the pads of a checkerboard bump array, 50 um between
# bumps of one rail (make top-sources).
sources.VDD = [["M9", 46.000, 46.007], ["M9", 46.000, 50.007], ["M9", 46.000, 54.007], ["M9", 46.000, 58.007], ["M9", 46.000, 62.007], ["M9", 40.000, 46.007], ["M9", 40.000, 50.007], ["M9", 40.000, 54.007], ["M9", 40.000, 58.007], ["M9", 40.000, 62.007], ["M9", 34.000, 46.007], ["M9", 34.000, 50.007], ["M9", 34.000, 54.007], ["M9", 34.000, 58.007], ["M9", 34.000, 62.007], ["M9", 46.000, 116.718], ["M9", 46.000, 120.718], ["M9", 46.000, 124.718], ["M9", 46.000, 128.718], ["M9", 46.000, 132.718], ["M9", 40.000, 116.718], ["M9", 40.000, 120.718], ["M9", 40.000, 124.718], ["M9", 40.000, 128.718], ["M9", 40.000, 132.718], ["M9", 34.000, 116.718], ["M9", 34.000, 120.718], ["M9", 34.000, 124.718], ["M9", 34.000, 128.718], ["M9", 34.000, 132.718], ["M9", 82.000, 10.652], ["M9", 82.000, 14.652], ["M9", 82.000, 18.652], ["M9", 82.000, 22.652], ["M9", 82.000, 26.652], ["M9", 76.000, 10.652], ["M9", 76.000, 14.652], ["M9", 76.000, 18.652], ["M9", 76.000, 22.652], ["M9", 76.000, 26.652], ["M9", 70.000, 10.652], ["M9", 70.000, 14.652], ["M9", 70.000, 18.652], ["M9", 70.000, 22.652], ["M9", 70.000, 26.652], ["M9", 82.000, 81.363], ["M9", 82.000, 85.363], ["M9", 82.000, 89.363], ["M9", 82.000, 93.363], ["M9", 82.000, 97.363], ["M9", 76.000, 81.363], ["M9", 76.000, 85.363], ["M9", 76.000, 89.363], ["M9", 76.000, 93.363], ["M9", 76.000, 97.363], ["M9", 70.000, 81.363], ["M9", 70.000, 85.363], ["M9", 70.000, 89.363], ["M9", 70.000, 93.363], ["M9", 70.000, 97.363], ["M9", 118.000, 46.007], ["M9", 118.000, 50.007], ["M9", 118.000, 54.007], ["M9", 118.000, 58.007], ["M9", 118.000, 62.007], ["M9", 112.000, 46.007], ["M9", 112.000, 50.007], ["M9", 112.000, 54.007], ["M9", 112.000, 58.007], ["M9", 112.000, 62.007], ["M9", 106.000, 46.007], ["M9", 106.000, 50.007], ["M9", 106.000, 54.007], ["M9", 106.000, 58.007], ["M9", 106.000, 62.007], ["M9", 118.000, 116.718], ["M9", 118.000, 120.718], ["M9", 118.000, 124.718], ["M9", 118.000, 128.718], ["M9", 118.000, 132.718], ["M9", 112.000, 116.718], ["M9", 112.000, 120.718], ["M9", 112.000, 124.718], ["M9", 112.000, 128.718], ["M9", 112.000, 132.718], ["M9", 106.000, 116.718], ["M9", 106.000, 120.718], ["M9", 106.000, 124.718], ["M9", 106.000, 128.718], ["M9", 106.000, 132.718], ["M9", 148.000, 10.652], ["M9", 148.000, 14.652], ["M9", 148.000, 18.652], ["M9", 148.000, 22.652], ["M9", 148.000, 26.652], ["M9", 142.000, 10.652], ["M9", 142.000, 14.652], ["M9", 142.000, 18.652], ["M9", 142.000, 22.652], ["M9", 142.000, 26.652], ["M9", 148.000, 81.363], ["M9", 148.000, 85.363], ["M9", 148.000, 89.363], ["M9", 148.000, 93.363], ["M9", 148.000, 97.363], ["M9", 142.000, 81.363], ["M9", 142.000, 85.363], ["M9", 142.000, 89.363], ["M9", 142.000, 93.363], ["M9", 142.000, 97.363], ["M9", 184.000, 46.007], ["M9", 184.000, 50.007], ["M9", 184.000, 54.007], ["M9", 184.000, 58.007], ["M9", 184.000, 62.007], ["M9", 178.000, 46.007], ["M9", 178.000, 50.007], ["M9", 178.000, 54.007], ["M9", 178.000, 58.007], ["M9", 178.000, 62.007], ["M9", 184.000, 116.718], ["M9", 184.000, 120.718], ["M9", 184.000, 124.718], ["M9", 184.000, 128.718], ["M9", 184.000, 132.718], ["M9", 178.000, 116.718], ["M9", 178.000, 120.718], ["M9", 178.000, 124.718], ["M9", 178.000, 128.718], ["M9", 178.000, 132.718], ["M9", 220.000, 10.652], ["M9", 220.000, 14.652], ["M9", 220.000, 18.652], ["M9", 220.000, 22.652], ["M9", 220.000, 26.652], ["M9", 214.000, 10.652], ["M9", 214.000, 14.652], ["M9", 214.000, 18.652], ["M9", 214.000, 22.652], ["M9", 214.000, 26.652], ["M9", 220.000, 81.363], ["M9", 220.000, 85.363], ["M9", 220.000, 89.363], ["M9", 220.000, 93.363], ["M9", 220.000, 97.363], ["M9", 214.000, 81.363], ["M9", 214.000, 85.363], ["M9", 214.000, 89.363], ["M9", 214.000, 93.363], ["M9", 214.000, 97.363], ["M9", 256.000, 46.007], ["M9", 256.000, 50.007], ["M9", 256.000, 54.007], ["M9", 256.000, 58.007], ["M9", 256.000, 62.007], ["M9", 250.000, 46.007], ["M9", 250.000, 50.007], ["M9", 250.000, 54.007], ["M9", 250.000, 58.007], ["M9", 250.000, 62.007], ["M9", 244.000, 46.007], ["M9", 244.000, 50.007], ["M9", 244.000, 54.007], ["M9", 244.000, 58.007], ["M9", 244.000, 62.007], ["M9", 256.000, 116.718], ["M9", 256.000, 120.718], ["M9", 256.000, 124.718], ["M9", 256.000, 128.718], ["M9", 256.000, 132.718], ["M9", 250.000, 116.718], ["M9", 250.000, 120.718], ["M9", 250.000, 124.718], ["M9", 250.000, 128.718], ["M9", 250.000, 132.718], ["M9", 244.000, 116.718], ["M9", 244.000, 120.718], ["M9", 244.000, 124.718], ["M9", 244.000, 128.718], ["M9", 244.000, 132.718], ["M9", 292.000, 10.652], ["M9", 292.000, 14.652], ["M9", 292.000, 18.652], ["M9", 292.000, 22.652], ["M9", 292.000, 26.652], ["M9", 286.000, 10.652], ["M9", 286.000, 14.652], ["M9", 286.000, 18.652], ["M9", 286.000, 22.652], ["M9", 286.000, 26.652], ["M9", 280.000, 10.652], ["M9", 280.000, 14.652], ["M9", 280.000, 18.652], ["M9", 280.000, 22.652], ["M9", 280.000, 26.652], ["M9", 292.000, 81.363], ["M9", 292.000, 85.363], ["M9", 292.000, 89.363], ["M9", 292.000, 93.363], ["M9", 292.000, 97.363], ["M9", 286.000, 81.363], ["M9", 286.000, 85.363], ["M9", 286.000, 89.363], ["M9", 286.000, 93.363], ["M9", 286.000, 97.363], ["M9", 280.000, 81.363], ["M9", 280.000, 85.363], ["M9", 280.000, 89.363], ["M9", 280.000, 93.363], ["M9", 280.000, 97.363], ["M9", 328.000, 46.007], ["M9", 328.000, 50.007], ["M9", 328.000, 54.007], ["M9", 328.000, 58.007], ["M9", 328.000, 62.007], ["M9", 322.000, 46.007], ["M9", 322.000, 50.007], ["M9", 322.000, 54.007], ["M9", 322.000, 58.007], ["M9", 322.000, 62.007], ["M9", 316.000, 46.007], ["M9", 316.000, 50.007], ["M9", 316.000, 54.007], ["M9", 316.000, 58.007], ["M9", 316.000, 62.007], ["M9", 328.000, 116.718], ["M9", 328.000, 120.718], ["M9", 328.000, 124.718], ["M9", 328.000, 128.718], ["M9", 328.000, 132.718], ["M9", 322.000, 116.718], ["M9", 322.000, 120.718], ["M9", 322.000, 124.718], ["M9", 322.000, 128.718], ["M9", 322.000, 132.718], ["M9", 316.000, 116.718], ["M9", 316.000, 120.718], ["M9", 316.000, 124.718], ["M9", 316.000, 128.718], ["M9", 316.000, 132.718], ["M9", 364.000, 10.652], ["M9", 364.000, 14.652], ["M9", 364.000, 18.652], ["M9", 364.000, 22.652], ["M9", 364.000, 26.652], ["M9", 358.000, 10.652], ["M9", 358.000, 14.652], ["M9", 358.000, 18.652], ["M9", 358.000, 22.652], ["M9", 358.000, 26.652], ["M9", 352.000, 10.652], ["M9", 352.000, 14.652], ["M9", 352.000, 18.652], ["M9", 352.000, 22.652], ["M9", 352.000, 26.652], ["M9", 364.000, 81.363], ["M9", 364.000, 85.363], ["M9", 364.000, 89.363], ["M9", 364.000, 93.363], ["M9", 364.000, 97.363], ["M9", 358.000, 81.363], ["M9", 358.000, 85.363], ["M9", 358.000, 89.363], ["M9", 358.000, 93.363], ["M9", 358.000, 97.363], ["M9", 352.000, 81.363], ["M9", 352.000, 85.363], ["M9", 352.000, 89.363], ["M9", 352.000, 93.363], ["M9", 352.000, 97.363], ["M9", 400.000, 46.007], ["M9", 400.000, 50.007], ["M9", 400.000, 54.007], ["M9", 400.000, 58.007], ["M9", 400.000, 62.007], ["M9", 394.000, 46.007], ["M9", 394.000, 50.007], ["M9", 394.000, 54.007], ["M9", 394.000, 58.007], ["M9", 394.000, 62.007], ["M9", 388.000, 46.007], ["M9", 388.000, 50.007], ["M9", 388.000, 54.007], ["M9", 388.000, 58.007], ["M9", 388.000, 62.007], ["M9", 400.000, 116.718], ["M9", 400.000, 120.718], ["M9", 400.000, 124.718], ["M9", 400.000, 128.718], ["M9", 400.000, 132.718], ["M9", 394.000, 116.718], ["M9", 394.000, 120.718], ["M9", 394.000, 124.718], ["M9", 394.000, 128.718], ["M9", 394.000, 132.718], ["M9", 388.000, 116.718], ["M9", 388.000, 120.718], ["M9", 388.000, 124.718], ["M9", 388.000, 128.718], ["M9", 388.000, 132.718], ["M9", 436.000, 10.652], ["M9", 436.000, 14.652], ["M9", 436.000, 18.652], ["M9", 436.000, 22.652], ["M9", 436.000, 26.652], ["M9", 430.000, 10.652], ["M9", 430.000, 14.652], ["M9", 430.000, 18.652], ["M9", 430.000, 22.652], ["M9", 430.000, 26.652], ["M9", 424.000, 10.652], ["M9", 424.000, 14.652], ["M9", 424.000, 18.652], ["M9", 424.000, 22.652], ["M9", 424.000, 26.652], ["M9", 436.000, 81.363], ["M9", 436.000, 85.363], ["M9", 436.000, 89.363], ["M9", 436.000, 93.363], ["M9", 436.000, 97.363], ["M9", 430.000, 81.363], ["M9", 430.000, 85.363], ["M9", 430.000, 89.363], ["M9", 430.000, 93.363], ["M9", 430.000, 97.363], ["M9", 424.000, 81.363], ["M9", 424.000, 85.363], ["M9", 424.000, 89.363], ["M9", 424.000, 93.363], ["M9", 424.000, 97.363], ["M9", 466.000, 46.007], ["M9", 466.000, 50.007], ["M9", 466.000, 54.007], ["M9", 466.000, 58.007], ["M9", 466.000, 62.007], ["M9", 460.000, 46.007], ["M9", 460.000, 50.007], ["M9", 460.000, 54.007], ["M9", 460.000, 58.007], ["M9", 460.000, 62.007], ["M9", 466.000, 116.718], ["M9", 466.000, 120.718], ["M9", 466.000, 124.718], ["M9", 466.000, 128.718], ["M9", 466.000, 132.718], ["M9", 460.000, 116.718], ["M9", 460.000, 120.718], ["M9", 460.000, 124.718], ["M9", 460.000, 128.718], ["M9", 460.000, 132.718], ["M9", 502.000, 10.652], ["M9", 502.000, 14.652], ["M9", 502.000, 18.652], ["M9", 502.000, 22.652], ["M9", 502.000, 26.652], ["M9", 496.000, 10.652], ["M9", 496.000, 14.652], ["M9", 496.000, 18.652], ["M9", 496.000, 22.652], ["M9", 496.000, 26.652], ["M9", 502.000, 81.363], ["M9", 502.000, 85.363], ["M9", 502.000, 89.363], ["M9", 502.000, 93.363], ["M9", 502.000, 97.363], ["M9", 496.000, 81.363], ["M9", 496.000, 85.363], ["M9", 496.000, 89.363], ["M9", 496.000, 93.363], ["M9", 496.000, 97.363], ["M9", 538.000, 46.007], ["M9", 538.000, 50.007], ["M9", 538.000, 54.007], ["M9", 538.000, 58.007], ["M9", 538.000, 62.007], ["M9", 532.000, 46.007], ["M9", 532.000, 50.007], ["M9", 532.000, 54.007], ["M9", 532.000, 58.007], ["M9", 532.000, 62.007], ["M9", 538.000, 116.718], ["M9", 538.000, 120.718], ["M9", 538.000, 124.718], ["M9", 538.000, 128.718], ["M9", 538.000, 132.718], ["M9", 532.000, 116.718], ["M9", 532.000, 120.718], ["M9", 532.000, 124.718], ["M9", 532.000, 128.718], ["M9", 532.000, 132.718]]
sources.VSS = [["M9", 43.000, 10.652], ["M9", 43.000, 14.652], ["M9", 43.000, 18.652], ["M9", 43.000, 22.652], ["M9", 43.000, 26.652], ["M9", 37.000, 10.652], ["M9", 37.000, 14.652], ["M9", 37.000, 18.652], ["M9", 37.000, 22.652], ["M9", 37.000, 26.652], ["M9", 43.000, 81.363], ["M9", 43.000, 85.363], ["M9", 43.000, 89.363], ["M9", 43.000, 93.363], ["M9", 43.000, 97.363], ["M9", 37.000, 81.363], ["M9", 37.000, 85.363], ["M9", 37.000, 89.363], ["M9", 37.000, 93.363], ["M9", 37.000, 97.363], ["M9", 79.000, 46.007], ["M9", 79.000, 50.007], ["M9", 79.000, 54.007], ["M9", 79.000, 58.007], ["M9", 79.000, 62.007], ["M9", 73.000, 46.007], ["M9", 73.000, 50.007], ["M9", 73.000, 54.007], ["M9", 73.000, 58.007], ["M9", 73.000, 62.007], ["M9", 67.000, 46.007], ["M9", 67.000, 50.007], ["M9", 67.000, 54.007], ["M9", 67.000, 58.007], ["M9", 67.000, 62.007], ["M9", 79.000, 116.718], ["M9", 79.000, 120.718], ["M9", 79.000, 124.718], ["M9", 79.000, 128.718], ["M9", 79.000, 132.718], ["M9", 73.000, 116.718], ["M9", 73.000, 120.718], ["M9", 73.000, 124.718], ["M9", 73.000, 128.718], ["M9", 73.000, 132.718], ["M9", 67.000, 116.718], ["M9", 67.000, 120.718], ["M9", 67.000, 124.718], ["M9", 67.000, 128.718], ["M9", 67.000, 132.718], ["M9", 115.000, 10.652], ["M9", 115.000, 14.652], ["M9", 115.000, 18.652], ["M9", 115.000, 22.652], ["M9", 115.000, 26.652], ["M9", 109.000, 10.652], ["M9", 109.000, 14.652], ["M9", 109.000, 18.652], ["M9", 109.000, 22.652], ["M9", 109.000, 26.652], ["M9", 103.000, 10.652], ["M9", 103.000, 14.652], ["M9", 103.000, 18.652], ["M9", 103.000, 22.652], ["M9", 103.000, 26.652], ["M9", 115.000, 81.363], ["M9", 115.000, 85.363], ["M9", 115.000, 89.363], ["M9", 115.000, 93.363], ["M9", 115.000, 97.363], ["M9", 109.000, 81.363], ["M9", 109.000, 85.363], ["M9", 109.000, 89.363], ["M9", 109.000, 93.363], ["M9", 109.000, 97.363], ["M9", 103.000, 81.363], ["M9", 103.000, 85.363], ["M9", 103.000, 89.363], ["M9", 103.000, 93.363], ["M9", 103.000, 97.363], ["M9", 151.000, 46.007], ["M9", 151.000, 50.007], ["M9", 151.000, 54.007], ["M9", 151.000, 58.007], ["M9", 151.000, 62.007], ["M9", 145.000, 46.007], ["M9", 145.000, 50.007], ["M9", 145.000, 54.007], ["M9", 145.000, 58.007], ["M9", 145.000, 62.007], ["M9", 139.000, 46.007], ["M9", 139.000, 50.007], ["M9", 139.000, 54.007], ["M9", 139.000, 58.007], ["M9", 139.000, 62.007], ["M9", 151.000, 116.718], ["M9", 151.000, 120.718], ["M9", 151.000, 124.718], ["M9", 151.000, 128.718], ["M9", 151.000, 132.718], ["M9", 145.000, 116.718], ["M9", 145.000, 120.718], ["M9", 145.000, 124.718], ["M9", 145.000, 128.718], ["M9", 145.000, 132.718], ["M9", 139.000, 116.718], ["M9", 139.000, 120.718], ["M9", 139.000, 124.718], ["M9", 139.000, 128.718], ["M9", 139.000, 132.718], ["M9", 187.000, 10.652], ["M9", 187.000, 14.652], ["M9", 187.000, 18.652], ["M9", 187.000, 22.652], ["M9", 187.000, 26.652], ["M9", 181.000, 10.652], ["M9", 181.000, 14.652], ["M9", 181.000, 18.652], ["M9", 181.000, 22.652], ["M9", 181.000, 26.652], ["M9", 175.000, 10.652], ["M9", 175.000, 14.652], ["M9", 175.000, 18.652], ["M9", 175.000, 22.652], ["M9", 175.000, 26.652], ["M9", 187.000, 81.363], ["M9", 187.000, 85.363], ["M9", 187.000, 89.363], ["M9", 187.000, 93.363], ["M9", 187.000, 97.363], ["M9", 181.000, 81.363], ["M9", 181.000, 85.363], ["M9", 181.000, 89.363], ["M9", 181.000, 93.363], ["M9", 181.000, 97.363], ["M9", 175.000, 81.363], ["M9", 175.000, 85.363], ["M9", 175.000, 89.363], ["M9", 175.000, 93.363], ["M9", 175.000, 97.363], ["M9", 223.000, 46.007], ["M9", 223.000, 50.007], ["M9", 223.000, 54.007], ["M9", 223.000, 58.007], ["M9", 223.000, 62.007], ["M9", 217.000, 46.007], ["M9", 217.000, 50.007], ["M9", 217.000, 54.007], ["M9", 217.000, 58.007], ["M9", 217.000, 62.007], ["M9", 211.000, 46.007], ["M9", 211.000, 50.007], ["M9", 211.000, 54.007], ["M9", 211.000, 58.007], ["M9", 211.000, 62.007], ["M9", 223.000, 116.718], ["M9", 223.000, 120.718], ["M9", 223.000, 124.718], ["M9", 223.000, 128.718], ["M9", 223.000, 132.718], ["M9", 217.000, 116.718], ["M9", 217.000, 120.718], ["M9", 217.000, 124.718], ["M9", 217.000, 128.718], ["M9", 217.000, 132.718], ["M9", 211.000, 116.718], ["M9", 211.000, 120.718], ["M9", 211.000, 124.718], ["M9", 211.000, 128.718], ["M9", 211.000, 132.718], ["M9", 259.000, 10.652], ["M9", 259.000, 14.652], ["M9", 259.000, 18.652], ["M9", 259.000, 22.652], ["M9", 259.000, 26.652], ["M9", 253.000, 10.652], ["M9", 253.000, 14.652], ["M9", 253.000, 18.652], ["M9", 253.000, 22.652], ["M9", 253.000, 26.652], ["M9", 247.000, 10.652], ["M9", 247.000, 14.652], ["M9", 247.000, 18.652], ["M9", 247.000, 22.652], ["M9", 247.000, 26.652], ["M9", 259.000, 81.363], ["M9", 259.000, 85.363], ["M9", 259.000, 89.363], ["M9", 259.000, 93.363], ["M9", 259.000, 97.363], ["M9", 253.000, 81.363], ["M9", 253.000, 85.363], ["M9", 253.000, 89.363], ["M9", 253.000, 93.363], ["M9", 253.000, 97.363], ["M9", 247.000, 81.363], ["M9", 247.000, 85.363], ["M9", 247.000, 89.363], ["M9", 247.000, 93.363], ["M9", 247.000, 97.363], ["M9", 295.000, 46.007], ["M9", 295.000, 50.007], ["M9", 295.000, 54.007], ["M9", 295.000, 58.007], ["M9", 295.000, 62.007], ["M9", 289.000, 46.007], ["M9", 289.000, 50.007], ["M9", 289.000, 54.007], ["M9", 289.000, 58.007], ["M9", 289.000, 62.007], ["M9", 283.000, 46.007], ["M9", 283.000, 50.007], ["M9", 283.000, 54.007], ["M9", 283.000, 58.007], ["M9", 283.000, 62.007], ["M9", 295.000, 116.718], ["M9", 295.000, 120.718], ["M9", 295.000, 124.718], ["M9", 295.000, 128.718], ["M9", 295.000, 132.718], ["M9", 289.000, 116.718], ["M9", 289.000, 120.718], ["M9", 289.000, 124.718], ["M9", 289.000, 128.718], ["M9", 289.000, 132.718], ["M9", 283.000, 116.718], ["M9", 283.000, 120.718], ["M9", 283.000, 124.718], ["M9", 283.000, 128.718], ["M9", 283.000, 132.718], ["M9", 325.000, 10.652], ["M9", 325.000, 14.652], ["M9", 325.000, 18.652], ["M9", 325.000, 22.652], ["M9", 325.000, 26.652], ["M9", 319.000, 10.652], ["M9", 319.000, 14.652], ["M9", 319.000, 18.652], ["M9", 319.000, 22.652], ["M9", 319.000, 26.652], ["M9", 325.000, 81.363], ["M9", 325.000, 85.363], ["M9", 325.000, 89.363], ["M9", 325.000, 93.363], ["M9", 325.000, 97.363], ["M9", 319.000, 81.363], ["M9", 319.000, 85.363], ["M9", 319.000, 89.363], ["M9", 319.000, 93.363], ["M9", 319.000, 97.363], ["M9", 361.000, 46.007], ["M9", 361.000, 50.007], ["M9", 361.000, 54.007], ["M9", 361.000, 58.007], ["M9", 361.000, 62.007], ["M9", 355.000, 46.007], ["M9", 355.000, 50.007], ["M9", 355.000, 54.007], ["M9", 355.000, 58.007], ["M9", 355.000, 62.007], ["M9", 361.000, 116.718], ["M9", 361.000, 120.718], ["M9", 361.000, 124.718], ["M9", 361.000, 128.718], ["M9", 361.000, 132.718], ["M9", 355.000, 116.718], ["M9", 355.000, 120.718], ["M9", 355.000, 124.718], ["M9", 355.000, 128.718], ["M9", 355.000, 132.718], ["M9", 397.000, 10.652], ["M9", 397.000, 14.652], ["M9", 397.000, 18.652], ["M9", 397.000, 22.652], ["M9", 397.000, 26.652], ["M9", 391.000, 10.652], ["M9", 391.000, 14.652], ["M9", 391.000, 18.652], ["M9", 391.000, 22.652], ["M9", 391.000, 26.652], ["M9", 397.000, 81.363], ["M9", 397.000, 85.363], ["M9", 397.000, 89.363], ["M9", 397.000, 93.363], ["M9", 397.000, 97.363], ["M9", 391.000, 81.363], ["M9", 391.000, 85.363], ["M9", 391.000, 89.363], ["M9", 391.000, 93.363], ["M9", 391.000, 97.363], ["M9", 433.000, 46.007], ["M9", 433.000, 50.007], ["M9", 433.000, 54.007], ["M9", 433.000, 58.007], ["M9", 433.000, 62.007], ["M9", 427.000, 46.007], ["M9", 427.000, 50.007], ["M9", 427.000, 54.007], ["M9", 427.000, 58.007], ["M9", 427.000, 62.007], ["M9", 421.000, 46.007], ["M9", 421.000, 50.007], ["M9", 421.000, 54.007], ["M9", 421.000, 58.007], ["M9", 421.000, 62.007], ["M9", 433.000, 116.718], ["M9", 433.000, 120.718], ["M9", 433.000, 124.718], ["M9", 433.000, 128.718], ["M9", 433.000, 132.718], ["M9", 427.000, 116.718], ["M9", 427.000, 120.718], ["M9", 427.000, 124.718], ["M9", 427.000, 128.718], ["M9", 427.000, 132.718], ["M9", 421.000, 116.718], ["M9", 421.000, 120.718], ["M9", 421.000, 124.718], ["M9", 421.000, 128.718], ["M9", 421.000, 132.718], ["M9", 469.000, 10.652], ["M9", 469.000, 14.652], ["M9", 469.000, 18.652], ["M9", 469.000, 22.652], ["M9", 469.000, 26.652], ["M9", 463.000, 10.652], ["M9", 463.000, 14.652], ["M9", 463.000, 18.652], ["M9", 463.000, 22.652], ["M9", 463.000, 26.652], ["M9", 457.000, 10.652], ["M9", 457.000, 14.652], ["M9", 457.000, 18.652], ["M9", 457.000, 22.652], ["M9", 457.000, 26.652], ["M9", 469.000, 81.363], ["M9", 469.000, 85.363], ["M9", 469.000, 89.363], ["M9", 469.000, 93.363], ["M9", 469.000, 97.363], ["M9", 463.000, 81.363], ["M9", 463.000, 85.363], ["M9", 463.000, 89.363], ["M9", 463.000, 93.363], ["M9", 463.000, 97.363], ["M9", 457.000, 81.363], ["M9", 457.000, 85.363], ["M9", 457.000, 89.363], ["M9", 457.000, 93.363], ["M9", 457.000, 97.363], ["M9", 505.000, 46.007], ["M9", 505.000, 50.007], ["M9", 505.000, 54.007], ["M9", 505.000, 58.007], ["M9", 505.000, 62.007], ["M9", 499.000, 46.007], ["M9", 499.000, 50.007], ["M9", 499.000, 54.007], ["M9", 499.000, 58.007], ["M9", 499.000, 62.007], ["M9", 493.000, 46.007], ["M9", 493.000, 50.007], ["M9", 493.000, 54.007], ["M9", 493.000, 58.007], ["M9", 493.000, 62.007], ["M9", 505.000, 116.718], ["M9", 505.000, 120.718], ["M9", 505.000, 124.718], ["M9", 505.000, 128.718], ["M9", 505.000, 132.718], ["M9", 499.000, 116.718], ["M9", 499.000, 120.718], ["M9", 499.000, 124.718], ["M9", 499.000, 128.718], ["M9", 499.000, 132.718], ["M9", 493.000, 116.718], ["M9", 493.000, 120.718], ["M9", 493.000, 124.718], ["M9", 493.000, 128.718], ["M9", 493.000, 132.718], ["M9", 541.000, 10.652], ["M9", 541.000, 14.652], ["M9", 541.000, 18.652], ["M9", 541.000, 22.652], ["M9", 541.000, 26.652], ["M9", 535.000, 10.652], ["M9", 535.000, 14.652], ["M9", 535.000, 18.652], ["M9", 535.000, 22.652], ["M9", 535.000, 26.652], ["M9", 529.000, 10.652], ["M9", 529.000, 14.652], ["M9", 529.000, 18.652], ["M9", 529.000, 22.652], ["M9", 529.000, 26.652], ["M9", 541.000, 81.363], ["M9", 541.000, 85.363], ["M9", 541.000, 89.363], ["M9", 541.000, 93.363], ["M9", 541.000, 97.363], ["M9", 535.000, 81.363], ["M9", 535.000, 85.363], ["M9", 535.000, 89.363], ["M9", 535.000, 93.363], ["M9", 535.000, 97.363], ["M9", 529.000, 81.363], ["M9", 529.000, 85.363], ["M9", 529.000, 89.363], ["M9", 529.000, 93.363], ["M9", 529.000, 97.363]]
