# Encoder partition, 1.0 GHz grade with power recovery: the specification's limits
# Same clock, outline, pins and function as the 1.0 GHz grade (with the
# register change of release 1.2 at the top); power measured on the
# locked bench's workload at the signed-off period, the typical corner.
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

# Release 1.1 measured 15.09 mW, of which 12.18 mW in the four macros
# with their estimates and 2.91 mW in standard cells.
[[goal]]
figure = "power_mw"                  # at least 20% below the 1.0 GHz grade
max = 12.00

[[goal]]
figure = "cell_power_mw"             # standard cells, clock tree included: at least 20% below
value = "power_mw - macro_power_mw"
max = 2.33
