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
from = ["u_cdc.busy_core", "u_cdc.clear_ack", "u_cdc.clear_request", "u_cdc.error_ack", "u_cdc.error_request", "u_cdc.tiles_gray", "u_cdc.tokens_gray", "u_cdc.u_mode_sync.stage2", "u_regs.mode"]
reason = "one-bit levels and request and acknowledge handshakes through two-flop synchronizers; the tile and token counts cross Gray-coded"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.error_word"]
to = ["u_regs.error_flags"]
reason = "the error word is held until its acknowledge returns, and the fabric side takes it only on the synchronized request"

[power]
workload = "test=workload"
# Feed points under the pads of a 50 um bump grid per rail (make top-sources).
sources.VDD = [["M9", 41.500, 13.685], ["M9", 41.500, 17.685], ["M9", 41.500, 21.685], ["M9", 41.500, 25.685], ["M9", 41.500, 29.685], ["M9", 36.100, 13.685], ["M9", 36.100, 17.685], ["M9", 36.100, 21.685], ["M9", 36.100, 25.685], ["M9", 36.100, 29.685], ["M9", 30.700, 13.685], ["M9", 30.700, 17.685], ["M9", 30.700, 21.685], ["M9", 30.700, 25.685], ["M9", 30.700, 29.685], ["M9", 41.500, 63.685], ["M9", 41.500, 67.685], ["M9", 41.500, 71.685], ["M9", 41.500, 75.685], ["M9", 41.500, 79.685], ["M9", 36.100, 63.685], ["M9", 36.100, 67.685], ["M9", 36.100, 71.685], ["M9", 36.100, 75.685], ["M9", 36.100, 79.685], ["M9", 30.700, 63.685], ["M9", 30.700, 67.685], ["M9", 30.700, 71.685], ["M9", 30.700, 75.685], ["M9", 30.700, 79.685], ["M9", 41.500, 113.685], ["M9", 41.500, 117.685], ["M9", 41.500, 121.685], ["M9", 41.500, 125.685], ["M9", 41.500, 129.685], ["M9", 36.100, 113.685], ["M9", 36.100, 117.685], ["M9", 36.100, 121.685], ["M9", 36.100, 125.685], ["M9", 36.100, 129.685], ["M9", 30.700, 113.685], ["M9", 30.700, 117.685], ["M9", 30.700, 121.685], ["M9", 30.700, 125.685], ["M9", 30.700, 129.685], ["M9", 90.100, 13.685], ["M9", 90.100, 17.685], ["M9", 90.100, 21.685], ["M9", 90.100, 25.685], ["M9", 90.100, 29.685], ["M9", 84.700, 13.685], ["M9", 84.700, 17.685], ["M9", 84.700, 21.685], ["M9", 84.700, 25.685], ["M9", 84.700, 29.685], ["M9", 79.300, 13.685], ["M9", 79.300, 17.685], ["M9", 79.300, 21.685], ["M9", 79.300, 25.685], ["M9", 79.300, 29.685], ["M9", 90.100, 63.685], ["M9", 90.100, 67.685], ["M9", 90.100, 71.685], ["M9", 90.100, 75.685], ["M9", 90.100, 79.685], ["M9", 84.700, 63.685], ["M9", 84.700, 67.685], ["M9", 84.700, 71.685], ["M9", 84.700, 75.685], ["M9", 84.700, 79.685], ["M9", 79.300, 63.685], ["M9", 79.300, 67.685], ["M9", 79.300, 71.685], ["M9", 79.300, 75.685], ["M9", 79.300, 79.685], ["M9", 90.100, 113.685], ["M9", 90.100, 117.685], ["M9", 90.100, 121.685], ["M9", 90.100, 125.685], ["M9", 90.100, 129.685], ["M9", 84.700, 113.685], ["M9", 84.700, 117.685], ["M9", 84.700, 121.685], ["M9", 84.700, 125.685], ["M9", 84.700, 129.685], ["M9", 79.300, 113.685], ["M9", 79.300, 117.685], ["M9", 79.300, 121.685], ["M9", 79.300, 125.685], ["M9", 79.300, 129.685], ["M9", 144.100, 13.685], ["M9", 144.100, 17.685], ["M9", 144.100, 21.685], ["M9", 144.100, 25.685], ["M9", 144.100, 29.685], ["M9", 138.700, 13.685], ["M9", 138.700, 17.685], ["M9", 138.700, 21.685], ["M9", 138.700, 25.685], ["M9", 138.700, 29.685], ["M9", 133.300, 13.685], ["M9", 133.300, 17.685], ["M9", 133.300, 21.685], ["M9", 133.300, 25.685], ["M9", 133.300, 29.685], ["M9", 144.100, 63.685], ["M9", 144.100, 67.685], ["M9", 144.100, 71.685], ["M9", 144.100, 75.685], ["M9", 144.100, 79.685], ["M9", 138.700, 63.685], ["M9", 138.700, 67.685], ["M9", 138.700, 71.685], ["M9", 138.700, 75.685], ["M9", 138.700, 79.685], ["M9", 133.300, 63.685], ["M9", 133.300, 67.685], ["M9", 133.300, 71.685], ["M9", 133.300, 75.685], ["M9", 133.300, 79.685], ["M9", 144.100, 113.685], ["M9", 144.100, 117.685], ["M9", 144.100, 121.685], ["M9", 144.100, 125.685], ["M9", 144.100, 129.685], ["M9", 138.700, 113.685], ["M9", 138.700, 117.685], ["M9", 138.700, 121.685], ["M9", 138.700, 125.685], ["M9", 138.700, 129.685], ["M9", 133.300, 113.685], ["M9", 133.300, 117.685], ["M9", 133.300, 121.685], ["M9", 133.300, 125.685], ["M9", 133.300, 129.685], ["M9", 192.700, 13.685], ["M9", 192.700, 17.685], ["M9", 192.700, 21.685], ["M9", 192.700, 25.685], ["M9", 192.700, 29.685], ["M9", 187.300, 13.685], ["M9", 187.300, 17.685], ["M9", 187.300, 21.685], ["M9", 187.300, 25.685], ["M9", 187.300, 29.685], ["M9", 181.900, 13.685], ["M9", 181.900, 17.685], ["M9", 181.900, 21.685], ["M9", 181.900, 25.685], ["M9", 181.900, 29.685], ["M9", 192.700, 63.685], ["M9", 192.700, 67.685], ["M9", 192.700, 71.685], ["M9", 192.700, 75.685], ["M9", 192.700, 79.685], ["M9", 187.300, 63.685], ["M9", 187.300, 67.685], ["M9", 187.300, 71.685], ["M9", 187.300, 75.685], ["M9", 187.300, 79.685], ["M9", 181.900, 63.685], ["M9", 181.900, 67.685], ["M9", 181.900, 71.685], ["M9", 181.900, 75.685], ["M9", 181.900, 79.685], ["M9", 192.700, 113.685], ["M9", 192.700, 117.685], ["M9", 192.700, 121.685], ["M9", 192.700, 125.685], ["M9", 192.700, 129.685], ["M9", 187.300, 113.685], ["M9", 187.300, 117.685], ["M9", 187.300, 121.685], ["M9", 187.300, 125.685], ["M9", 187.300, 129.685], ["M9", 181.900, 113.685], ["M9", 181.900, 117.685], ["M9", 181.900, 121.685], ["M9", 181.900, 125.685], ["M9", 181.900, 129.685], ["M9", 241.300, 13.685], ["M9", 241.300, 17.685], ["M9", 241.300, 21.685], ["M9", 241.300, 25.685], ["M9", 241.300, 29.685], ["M9", 235.900, 13.685], ["M9", 235.900, 17.685], ["M9", 235.900, 21.685], ["M9", 235.900, 25.685], ["M9", 235.900, 29.685], ["M9", 230.500, 13.685], ["M9", 230.500, 17.685], ["M9", 230.500, 21.685], ["M9", 230.500, 25.685], ["M9", 230.500, 29.685], ["M9", 241.300, 63.685], ["M9", 241.300, 67.685], ["M9", 241.300, 71.685], ["M9", 241.300, 75.685], ["M9", 241.300, 79.685], ["M9", 235.900, 63.685], ["M9", 235.900, 67.685], ["M9", 235.900, 71.685], ["M9", 235.900, 75.685], ["M9", 235.900, 79.685], ["M9", 230.500, 63.685], ["M9", 230.500, 67.685], ["M9", 230.500, 71.685], ["M9", 230.500, 75.685], ["M9", 230.500, 79.685], ["M9", 241.300, 113.685], ["M9", 241.300, 117.685], ["M9", 241.300, 121.685], ["M9", 241.300, 125.685], ["M9", 241.300, 129.685], ["M9", 235.900, 113.685], ["M9", 235.900, 117.685], ["M9", 235.900, 121.685], ["M9", 235.900, 125.685], ["M9", 235.900, 129.685], ["M9", 230.500, 113.685], ["M9", 230.500, 117.685], ["M9", 230.500, 121.685], ["M9", 230.500, 125.685], ["M9", 230.500, 129.685], ["M9", 289.900, 13.685], ["M9", 289.900, 17.685], ["M9", 289.900, 21.685], ["M9", 289.900, 25.685], ["M9", 289.900, 29.685], ["M9", 284.500, 13.685], ["M9", 284.500, 17.685], ["M9", 284.500, 21.685], ["M9", 284.500, 25.685], ["M9", 284.500, 29.685], ["M9", 279.100, 13.685], ["M9", 279.100, 17.685], ["M9", 279.100, 21.685], ["M9", 279.100, 25.685], ["M9", 279.100, 29.685], ["M9", 289.900, 63.685], ["M9", 289.900, 67.685], ["M9", 289.900, 71.685], ["M9", 289.900, 75.685], ["M9", 289.900, 79.685], ["M9", 284.500, 63.685], ["M9", 284.500, 67.685], ["M9", 284.500, 71.685], ["M9", 284.500, 75.685], ["M9", 284.500, 79.685], ["M9", 279.100, 63.685], ["M9", 279.100, 67.685], ["M9", 279.100, 71.685], ["M9", 279.100, 75.685], ["M9", 279.100, 79.685], ["M9", 289.900, 113.685], ["M9", 289.900, 117.685], ["M9", 289.900, 121.685], ["M9", 289.900, 125.685], ["M9", 289.900, 129.685], ["M9", 284.500, 113.685], ["M9", 284.500, 117.685], ["M9", 284.500, 121.685], ["M9", 284.500, 125.685], ["M9", 284.500, 129.685], ["M9", 279.100, 113.685], ["M9", 279.100, 117.685], ["M9", 279.100, 121.685], ["M9", 279.100, 125.685], ["M9", 279.100, 129.685], ["M9", 343.900, 13.685], ["M9", 343.900, 17.685], ["M9", 343.900, 21.685], ["M9", 343.900, 25.685], ["M9", 343.900, 29.685], ["M9", 338.500, 13.685], ["M9", 338.500, 17.685], ["M9", 338.500, 21.685], ["M9", 338.500, 25.685], ["M9", 338.500, 29.685], ["M9", 333.100, 13.685], ["M9", 333.100, 17.685], ["M9", 333.100, 21.685], ["M9", 333.100, 25.685], ["M9", 333.100, 29.685], ["M9", 343.900, 63.685], ["M9", 343.900, 67.685], ["M9", 343.900, 71.685], ["M9", 343.900, 75.685], ["M9", 343.900, 79.685], ["M9", 338.500, 63.685], ["M9", 338.500, 67.685], ["M9", 338.500, 71.685], ["M9", 338.500, 75.685], ["M9", 338.500, 79.685], ["M9", 333.100, 63.685], ["M9", 333.100, 67.685], ["M9", 333.100, 71.685], ["M9", 333.100, 75.685], ["M9", 333.100, 79.685], ["M9", 343.900, 113.685], ["M9", 343.900, 117.685], ["M9", 343.900, 121.685], ["M9", 343.900, 125.685], ["M9", 343.900, 129.685], ["M9", 338.500, 113.685], ["M9", 338.500, 117.685], ["M9", 338.500, 121.685], ["M9", 338.500, 125.685], ["M9", 338.500, 129.685], ["M9", 333.100, 113.685], ["M9", 333.100, 117.685], ["M9", 333.100, 121.685], ["M9", 333.100, 125.685], ["M9", 333.100, 129.685], ["M9", 392.500, 13.685], ["M9", 392.500, 17.685], ["M9", 392.500, 21.685], ["M9", 392.500, 25.685], ["M9", 392.500, 29.685], ["M9", 387.100, 13.685], ["M9", 387.100, 17.685], ["M9", 387.100, 21.685], ["M9", 387.100, 25.685], ["M9", 387.100, 29.685], ["M9", 381.700, 13.685], ["M9", 381.700, 17.685], ["M9", 381.700, 21.685], ["M9", 381.700, 25.685], ["M9", 381.700, 29.685], ["M9", 392.500, 63.685], ["M9", 392.500, 67.685], ["M9", 392.500, 71.685], ["M9", 392.500, 75.685], ["M9", 392.500, 79.685], ["M9", 387.100, 63.685], ["M9", 387.100, 67.685], ["M9", 387.100, 71.685], ["M9", 387.100, 75.685], ["M9", 387.100, 79.685], ["M9", 381.700, 63.685], ["M9", 381.700, 67.685], ["M9", 381.700, 71.685], ["M9", 381.700, 75.685], ["M9", 381.700, 79.685], ["M9", 392.500, 113.685], ["M9", 392.500, 117.685], ["M9", 392.500, 121.685], ["M9", 392.500, 125.685], ["M9", 392.500, 129.685], ["M9", 387.100, 113.685], ["M9", 387.100, 117.685], ["M9", 387.100, 121.685], ["M9", 387.100, 125.685], ["M9", 387.100, 129.685], ["M9", 381.700, 113.685], ["M9", 381.700, 117.685], ["M9", 381.700, 121.685], ["M9", 381.700, 125.685], ["M9", 381.700, 129.685], ["M9", 441.100, 13.685], ["M9", 441.100, 17.685], ["M9", 441.100, 21.685], ["M9", 441.100, 25.685], ["M9", 441.100, 29.685], ["M9", 435.700, 13.685], ["M9", 435.700, 17.685], ["M9", 435.700, 21.685], ["M9", 435.700, 25.685], ["M9", 435.700, 29.685], ["M9", 430.300, 13.685], ["M9", 430.300, 17.685], ["M9", 430.300, 21.685], ["M9", 430.300, 25.685], ["M9", 430.300, 29.685], ["M9", 441.100, 63.685], ["M9", 441.100, 67.685], ["M9", 441.100, 71.685], ["M9", 441.100, 75.685], ["M9", 441.100, 79.685], ["M9", 435.700, 63.685], ["M9", 435.700, 67.685], ["M9", 435.700, 71.685], ["M9", 435.700, 75.685], ["M9", 435.700, 79.685], ["M9", 430.300, 63.685], ["M9", 430.300, 67.685], ["M9", 430.300, 71.685], ["M9", 430.300, 75.685], ["M9", 430.300, 79.685], ["M9", 441.100, 113.685], ["M9", 441.100, 117.685], ["M9", 441.100, 121.685], ["M9", 441.100, 125.685], ["M9", 441.100, 129.685], ["M9", 435.700, 113.685], ["M9", 435.700, 117.685], ["M9", 435.700, 121.685], ["M9", 435.700, 125.685], ["M9", 435.700, 129.685], ["M9", 430.300, 113.685], ["M9", 430.300, 117.685], ["M9", 430.300, 121.685], ["M9", 430.300, 125.685], ["M9", 430.300, 129.685], ["M9", 489.700, 13.685], ["M9", 489.700, 17.685], ["M9", 489.700, 21.685], ["M9", 489.700, 25.685], ["M9", 489.700, 29.685], ["M9", 484.300, 13.685], ["M9", 484.300, 17.685], ["M9", 484.300, 21.685], ["M9", 484.300, 25.685], ["M9", 484.300, 29.685], ["M9", 489.700, 63.685], ["M9", 489.700, 67.685], ["M9", 489.700, 71.685], ["M9", 489.700, 75.685], ["M9", 489.700, 79.685], ["M9", 484.300, 63.685], ["M9", 484.300, 67.685], ["M9", 484.300, 71.685], ["M9", 484.300, 75.685], ["M9", 484.300, 79.685], ["M9", 489.700, 113.685], ["M9", 489.700, 117.685], ["M9", 489.700, 121.685], ["M9", 489.700, 125.685], ["M9", 489.700, 129.685], ["M9", 484.300, 113.685], ["M9", 484.300, 117.685], ["M9", 484.300, 121.685], ["M9", 484.300, 125.685], ["M9", 484.300, 129.685], ["M9", 543.700, 13.685], ["M9", 543.700, 17.685], ["M9", 543.700, 21.685], ["M9", 543.700, 25.685], ["M9", 543.700, 29.685], ["M9", 538.300, 13.685], ["M9", 538.300, 17.685], ["M9", 538.300, 21.685], ["M9", 538.300, 25.685], ["M9", 538.300, 29.685], ["M9", 532.900, 13.685], ["M9", 532.900, 17.685], ["M9", 532.900, 21.685], ["M9", 532.900, 25.685], ["M9", 532.900, 29.685], ["M9", 543.700, 63.685], ["M9", 543.700, 67.685], ["M9", 543.700, 71.685], ["M9", 543.700, 75.685], ["M9", 543.700, 79.685], ["M9", 538.300, 63.685], ["M9", 538.300, 67.685], ["M9", 538.300, 71.685], ["M9", 538.300, 75.685], ["M9", 538.300, 79.685], ["M9", 532.900, 63.685], ["M9", 532.900, 67.685], ["M9", 532.900, 71.685], ["M9", 532.900, 75.685], ["M9", 532.900, 79.685], ["M9", 543.700, 113.685], ["M9", 543.700, 117.685], ["M9", 543.700, 121.685], ["M9", 543.700, 125.685], ["M9", 543.700, 129.685], ["M9", 538.300, 113.685], ["M9", 538.300, 117.685], ["M9", 538.300, 121.685], ["M9", 538.300, 125.685], ["M9", 538.300, 129.685], ["M9", 532.900, 113.685], ["M9", 532.900, 117.685], ["M9", 532.900, 121.685], ["M9", 532.900, 125.685], ["M9", 532.900, 129.685]]
sources.VSS = [["M9", 17.200, 13.685], ["M9", 17.200, 17.685], ["M9", 17.200, 21.685], ["M9", 17.200, 25.685], ["M9", 17.200, 29.685], ["M9", 11.800, 13.685], ["M9", 11.800, 17.685], ["M9", 11.800, 21.685], ["M9", 11.800, 25.685], ["M9", 11.800, 29.685], ["M9", 6.400, 13.685], ["M9", 6.400, 17.685], ["M9", 6.400, 21.685], ["M9", 6.400, 25.685], ["M9", 6.400, 29.685], ["M9", 17.200, 63.685], ["M9", 17.200, 67.685], ["M9", 17.200, 71.685], ["M9", 17.200, 75.685], ["M9", 17.200, 79.685], ["M9", 11.800, 63.685], ["M9", 11.800, 67.685], ["M9", 11.800, 71.685], ["M9", 11.800, 75.685], ["M9", 11.800, 79.685], ["M9", 6.400, 63.685], ["M9", 6.400, 67.685], ["M9", 6.400, 71.685], ["M9", 6.400, 75.685], ["M9", 6.400, 79.685], ["M9", 17.200, 113.685], ["M9", 17.200, 117.685], ["M9", 17.200, 121.685], ["M9", 17.200, 125.685], ["M9", 17.200, 129.685], ["M9", 11.800, 113.685], ["M9", 11.800, 117.685], ["M9", 11.800, 121.685], ["M9", 11.800, 125.685], ["M9", 11.800, 129.685], ["M9", 6.400, 113.685], ["M9", 6.400, 117.685], ["M9", 6.400, 121.685], ["M9", 6.400, 125.685], ["M9", 6.400, 129.685], ["M9", 65.800, 13.685], ["M9", 65.800, 17.685], ["M9", 65.800, 21.685], ["M9", 65.800, 25.685], ["M9", 65.800, 29.685], ["M9", 60.400, 13.685], ["M9", 60.400, 17.685], ["M9", 60.400, 21.685], ["M9", 60.400, 25.685], ["M9", 60.400, 29.685], ["M9", 55.000, 13.685], ["M9", 55.000, 17.685], ["M9", 55.000, 21.685], ["M9", 55.000, 25.685], ["M9", 55.000, 29.685], ["M9", 65.800, 63.685], ["M9", 65.800, 67.685], ["M9", 65.800, 71.685], ["M9", 65.800, 75.685], ["M9", 65.800, 79.685], ["M9", 60.400, 63.685], ["M9", 60.400, 67.685], ["M9", 60.400, 71.685], ["M9", 60.400, 75.685], ["M9", 60.400, 79.685], ["M9", 55.000, 63.685], ["M9", 55.000, 67.685], ["M9", 55.000, 71.685], ["M9", 55.000, 75.685], ["M9", 55.000, 79.685], ["M9", 65.800, 113.685], ["M9", 65.800, 117.685], ["M9", 65.800, 121.685], ["M9", 65.800, 125.685], ["M9", 65.800, 129.685], ["M9", 60.400, 113.685], ["M9", 60.400, 117.685], ["M9", 60.400, 121.685], ["M9", 60.400, 125.685], ["M9", 60.400, 129.685], ["M9", 55.000, 113.685], ["M9", 55.000, 117.685], ["M9", 55.000, 121.685], ["M9", 55.000, 125.685], ["M9", 55.000, 129.685], ["M9", 119.800, 13.685], ["M9", 119.800, 17.685], ["M9", 119.800, 21.685], ["M9", 119.800, 25.685], ["M9", 119.800, 29.685], ["M9", 114.400, 13.685], ["M9", 114.400, 17.685], ["M9", 114.400, 21.685], ["M9", 114.400, 25.685], ["M9", 114.400, 29.685], ["M9", 109.000, 13.685], ["M9", 109.000, 17.685], ["M9", 109.000, 21.685], ["M9", 109.000, 25.685], ["M9", 109.000, 29.685], ["M9", 119.800, 63.685], ["M9", 119.800, 67.685], ["M9", 119.800, 71.685], ["M9", 119.800, 75.685], ["M9", 119.800, 79.685], ["M9", 114.400, 63.685], ["M9", 114.400, 67.685], ["M9", 114.400, 71.685], ["M9", 114.400, 75.685], ["M9", 114.400, 79.685], ["M9", 109.000, 63.685], ["M9", 109.000, 67.685], ["M9", 109.000, 71.685], ["M9", 109.000, 75.685], ["M9", 109.000, 79.685], ["M9", 119.800, 113.685], ["M9", 119.800, 117.685], ["M9", 119.800, 121.685], ["M9", 119.800, 125.685], ["M9", 119.800, 129.685], ["M9", 114.400, 113.685], ["M9", 114.400, 117.685], ["M9", 114.400, 121.685], ["M9", 114.400, 125.685], ["M9", 114.400, 129.685], ["M9", 109.000, 113.685], ["M9", 109.000, 117.685], ["M9", 109.000, 121.685], ["M9", 109.000, 125.685], ["M9", 109.000, 129.685], ["M9", 168.400, 13.685], ["M9", 168.400, 17.685], ["M9", 168.400, 21.685], ["M9", 168.400, 25.685], ["M9", 168.400, 29.685], ["M9", 163.000, 13.685], ["M9", 163.000, 17.685], ["M9", 163.000, 21.685], ["M9", 163.000, 25.685], ["M9", 163.000, 29.685], ["M9", 157.600, 13.685], ["M9", 157.600, 17.685], ["M9", 157.600, 21.685], ["M9", 157.600, 25.685], ["M9", 157.600, 29.685], ["M9", 168.400, 63.685], ["M9", 168.400, 67.685], ["M9", 168.400, 71.685], ["M9", 168.400, 75.685], ["M9", 168.400, 79.685], ["M9", 163.000, 63.685], ["M9", 163.000, 67.685], ["M9", 163.000, 71.685], ["M9", 163.000, 75.685], ["M9", 163.000, 79.685], ["M9", 157.600, 63.685], ["M9", 157.600, 67.685], ["M9", 157.600, 71.685], ["M9", 157.600, 75.685], ["M9", 157.600, 79.685], ["M9", 168.400, 113.685], ["M9", 168.400, 117.685], ["M9", 168.400, 121.685], ["M9", 168.400, 125.685], ["M9", 168.400, 129.685], ["M9", 163.000, 113.685], ["M9", 163.000, 117.685], ["M9", 163.000, 121.685], ["M9", 163.000, 125.685], ["M9", 163.000, 129.685], ["M9", 157.600, 113.685], ["M9", 157.600, 117.685], ["M9", 157.600, 121.685], ["M9", 157.600, 125.685], ["M9", 157.600, 129.685], ["M9", 217.000, 13.685], ["M9", 217.000, 17.685], ["M9", 217.000, 21.685], ["M9", 217.000, 25.685], ["M9", 217.000, 29.685], ["M9", 211.600, 13.685], ["M9", 211.600, 17.685], ["M9", 211.600, 21.685], ["M9", 211.600, 25.685], ["M9", 211.600, 29.685], ["M9", 206.200, 13.685], ["M9", 206.200, 17.685], ["M9", 206.200, 21.685], ["M9", 206.200, 25.685], ["M9", 206.200, 29.685], ["M9", 217.000, 63.685], ["M9", 217.000, 67.685], ["M9", 217.000, 71.685], ["M9", 217.000, 75.685], ["M9", 217.000, 79.685], ["M9", 211.600, 63.685], ["M9", 211.600, 67.685], ["M9", 211.600, 71.685], ["M9", 211.600, 75.685], ["M9", 211.600, 79.685], ["M9", 206.200, 63.685], ["M9", 206.200, 67.685], ["M9", 206.200, 71.685], ["M9", 206.200, 75.685], ["M9", 206.200, 79.685], ["M9", 217.000, 113.685], ["M9", 217.000, 117.685], ["M9", 217.000, 121.685], ["M9", 217.000, 125.685], ["M9", 217.000, 129.685], ["M9", 211.600, 113.685], ["M9", 211.600, 117.685], ["M9", 211.600, 121.685], ["M9", 211.600, 125.685], ["M9", 211.600, 129.685], ["M9", 206.200, 113.685], ["M9", 206.200, 117.685], ["M9", 206.200, 121.685], ["M9", 206.200, 125.685], ["M9", 206.200, 129.685], ["M9", 265.600, 13.685], ["M9", 265.600, 17.685], ["M9", 265.600, 21.685], ["M9", 265.600, 25.685], ["M9", 265.600, 29.685], ["M9", 260.200, 13.685], ["M9", 260.200, 17.685], ["M9", 260.200, 21.685], ["M9", 260.200, 25.685], ["M9", 260.200, 29.685], ["M9", 254.800, 13.685], ["M9", 254.800, 17.685], ["M9", 254.800, 21.685], ["M9", 254.800, 25.685], ["M9", 254.800, 29.685], ["M9", 265.600, 63.685], ["M9", 265.600, 67.685], ["M9", 265.600, 71.685], ["M9", 265.600, 75.685], ["M9", 265.600, 79.685], ["M9", 260.200, 63.685], ["M9", 260.200, 67.685], ["M9", 260.200, 71.685], ["M9", 260.200, 75.685], ["M9", 260.200, 79.685], ["M9", 254.800, 63.685], ["M9", 254.800, 67.685], ["M9", 254.800, 71.685], ["M9", 254.800, 75.685], ["M9", 254.800, 79.685], ["M9", 265.600, 113.685], ["M9", 265.600, 117.685], ["M9", 265.600, 121.685], ["M9", 265.600, 125.685], ["M9", 265.600, 129.685], ["M9", 260.200, 113.685], ["M9", 260.200, 117.685], ["M9", 260.200, 121.685], ["M9", 260.200, 125.685], ["M9", 260.200, 129.685], ["M9", 254.800, 113.685], ["M9", 254.800, 117.685], ["M9", 254.800, 121.685], ["M9", 254.800, 125.685], ["M9", 254.800, 129.685], ["M9", 319.600, 13.685], ["M9", 319.600, 17.685], ["M9", 319.600, 21.685], ["M9", 319.600, 25.685], ["M9", 319.600, 29.685], ["M9", 314.200, 13.685], ["M9", 314.200, 17.685], ["M9", 314.200, 21.685], ["M9", 314.200, 25.685], ["M9", 314.200, 29.685], ["M9", 308.800, 13.685], ["M9", 308.800, 17.685], ["M9", 308.800, 21.685], ["M9", 308.800, 25.685], ["M9", 308.800, 29.685], ["M9", 319.600, 63.685], ["M9", 319.600, 67.685], ["M9", 319.600, 71.685], ["M9", 319.600, 75.685], ["M9", 319.600, 79.685], ["M9", 314.200, 63.685], ["M9", 314.200, 67.685], ["M9", 314.200, 71.685], ["M9", 314.200, 75.685], ["M9", 314.200, 79.685], ["M9", 308.800, 63.685], ["M9", 308.800, 67.685], ["M9", 308.800, 71.685], ["M9", 308.800, 75.685], ["M9", 308.800, 79.685], ["M9", 319.600, 113.685], ["M9", 319.600, 117.685], ["M9", 319.600, 121.685], ["M9", 319.600, 125.685], ["M9", 319.600, 129.685], ["M9", 314.200, 113.685], ["M9", 314.200, 117.685], ["M9", 314.200, 121.685], ["M9", 314.200, 125.685], ["M9", 314.200, 129.685], ["M9", 308.800, 113.685], ["M9", 308.800, 117.685], ["M9", 308.800, 121.685], ["M9", 308.800, 125.685], ["M9", 308.800, 129.685], ["M9", 368.200, 13.685], ["M9", 368.200, 17.685], ["M9", 368.200, 21.685], ["M9", 368.200, 25.685], ["M9", 368.200, 29.685], ["M9", 362.800, 13.685], ["M9", 362.800, 17.685], ["M9", 362.800, 21.685], ["M9", 362.800, 25.685], ["M9", 362.800, 29.685], ["M9", 357.400, 13.685], ["M9", 357.400, 17.685], ["M9", 357.400, 21.685], ["M9", 357.400, 25.685], ["M9", 357.400, 29.685], ["M9", 368.200, 63.685], ["M9", 368.200, 67.685], ["M9", 368.200, 71.685], ["M9", 368.200, 75.685], ["M9", 368.200, 79.685], ["M9", 362.800, 63.685], ["M9", 362.800, 67.685], ["M9", 362.800, 71.685], ["M9", 362.800, 75.685], ["M9", 362.800, 79.685], ["M9", 357.400, 63.685], ["M9", 357.400, 67.685], ["M9", 357.400, 71.685], ["M9", 357.400, 75.685], ["M9", 357.400, 79.685], ["M9", 368.200, 113.685], ["M9", 368.200, 117.685], ["M9", 368.200, 121.685], ["M9", 368.200, 125.685], ["M9", 368.200, 129.685], ["M9", 362.800, 113.685], ["M9", 362.800, 117.685], ["M9", 362.800, 121.685], ["M9", 362.800, 125.685], ["M9", 362.800, 129.685], ["M9", 357.400, 113.685], ["M9", 357.400, 117.685], ["M9", 357.400, 121.685], ["M9", 357.400, 125.685], ["M9", 357.400, 129.685], ["M9", 416.800, 13.685], ["M9", 416.800, 17.685], ["M9", 416.800, 21.685], ["M9", 416.800, 25.685], ["M9", 416.800, 29.685], ["M9", 411.400, 13.685], ["M9", 411.400, 17.685], ["M9", 411.400, 21.685], ["M9", 411.400, 25.685], ["M9", 411.400, 29.685], ["M9", 406.000, 13.685], ["M9", 406.000, 17.685], ["M9", 406.000, 21.685], ["M9", 406.000, 25.685], ["M9", 406.000, 29.685], ["M9", 416.800, 63.685], ["M9", 416.800, 67.685], ["M9", 416.800, 71.685], ["M9", 416.800, 75.685], ["M9", 416.800, 79.685], ["M9", 411.400, 63.685], ["M9", 411.400, 67.685], ["M9", 411.400, 71.685], ["M9", 411.400, 75.685], ["M9", 411.400, 79.685], ["M9", 406.000, 63.685], ["M9", 406.000, 67.685], ["M9", 406.000, 71.685], ["M9", 406.000, 75.685], ["M9", 406.000, 79.685], ["M9", 416.800, 113.685], ["M9", 416.800, 117.685], ["M9", 416.800, 121.685], ["M9", 416.800, 125.685], ["M9", 416.800, 129.685], ["M9", 411.400, 113.685], ["M9", 411.400, 117.685], ["M9", 411.400, 121.685], ["M9", 411.400, 125.685], ["M9", 411.400, 129.685], ["M9", 406.000, 113.685], ["M9", 406.000, 117.685], ["M9", 406.000, 121.685], ["M9", 406.000, 125.685], ["M9", 406.000, 129.685], ["M9", 465.400, 13.685], ["M9", 465.400, 17.685], ["M9", 465.400, 21.685], ["M9", 465.400, 25.685], ["M9", 465.400, 29.685], ["M9", 460.000, 13.685], ["M9", 460.000, 17.685], ["M9", 460.000, 21.685], ["M9", 460.000, 25.685], ["M9", 460.000, 29.685], ["M9", 454.600, 13.685], ["M9", 454.600, 17.685], ["M9", 454.600, 21.685], ["M9", 454.600, 25.685], ["M9", 454.600, 29.685], ["M9", 465.400, 63.685], ["M9", 465.400, 67.685], ["M9", 465.400, 71.685], ["M9", 465.400, 75.685], ["M9", 465.400, 79.685], ["M9", 460.000, 63.685], ["M9", 460.000, 67.685], ["M9", 460.000, 71.685], ["M9", 460.000, 75.685], ["M9", 460.000, 79.685], ["M9", 454.600, 63.685], ["M9", 454.600, 67.685], ["M9", 454.600, 71.685], ["M9", 454.600, 75.685], ["M9", 454.600, 79.685], ["M9", 465.400, 113.685], ["M9", 465.400, 117.685], ["M9", 465.400, 121.685], ["M9", 465.400, 125.685], ["M9", 465.400, 129.685], ["M9", 460.000, 113.685], ["M9", 460.000, 117.685], ["M9", 460.000, 121.685], ["M9", 460.000, 125.685], ["M9", 460.000, 129.685], ["M9", 454.600, 113.685], ["M9", 454.600, 117.685], ["M9", 454.600, 121.685], ["M9", 454.600, 125.685], ["M9", 454.600, 129.685], ["M9", 519.400, 13.685], ["M9", 519.400, 17.685], ["M9", 519.400, 21.685], ["M9", 519.400, 25.685], ["M9", 519.400, 29.685], ["M9", 514.000, 13.685], ["M9", 514.000, 17.685], ["M9", 514.000, 21.685], ["M9", 514.000, 25.685], ["M9", 514.000, 29.685], ["M9", 508.600, 13.685], ["M9", 508.600, 17.685], ["M9", 508.600, 21.685], ["M9", 508.600, 25.685], ["M9", 508.600, 29.685], ["M9", 519.400, 63.685], ["M9", 519.400, 67.685], ["M9", 519.400, 71.685], ["M9", 519.400, 75.685], ["M9", 519.400, 79.685], ["M9", 514.000, 63.685], ["M9", 514.000, 67.685], ["M9", 514.000, 71.685], ["M9", 514.000, 75.685], ["M9", 514.000, 79.685], ["M9", 508.600, 63.685], ["M9", 508.600, 67.685], ["M9", 508.600, 71.685], ["M9", 508.600, 75.685], ["M9", 508.600, 79.685], ["M9", 519.400, 113.685], ["M9", 519.400, 117.685], ["M9", 519.400, 121.685], ["M9", 519.400, 125.685], ["M9", 519.400, 129.685], ["M9", 514.000, 113.685], ["M9", 514.000, 117.685], ["M9", 514.000, 121.685], ["M9", 514.000, 125.685], ["M9", 514.000, 129.685], ["M9", 508.600, 113.685], ["M9", 508.600, 117.685], ["M9", 508.600, 121.685], ["M9", 508.600, 125.685], ["M9", 508.600, 129.685], ["M9", 568.000, 13.685], ["M9", 568.000, 17.685], ["M9", 568.000, 21.685], ["M9", 568.000, 25.685], ["M9", 568.000, 29.685], ["M9", 562.600, 13.685], ["M9", 562.600, 17.685], ["M9", 562.600, 21.685], ["M9", 562.600, 25.685], ["M9", 562.600, 29.685], ["M9", 557.200, 13.685], ["M9", 557.200, 17.685], ["M9", 557.200, 21.685], ["M9", 557.200, 25.685], ["M9", 557.200, 29.685], ["M9", 568.000, 63.685], ["M9", 568.000, 67.685], ["M9", 568.000, 71.685], ["M9", 568.000, 75.685], ["M9", 568.000, 79.685], ["M9", 562.600, 63.685], ["M9", 562.600, 67.685], ["M9", 562.600, 71.685], ["M9", 562.600, 75.685], ["M9", 562.600, 79.685], ["M9", 557.200, 63.685], ["M9", 557.200, 67.685], ["M9", 557.200, 71.685], ["M9", 557.200, 75.685], ["M9", 557.200, 79.685], ["M9", 568.000, 113.685], ["M9", 568.000, 117.685], ["M9", 568.000, 121.685], ["M9", 568.000, 125.685], ["M9", 568.000, 129.685], ["M9", 562.600, 113.685], ["M9", 562.600, 117.685], ["M9", 562.600, 121.685], ["M9", 562.600, 125.685], ["M9", 562.600, 129.685], ["M9", 557.200, 113.685], ["M9", 557.200, 117.685], ["M9", 557.200, 121.685], ["M9", 557.200, 125.685], ["M9", 557.200, 129.685]]
