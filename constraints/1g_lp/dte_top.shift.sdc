# ==========================================================================
# dte_top.shift.sdc
# Top constraints in scan shift mode, 1.0 GHz grade
# ==========================================================================

set constraints [file dirname [info script]]

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
# The tester drives both clock ports at 100 MHz.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

# axi_clk is divided from the source of clk outside the block and reaches
# its port up to 40 ps before or after clk. The trees share no path.
set_clock_latency -source -early -40 [get_clocks axi_clk]
set_clock_latency -source -late   40 [get_clocks axi_clk]

source $constraints/../margins.sdc

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------
# A quarter of the shift period each way at the tester, which leaves the
# partitions half the period at their own scan pins.
set scan_budget 2500

source $constraints/dte_top.ports.sdc

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------
# The enable is left free in this mode so that its own transition to every
# scan-enable and clock-gate test pin is timed, in both clock domains. The
# tester takes a quarter of the period, which leaves the top's buffers a
# quarter ahead of the partitions' half at their own scan_en pins.
set_input_delay {*}$outside     -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside     -min 0            [get_ports scan_en]
set_input_delay {*}$outside_axi -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$outside_axi -min 0            -add_delay [get_ports scan_en]
