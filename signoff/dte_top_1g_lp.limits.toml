# Cluster trace top, 1.0 GHz grade with power recovery: the specification's limits
# Same die, pins, clocks, port budgets and function as the 1.0 GHz grade
# (with the register change of release 1.2); power measured on the locked
# bench's workload at the signed-off period, the typical corner, with the
# four partitions' own runs.
kind = "block"
kit = "asap7"
cells = 30000                        # twice the planned 15,000 cells of the top's own
related_clocks = [["clk", "axi_clk"]]

[limits]
ir_drop_pct = 1.5                    # top share of 2.5% per rail

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ret*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "fnl_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_load_rate_pct"       # loads that hit, accepted per core per cycle
min = 100.0

[[goal]]
figure = "die_area_um2"              # the release 1.0 die, 297.216 x 248.940 um
max = 73990.0

# Release 1.1 measured 73.32 mW: 60.37 mW in the four partitions, 8.58 mW
# in the two trace-buffer macros with their estimates, 4.37 mW in the
# top's own standard cells.
[[goal]]
figure = "power_mw"                  # at least 18% below the 1.0 GHz grade
max = 60.00

[[goal]]
figure = "cell_power_mw"             # the top's own standard cells, clock tree included: at least 20% below
value = "power_mw - macro_power_mw"
max = 3.50
