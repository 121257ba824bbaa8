kind = "block"
kit = "asap7"
cells = 140000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# No power is added to the register files. Their kit model already draws
# about 6.05 mW each on the workload, above the specification's estimates of
# 2.0 mW (128x64) and 1.2 mW (64x64), and the drop is judged at that figure.

[[goal]]
figure = "die_area_um2"
max = 14580
