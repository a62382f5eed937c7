# ==========================================================================
# dte_top.func.sdc
# Top constraints in mission mode, 1.0 GHz grade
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
# Mode
# --------------------------------------------------------------------------
# Mission mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------
# Scan ports reach only scan inputs of flops here, and get half the period.
set scan_budget 500

source $constraints/dte_top.ports.sdc
