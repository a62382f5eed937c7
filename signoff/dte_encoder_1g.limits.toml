# Encoder partition, 1.0 GHz speed grade: the specification's limits
# Same outline, pins and function as release 1.0; only the clock is faster.
kind = "block"
kit = "asap7"
cells = 46000                        # twice the planned 23,000 cells

[limits]
ir_drop_pct = 1.0                    # partition share of 2.5% per rail

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"              # the release 1.0 outline, 110.484 x 104.490 um
max = 11545.0
