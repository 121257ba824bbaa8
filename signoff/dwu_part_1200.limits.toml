kind = "block"
kit = "asap7"
cells = 140000

# The 1.2 GHz speed grade of the partition: the same RTL, outline and
# limits as the 1.1 GHz grade, with the core clock's period cut to 0.833 ns.

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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
# more than the specification's estimates on the workload, and the drop is
# judged at that figure.

[[goal]]
figure = "die_area_um2"
max = 14580
