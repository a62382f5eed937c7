# ==========================================================================
# dte_top.flow.sdc
# Top layout constraints, scan enable free, 1.0 GHz grade
# ==========================================================================

set constraints [file dirname [info script]]

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name clk     -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]

# axi_clk is divided from the source of clk outside the block and reaches
# its port up to 40 ps before or after clk. The trees share no path.
set_clock_latency -source -early -40 [get_clocks axi_clk]
set_clock_latency -source -late   40 [get_clocks axi_clk]

source $constraints/../margins.sdc

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------
set scan_budget 500

source $constraints/dte_top.ports.sdc

# The scan enable stays free during layout, so that clock gates pass the
# clock and hold on shift paths is repaired. Sign-off holds it per mode.
# The partitions take half the period at their pins, the rest is the top's.
set_input_delay {*}$outside     -max 0 [get_ports scan_en]
set_input_delay {*}$outside     -min 0 [get_ports scan_en]

# The enable reaches the axi_clk registers too, whose source latency
# spreads 40 ps either way of clk's. Timed against axi_clk as well, so
# that its hold there is repaired as the shift mode checks it.
set_input_delay {*}$outside_axi -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$outside_axi -min 0 -add_delay [get_ports scan_en]
