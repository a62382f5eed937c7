# ==========================================================================
# dte_encoder_1g_lp.toml
# Sign-off of the partition of release 1.3
# ==========================================================================

include = "signoff/dte_encoder_1g_lp.limits.toml"
design  = "designs/dte_encoder_1g_lp.json"

[files]
synth = "build/1g_lp/dte_encoder/synth/synth.v"
def   = "build/1g_lp/dte_encoder/final/final.def"
gds   = "build/1g_lp/dte_encoder/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/1g_lp/dte_encoder.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/1g_lp/dte_encoder.shift.sdc"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# The top's trace buffer, for the top-level bench that tests the partition
[[macro]]
name  = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[allow]]
what   = "unread_input"
names  = ["ret_addr[0]", "ret_addr[1]", "ret_addr[2]"]
reason = "an access never crosses a 64-bit word, so the byte offset carries nothing"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

[[goal]]
figure = "bench_load_rate_pct"     # hitting loads on every core at the smallest N that sustains one a cycle
min    = 100.0

[[goal]]
figure = "hold_slack_ns"           # 5 ps of hold beyond the uncertainty at every timed end
min    = 0.005

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# The retirement port keeps 300 ps inside the partition (700 ps outside:
# the core's 650 ps and the top's 50 ps), and every port to the spine is
# registered on both sides and gets half the period each way.
[[timing.port]]
name      = "ret_*"
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "clk"
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# --------------------------------------------------------------------------
# Macro power
# --------------------------------------------------------------------------
# Each macro counts at least its estimate of the specification. The value
# macros' clocks are gated, so their Liberty power falls below the 3.0 mW
# estimate, and each instance gets the estimate less the smaller of the
# two instances' Liberty power on the workload (1.076 mW). The tag
# macros' Liberty power stays above their 0.5 mW estimate.
[power]
macro_mw.fakeram_256x128 = 1.93
