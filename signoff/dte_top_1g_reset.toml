# ==========================================================================
# dte_top_1g_reset.toml
# Sign-off of the top of release 1.4
# ==========================================================================

include = "signoff/dte_top_1g_lp.limits.toml"
design  = "designs/dte_top_1g_reset.json"

# -D top_build=... times another layout of the top, such as one built
# with a lower hold margin to see the hold goal fail
[vars]
top_build = "build/1g_reset/dte_top"

[files]
synth = "build/1g_reset/dte_top/synth/synth.v"
def   = "$top_build/eco/eco.def"
gds   = "$top_build/eco/eco.gds"

[[mode]]
name = "func"
sdc  = ["constraints/1g_lp/dte_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/1g_lp/dte_top.shift.sdc"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access completes with OKAY, unmapped offsets included"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# --------------------------------------------------------------------------
# Hardened partition
# --------------------------------------------------------------------------
[[macro]]
name = "dte_encoder"
lef  = "$top_build/abstract/dte_encoder.lef"
gds  = "build/1g_lp/dte_encoder/final/final.gds"
lib  = { slow = "build/1g_lp/dte_encoder/views/dte_encoder.slow.lib", typical = "build/1g_lp/dte_encoder/views/dte_encoder.typical.lib", fast = "build/1g_lp/dte_encoder/views/dte_encoder.fast.lib" }
# The grade's partition sign-off run
report = "build/signoff/dte_encoder_1g_reset/report.json"

[[goal]]
figure = "hold_slack_ns"           # 5 ps of hold beyond the uncertainty at every timed end
min    = 0.005

# --------------------------------------------------------------------------
# Port budgets beyond the specification's
# --------------------------------------------------------------------------
# Resets are synchronous data inputs with half their clock's period.
[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "axi_rst_n"
input_ns  = [0.0, 1.000]
driver    = "BUFx2_ASAP7_75t_L"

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
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "*clk"
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# --------------------------------------------------------------------------
# Macro power
# --------------------------------------------------------------------------
# The specification's 4.0 mW estimate less the Liberty's own power of the
# trace-buffer macro, about 2.55 mW in the workload as for the kit's other
# macros, so that neither is counted twice. The partitions bring their own
# run's power.
[power]
macro_mw.fakeram7_2048x39 = 1.45
